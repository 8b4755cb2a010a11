# ------------------------------------------------------------------
# dollarbird_vct_eco1.toml
# Signoff configuration of metal-only ECO 1 on the spare-cell base
# ------------------------------------------------------------------

include = ["signoff/dollarbird_vct.limits.toml", "signoff/dollarbird_vct_tables.toml"]
design  = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/flow/1_synth.v"
odb   = "build/eco/flow/6_final.odb"
gds   = "build/eco/flow/6_final.gds"

# ------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------

# The base layers, the tree and the pins are those of the base's final
# database. Only spare cells are rewired, on M1 to M7.
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The patch changes the pins of 31 nets: 13 new ones of the cone, the 12
# register outputs that feed it, the old data input of cfg_bresp[1] and
# the tie nets of the five clusters whose spares it takes. No other net
# may be rerouted.
[[goal]]
figure = "nets_rerouted"
max    = 31

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

[[fault]]
patch = "tests/faults/eco1_revert.patch"
fails = "bench"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

[[rebuilt]]
committed = "views/eco1/dollarbird_vct.lef"
built     = "build/eco/flow/views/dollarbird_vct.lef"

[[rebuilt]]
committed = "views/eco1/dollarbird_vct_*.lib"
built     = "build/eco/flow/views/dollarbird_vct_*.lib"

[[rebuilt]]
committed = "views/eco1/dollarbird_vct_*.sdc"
built     = "build/eco/flow/views/dollarbird_vct_*.sdc"

[[rebuilt]]
committed = "views/eco1/dollarbird_vct_skew_*.txt"
built     = "build/eco/flow/views/dollarbird_vct_skew_*.txt"
