# ------------------------------------------------------------------
# views.tcl
# Hand-off timing model of one mode and corner, or the LEF abstract
# ------------------------------------------------------------------

# One session writes one view. With several corners loaded, the fast
# view would take the slow corner's clock-to-output and hide hold
# misses at the top.
set view_mode   $::env(VIEW_MODE)
set view_corner $::env(VIEW_CORNER)

if {$view_corner eq "abstract"} {
  set stage_corners {slow}
} elseif {$view_corner in {slow fast}} {
  set stage_corners [list $view_corner]
} else {
  utl::error FLW 801 "VIEW_CORNER is $view_corner, neither slow, fast nor abstract."
}
source [file dirname [info script]]/setup.tcl

read_db $build_dir/6_final.odb
file mkdir $build_dir/views

# ------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------

if {$view_corner eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design_name.lef
  exit
}

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------

set sdc_file [dict get {func constraints/func.sdc shift constraints/shift.sdc} $view_mode]
set ::clock_tree_built 1
read_sdc $sdc_file
load_parasitics
read_spef $build_dir/6_final.spef
set_propagated_clock [all_clocks]

# The constraints' driving cells would be counted into every arc of the
# model, and the top gives its own drivers, so the inputs are ideal
# here.
set_drive 0 [all_inputs]

# The session holds this corner alone, so the model is of it.
write_timing_model \
  -library_name ${design_name}_${view_mode}_${view_corner} \
  $build_dir/views/${design_name}_${view_mode}_${view_corner}.lib
