# ------------------------------------------------------------------
# setup.tcl
# Libraries, corners and parasitics for every stage
# ------------------------------------------------------------------

set platform_dir   $::env(FLOW_HOME)/platforms/asap7
set build_dir      $::env(FLOW_BUILD)
set flow_threads   $::env(FLOW_THREADS)
set design_name    dollarbird_vct
set macro_masters  {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}
set cell_vts       {L SL}

set_thread_count $flow_threads
file mkdir $build_dir/reports $build_dir/logs

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# A stage names its corners in stage_corners before it sources this
# file. The SRAM models have one view only, so both corners read it.
# The timer keeps one library of a name, so the fast corner reads a copy
# renamed under build/.
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$stage_corners
file mkdir $build_dir/lib
foreach master $macro_masters {
  set source [open $platform_dir/lib/NLDM/$master.lib]
  set text [read $source]
  close $source
  regsub {library\s*\(\s*(\w+)\s*\)} $text {library (\1_fast)} text
  set copy [open $build_dir/lib/${master}_fast.lib w]
  puts -nonewline $copy $text
  close $copy
}
foreach corner $stage_corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt $cell_vts {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${process}_nldm_2*.lib*] {
      read_liberty -corner $corner $lib
    }
  }
  foreach master $macro_masters {
    if {$corner eq "slow"} {
      read_liberty -corner slow $platform_dir/lib/NLDM/$master.lib
    } else {
      read_liberty -corner fast $build_dir/lib/${master}_fast.lib
    }
  }
}

# ------------------------------------------------------------------
# Cell use
# ------------------------------------------------------------------

# Plain flops are gone after the scan swap and must not come back.
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFH* DFFL* DFFASR* ICG* DHL* DLL*}

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

# Signals and clocks stay on M7 and below. M8 and M9 carry supply only.
set signal_layers  {M2 M7}
set clock_layers   {M4 M7}

proc load_parasitics {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops the
  # grid analysis. These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10

  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
}
