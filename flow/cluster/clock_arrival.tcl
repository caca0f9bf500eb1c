# arrival of the rising edge of a clock at a pin, late or early
proc clock_arrival {pin clock {corner slow} {side max}} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ $clock \\^" [$path tag]] && ($arrival eq ""
        || ($side eq "max" && [$path arrival] > $arrival) || ($side eq "min" && [$path arrival] < $arrival))} {
      set arrival [$path arrival]
    }
  }
  $paths finish
  return $arrival
}
