# ------------------------------------------------------------------
# synth.tcl
# Yosys synthesis with clock gates ahead of flop mapping
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Link transmit flops
# Equal flops of the four transmit groups would merge into one, while
# each group's lanes and forwarded clock must come from flops of its own.
setattr -set keep 1 vct_link_tx*/t:\$dff

# Generic synthesis
# The stock synth steps are spelled out so that three of them can change,
# because the RTL comparison pairs each flop with one register of the RTL.
# Register arrays keep one flop row per word (-nowiden), a register that
# addresses an array stays a flop of its own (-nordff), and no flop is
# merged or tied off on an unknown power-up value (-keepdc).
yosys proc
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap -nowiden -nordff
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
check

chformal -remove
delete t:\$print
yosys rename -wire
opt -purge -keepdc

# Latches
techmap -map $::env(LATCH_MAP_FILE)

# Clock gates
# Enables of fewer than four flops stay as feedback muxes, since a gate
# there costs more area and clock tree than it saves.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic mapping
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
