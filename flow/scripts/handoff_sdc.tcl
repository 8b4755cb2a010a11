# ------------------------------------------------------------------
# handoff_sdc.tcl
# Self-contained hand-off SDC of one mode
# ------------------------------------------------------------------

# The project SDC counts its port budgets from the mean clock arrival at
# the registers, through the sign-off helper and a reference pin inside
# the block. An integrator reads neither, so each such delay is written
# here as a number, measured on the final extracted database at SS.
# Setup is signed off at SS, and the budgets are setup budgets.
set view_mode  $::env(VIEW_MODE)
set sdc_file   constraints/$view_mode.sdc
set output     $::env(VIEW_SDC)
set port_table $::env(VIEW_PORTS)

set stage_corners {slow}
source [file dirname [info script]]/setup.tcl

# ------------------------------------------------------------------
# Project constraints on the final database
# ------------------------------------------------------------------

# The SPEF is read before the SDC, as sign-off does, so that the helper
# picks its reference registers on extracted parasitics. It is read
# again after the SDC, since the port loads set there are timed only
# once the parasitics are reduced again.
read_db $build_dir/6_final.odb
load_parasitics
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
if {$view_mode eq "shift"} {
  # With every register clocked, as sign-off times them (shift_sdc.tcl)
  source [file dirname [info script]]/shift_sdc.tcl
  read_shift_sdc $sdc_file
} else {
  read_sdc $sdc_file
}
read_spef $build_dir/6_final.spef
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Source text
# ------------------------------------------------------------------

set handle [open $sdc_file]
set source_lines [split [read -nonewline $handle] "\n"]
close $handle

# Splits lines into comments, blank lines and whole commands.
proc split_commands {lines} {
  set items {}
  set pending {}
  foreach line $lines {
    if {$pending eq ""} {
      if {[string trim $line] eq ""} {
        lappend items [list blank $line]
        continue
      }
      if {[string index [string trimleft $line] 0] eq "#"} {
        lappend items [list comment $line]
        continue
      }
      set pending $line
    } else {
      append pending "\n" $line
    }
    if {[info complete "$pending\n"]} {
      lappend items [list command $pending]
      set pending {}
    }
  }
  if {$pending ne ""} {
    utl::error FLW 811 "$::sdc_file ends inside a command: [lindex [split $pending \n] 0]"
  }
  return $items
}

proc strip_indent {text width} {
  set lines {}
  foreach line [split $text "\n"] {
    lappend lines [regsub "^ {0,$width}" $line ""]
  }
  return $lines
}

# ------------------------------------------------------------------
# Reference arrivals
# ------------------------------------------------------------------

# Each 'set NAME [at_mean_arrival CLOCK]' of the SDC left NAME holding
# '-clock CLOCK -reference_pin PIN'. The timer takes the late arrival
# at PIN for -max delays and the early one for -min delays.
#
# A generated clock already carries its source latency at the ports (for
# cfg_clk, core_clk through the divider), late in -max and early in -min,
# so that part is taken off again.
set arrivals {}
foreach line $source_lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    continue
  }
  if {![info exists ::$name]} {
    utl::error FLW 812 "$sdc_file sets $name from at_mean_arrival, but the session has no such variable."
  }
  set words [set ::$name]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    utl::error FLW 813 "$name is '$words', without a reference pin: $clock has no built tree in 6_final.odb."
  }
  set pin [lindex $words 3]
  set clock_object [sta::find_clock $clock]
  set edge_time [sta::time_sta_ui [$clock_object time rise]]
  set late  [expr {[get_property $pin arrival_max_rise] - $edge_time}]
  set early [expr {[get_property $pin arrival_min_rise] - $edge_time}]
  set source_late  0.0
  set source_early 0.0
  if {[$clock_object is_generated]} {
    set sources [get_property $clock_object sources]
    if {[llength $sources] != 1} {
      utl::error FLW 821 "$clock is generated on [llength $sources] pins, one expected."
    }
    set source_late  [expr {[get_property [lindex $sources 0] arrival_max_rise] - $edge_time}]
    set source_early [expr {[get_property [lindex $sources 0] arrival_min_rise] - $edge_time}]
  }
  set mean [mean_clock_arrival $clock]
  dict set arrivals $name [dict create clock $clock pin [get_full_name $pin] \
    late $late early $early mean $mean source_late $source_late source_early $source_early]
  utl::info FLW 814 [format "%s: %s at %s, early %.2f ps, late %.2f ps, mean of the registers %.2f ps,\
    source latency %.2f to %.2f ps." $name $clock [get_full_name $pin] $early $late $mean $source_early $source_late]
}

# ------------------------------------------------------------------
# Rewriting
# ------------------------------------------------------------------

# Delays from a reference register become plain delays on the clock:
# an input starts later and an output is required later by that
# register's arrival.
proc resolve_delay {command} {
  global arrivals
  set pattern {^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)\s+-(max|min)\s+(-?[0-9.]+)(\s+.*)$}
  if {![regexp $pattern $command -> indent verb gap name side budget rest]} {
    return ""
  }
  if {![dict exists $arrivals $name]} {
    return ""
  }
  set time [expr {$side eq "max" ? "late" : "early"}]
  set arrival [expr {[dict get $arrivals $name $time] - [dict get $arrivals $name source_$time]}]
  if {$verb eq "set_input_delay"} {
    set delay [expr {$budget + $arrival}]
  } else {
    set delay [expr {$budget - $arrival}]
  }
  set clock [dict get $arrivals $name clock]
  return [format "%s%s%s-clock %s -%s %-8.2f%s" $indent $verb $gap $clock $side $delay [string trimleft $rest]]
}

proc arrival_comment {name} {
  global arrivals
  dict with arrivals $name {
    set text [format "At SS %s reaches %s, the register nearest its mean arrival, %.2f ps early and %.2f ps late (mean %.2f ps)." \
      $clock $pin $early $late $mean]
  }
  append text " The delays below include that arrival, the late one in -max and the early one in -min"
  dict with arrivals $name {
    if {$source_late != 0.0 || $source_early != 0.0} {
      append text [format ", less the %.2f and %.2f ps with which %s leaves its source pin" $source_late $source_early $clock]
    }
  }
  append text "."
  set lines {}
  set line "#"
  foreach word [split $text " "] {
    if {[string length "$line $word"] > 70} {
      lappend lines $line
      set line "#"
    }
    append line " " $word
  }
  lappend lines $line
  return $lines
}

proc is_tree_switch {command} {
  return [regexp {^\s*if\s+\{\[info exists ::clock_tree_built\]} $command]
}

# Comments stay with the command that follows them, so that a dropped
# command takes its comment along.
proc rewrite {items} {
  global arrivals
  set output {}
  set comments {}
  foreach item $items {
    lassign $item kind text
    if {$kind eq "comment"} {
      lappend comments $text
      continue
    }
    if {$kind eq "blank"} {
      lappend output {*}$comments $text
      set comments {}
      continue
    }
    regexp {^\s*(\S+)} $text -> name

    # The helper and the placement stage's undo have no place here
    if {$name eq "source" && [string match "*/opt/signoff/sdc.tcl*" $text]} {
      set comments {}
      continue
    }
    if {$name eq "unset_path_exceptions"} {
      set comments {}
      continue
    }

    # Reference register of a budget
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $text -> variable]} {
      lappend output {*}$comments {*}[arrival_comment $variable]
      set comments {}
      continue
    }

    # Only the branch after the clock tree applies to a built block
    if {[is_tree_switch $text]} {
      set words [string trim $text]
      if {[llength $words] != 5 || [lindex $words 3] ne "else"} {
        utl::error FLW 815 "The clock_tree_built switch of $::sdc_file is not 'if {...} {...} else {...}'."
      }
      set body [strip_indent [string trim [lindex $words 2] "\n"] 2]
      set inner [rewrite [split_commands $body]]
      while {[llength $inner] > 0 && [string trim [lindex $inner 0]] eq ""} {
        set inner [lrange $inner 1 end]
      }
      lappend output {*}$comments {*}$inner
      set comments {}
      continue
    }

    set resolved [resolve_delay $text]
    if {$resolved ne ""} {
      lappend output {*}$comments $resolved
    } else {
      lappend output {*}$comments $text
    }
    set comments {}
  }
  lappend output {*}$comments
  return $output
}

set body [rewrite [split_commands $source_lines]]

# Blank lines left where a command was dropped
set lines {}
foreach line $body {
  if {[string trim $line] eq "" && ([llength $lines] == 0 || [string trim [lindex $lines end]] eq "")} {
    continue
  }
  lappend lines $line
}

# ------------------------------------------------------------------
# Banner and clock tree
# ------------------------------------------------------------------

set rule "# [string repeat - 66]"
if {[lindex $lines 0] ne $rule || [lindex $lines 3] ne $rule} {
  utl::error FLW 816 "$sdc_file does not open with its ruled banner."
}
set description [dict get {func "Hand-off constraints of the functional mode" shift "Hand-off constraints of scan shift"} $view_mode]
set lines [lreplace $lines 1 2 "# [file tail $output]" "# $description"]
set lines [linsert $lines 0 "# Generated by make views (flow/scripts/handoff_sdc.tcl) from $sdc_file"]
set lines [linsert $lines 5 \
  "" \
  "# Port budgets that count from a clock's mean arrival at the registers" \
  "# hold the arrivals of the final extracted layout at SS, where setup is" \
  "# signed off. The registers are reached earlier at FF, so a hold check" \
  "# at FF with this file is optimistic on those inputs and pessimistic on" \
  "# those outputs by the difference."]

if {[string trim [lindex $lines end]] ne ""} {
  lappend lines ""
}
lappend lines \
  $rule \
  "# Clock tree" \
  $rule \
  "" \
  "# The block is delivered with its clock tree built, so every clock is" \
  "# timed through it." \
  "set_propagated_clock \[all_clocks\]"

# ------------------------------------------------------------------
# Leftovers
# ------------------------------------------------------------------

# Anything that still needs the flow or the helper makes the file
# unusable outside, so it stops here.
set text [join $lines "\n"]
foreach line $lines {
  if {[string index [string trimleft $line] 0] eq "#"} {
    continue
  }
  foreach word {clock_tree_built at_mean_arrival mean_clock_arrival clock_arrival ::env /opt/} {
    if {[string first $word $line] >= 0} {
      utl::error FLW 817 "[file tail $output] still holds '$word': $line"
    }
  }
  if {[regexp {^\s*source\s} $line]} {
    utl::error FLW 817 "[file tail $output] still reads another file: $line"
  }
}
foreach name [dict keys $arrivals] {
  if {[string first "\$$name" $text] >= 0} {
    utl::error FLW 818 "\$$name is left in [file tail $output]: a delay from it has a form that is not resolved."
  }
}

file mkdir [file dirname $output]
set handle [open $output w]
puts $handle $text
close $handle
utl::info FLW 819 "Wrote $output."

# ------------------------------------------------------------------
# Port slacks under the project constraints
# ------------------------------------------------------------------

# The check of the written file compares its slacks with these, in ps.
set handle [open $port_table w]
set ports {}
foreach object [get_ports *] {
  if {[get_property $object direction] ni {input output}} {
    continue
  }
  lappend ports [list [get_full_name $object] $object]
}
foreach entry [lsort -dictionary -index 0 $ports] {
  lassign $entry port object
  puts $handle [format "%-20s %12s %12s" $port [get_property $object slack_max] [get_property $object slack_min]]
}
close $handle
utl::info FLW 820 "Wrote the port slacks to $port_table."
