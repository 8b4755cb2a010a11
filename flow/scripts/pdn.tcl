# ------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to M9 straps
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# VDD and VSS straps alternate at half the pitch. Thin M7 straps carry
# the via stacks between M6 and M8, since the two run parallel. The M9
# straps are the block's supply pins. At 10.8 um on M5 and M6 the drop
# reached 2.9% on VSS in the top rows of the clock entry, and 5.4 um
# brought the worst rail to 1.3% at the slow corner.
set strap_pitch   5.4
set upper_pitch   21.6
set m5_width      0.12
set m6_width      0.288
set m7_width      0.544
set upper_width   1.6

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width \
  -spacing [expr {$strap_pitch / 2.0 - $m5_width}] -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_width \
  -spacing [expr {$strap_pitch / 2.0 - $m6_width}] -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M7 -width $m7_width \
  -spacing [expr {$upper_pitch / 2.0 - $m7_width}] -pitch $upper_pitch -offset 6.0
add_pdn_stripe -grid core -layer M8 -width $upper_width \
  -spacing [expr {$upper_pitch / 2.0 - $upper_width}] -pitch $upper_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $upper_width \
  -spacing [expr {$upper_pitch / 2.0 - $upper_width}] -pitch $upper_pitch -offset 4.0

# Default via arrays between the upper layers break the cut spacing
# rules, so the cut pitch is given.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------

# SRAM supply pins are M4 bars across each macro. Each macro gets its
# own M5 straps at a fine pitch, since the core straps can miss a narrow
# register file or lose their vias next to its signal pins.
set macro_pitch 3.2
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells $macro_masters -orient {R0 MX MY R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width $m5_width \
  -spacing [expr {$macro_pitch / 2.0 - $m5_width}] -pitch $macro_pitch -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
