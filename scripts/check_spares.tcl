# ------------------------------------------------------------------
# check_spares.tcl
# Spare cells by type against the floorplan's plan
# ------------------------------------------------------------------

source [file dirname [info script]]/../flow/scripts/spares.tcl

set database $::env(CHECK_DB)
if {![file exists $database]} {
  puts "FAIL spares: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

set failures 0
proc result {passed name detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# ------------------------------------------------------------------
# Spares on the database
# ------------------------------------------------------------------

# A spare is free while every input sits on a tie net of its cluster and
# its output drives nothing; a spare that an ECO took is counted as used.
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^TIE(HI|LO)x1_} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set clusters [spare_clusters]
set expected [spare_expected [llength $clusters]]
set found  {}
set used   {}
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_[a-z0-9_]+$} $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  dict incr found $master
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend faults "$name is not placed"
  }
  if {[regexp {^TIE} $master]} {
    if {![$inst isDoNotTouch]} {
      lappend faults "$name is not dont_touch"
    }
    continue
  }
  if {[regexp {^DFF} $master]} {
    if {[$inst isDoNotTouch]} {
      lappend faults "$name is a dont_touch flop"
    }
  } elseif {![$inst isDoNotTouch]} {
    lappend faults "$name is not dont_touch"
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        lappend faults "$name/[$mterm getName] is open"
      } elseif {![tie_net $net]} {
        set free 0
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set free 0
    }
  }
  if {!$free} {
    dict incr used $master
  }
}

# ------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------

puts ""
puts "Spare cells of [file tail $database]: [llength $clusters] clusters of the plan."
puts [format "%-24s %8s %8s %8s" master planned found used]
dict for {master count} $expected {
  set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  set taken [expr {[dict exists $used $master] ? [dict get $used $master] : 0}]
  puts [format "%-24s %8d %8d %8d" $master $count $have $taken]
}
puts ""
dict for {master count} $expected {
  set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  result [expr {$have >= $count}] "count $master" "$have of $count"
}
dict for {master count} $found {
  if {![dict exists $expected $master]} {
    result 0 "count $master" "$count spares of a master outside the plan"
  }
}
result [expr {[llength $faults] == 0}] spare_cells "[llength $faults] faults [lrange $faults 0 4]"

if {$failures > 0} {
  puts "check_spares: FAIL, $failures items"
  exit 1
}
puts "check_spares: PASS"
