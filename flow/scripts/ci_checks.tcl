# ------------------------------------------------------------------
# ci_checks.tcl
# Landing checks on the globally placed design
# ------------------------------------------------------------------

set stage_corners {slow}
source [file dirname [info script]]/setup.tcl

read_db $build_dir/3_1_place_gp.odb
set block [ord::get_db_block]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# ------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------

# The constraints are read as sign-off reads them, with the scan controls
# held. The timer only warns when a name matches no object, so the
# warnings of reading them are caught and counted.
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING STA} $line]} {
    fail "constraint: $line"
  }
}
load_parasitics
estimate_parasitics -placement

# ------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------

# An output port that is the source of a generated clock (a forwarded
# clock) is listed by check_setup as an unconstrained endpoint, although
# it carries the clock and no data. Those ports, found by query, are the
# only ones left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
set listing 0
set unconstrained 0
foreach line [split $setup_log "\n"] {
  if {[regexp {There (?:are|is) [0-9]+ unconstrained endpoint} $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
    if {$endpoint ni $clock_ports} {
      fail "unconstrained endpoint $endpoint"
      incr unconstrained
    }
    continue
  }
  set listing 0
}
puts "unconstrained endpoints other than forwarded clock ports: $unconstrained"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# ------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid of $net: $message"
  }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures > 0} {
  puts "ci_checks: $failures failures"
  exit 1
}
puts "ci_checks: pass"
