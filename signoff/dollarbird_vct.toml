# ------------------------------------------------------------------
# dollarbird_vct.toml
# Signoff configuration of the flat block with spare cells
# ------------------------------------------------------------------

include = ["signoff/dollarbird_vct.limits.toml", "signoff/dollarbird_vct_tables.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

[[rebuilt]]
committed = "views/dollarbird_vct.lef"
built     = "build/flow/views/dollarbird_vct.lef"

[[rebuilt]]
committed = "views/dollarbird_vct_*.lib"
built     = "build/flow/views/dollarbird_vct_*.lib"

[[rebuilt]]
committed = "views/dollarbird_vct_*.sdc"
built     = "build/flow/views/dollarbird_vct_*.sdc"

[[rebuilt]]
committed = "views/dollarbird_vct_skew_*.txt"
built     = "build/flow/views/dollarbird_vct_skew_*.txt"
