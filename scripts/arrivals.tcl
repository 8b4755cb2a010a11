# ------------------------------------------------------------------
# arrivals.tcl
# Late arrivals per clock edge at one pin
# ------------------------------------------------------------------

# Latest arrival in ps at a pin for each {clock edge transition}, counted
# from that clock edge, over clock network paths (network 1) or data
# paths (network 0). The caller provides refuse.
proc late_arrivals {pin network} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^(?:\d+ )?\S+ [\^v]max (\S+) ([\^v])( \(clock (?:prop|ideal)\))?} [$path tag] \
              -> clock mark kind]} {
        continue
      }
      if {[string match "*ideal*" $kind]} {
        refuse "$clock is ideal at [get_full_name $pin]"
      }
      if {($kind ne "") != $network || [sta::find_clock $clock] eq "NULL"} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set key [list $clock $edge $transition]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
      if {![dict exists $found $key] || $time > [dict get $found $key]} {
        dict set found $key $time
      }
    }
    $paths finish
  }
  return $found
}
