# clock balance by threshold swaps in place
# On the routed database the tree is balanced once more on extracted delays.
# A cell of the tree turns one flavour slower where every sink below it
# clocks early, or one flavour faster where every sink below it clocks late,
# and only where the move keeps the subtree inside the present spread. A cell
# moves one way only, since cells at both ends of the spread would otherwise
# swing back and forth from pass to pass. The
# kit's flavours share footprint and pins, so no wire changes. Sinks are
# register clock pins, or a partition's clock pin with the late and early
# delay of the partition's own tree as offsets. Arrivals are taken late and
# early at the slow corner with the derates, as the skew limits count them.

# arrival of the rising edge of a clock at a pin, in ps, on the clock's own
# network alone
proc clock_swap_arrival {pin clock side} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop\\)" [$path tag]] && ($arrival eq ""
        || ($side eq "max" && [$path arrival] > $arrival) || ($side eq "min" && [$path arrival] < $arrival))} {
      set arrival [$path arrival]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    return ""
  }
  return [expr {$arrival * 1e12}]
}

# tree cells above a sink, from the root down
# A clock gate passes the clock on CLK. Any other cell passes it on the one
# input that the clock reaches, such as the functional leg of a clock mux.
proc clock_swap_chain {pin clock} {
  set chain {}
  while {1} {
    set driver ""
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set driver $other
    }
    if {$driver eq ""} {
      return [lreverse $chain]
    }
    set inst [$driver instance]
    set name [get_full_name $inst]
    lappend chain $name
    set ::clock_swap_insts($name) [sta::sta_to_db_inst $inst]
    if {[string match ICG* [[$inst liberty_cell] name]]} {
      set pin [get_pins $name/CLK]
      continue
    }
    set input ""
    foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
      if {[clock_swap_arrival $candidate $clock max] ne ""} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      error "clock swap: $name passes no $clock"
    }
    set pin $input
  }
}

# master one flavour slower or faster, empty where there is none
proc clock_swap_flavour {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base tag]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $tag] + ($direction eq "slow" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set target $base[lindex $order $index]
  if {[[ord::get_db] findMaster $target] eq "NULL"} {
    return ""
  }
  return $target
}

# The clock muxes and gates are do-not-touch behind their wrappers, so each
# is released while its master changes.
proc clock_swap_master {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $kept
}

# Sinks are a dict of pin names to {late early} offsets in ps. The step is
# the least that one flavour is taken to move a cell, and each pass moves the
# sinks within the band of the earliest or the latest, all in ps. Where a
# pattern of masters is given, sinks behind the same cell of that kind form a
# group, whose skew against itself common path pessimism removal takes out,
# so the spread counts pairs of different groups alone.
proc clock_swap_balance {sinks clock passes step band {group_cells ""}} {
  sta::find_timing
  set chains [dict create]
  set groups [dict create]
  foreach name [dict keys $sinks] {
    set chain [clock_swap_chain [get_pins $name] $clock]
    dict set chains $name $chain
    dict set groups $name $name
    if {$group_cells ne ""} {
      foreach node $chain {
        if {[string match $group_cells [[$::clock_swap_insts($node) getMaster] getName]]} {
          dict set groups $name $node
          break
        }
      }
    }
  }

  set frozen [dict create]
  set moved [dict create]
  set idle 0
  set swapped 0
  for {set pass 0} {$pass < $passes && $idle < 2} {incr pass} {
    set direction [expr {$pass % 2 == 0 ? "slow" : "fast"}]
    lassign [clock_swap_spread $sinks $chains $groups $clock] latest earliest high low arrivals
    set room [expr {$direction eq "slow" ? $latest - $step : $earliest + $step}]

    # the highest cell with room above each sink at the early or late end
    set picked [dict create]
    dict for {name chain} $chains {
      lassign [dict get $arrivals $name] late early
      if {($direction eq "slow" && $early > $earliest + $band) || ($direction eq "fast" && $late < $latest - $band)} {
        continue
      }
      foreach node $chain {
        if {[dict exists $picked $node]} {
          break
        }
        if {[dict exists $frozen $node] || ([dict exists $moved $node] && [dict get $moved $node] ne $direction)
            || ($direction eq "slow" && [dict get $high $node] > $room)
            || ($direction eq "fast" && [dict get $low $node] < $room)} {
          continue
        }
        set inst $::clock_swap_insts($node)
        set target [clock_swap_flavour [[$inst getMaster] getName] $direction]
        if {$target eq "" || [[$inst getMaster] isSequential] && ![string match ICG* $target]} {
          continue
        }
        dict set picked $node [list $inst [[$inst getMaster] getName] $target]
        break
      }
    }
    dict for {node entry} $picked {
      lassign $entry inst old new
      clock_swap_master $inst $new
    }

    # undo a move that pushed its subtree past the spread
    lassign [clock_swap_spread $sinks $chains $groups $clock] new_latest new_earliest new_high new_low
    set undone 0
    dict for {node entry} $picked {
      lassign $entry inst old new
      if {($direction eq "slow" && [dict get $new_high $node] > $latest + 0.1)
          || ($direction eq "fast" && [dict get $new_low $node] < $earliest - 0.1)} {
        clock_swap_master $inst $old
        set over [expr {$direction eq "slow" ? [dict get $new_high $node] - $latest : $earliest - [dict get $new_low $node]}]
        puts [format "clock swap: %s back to %s, %.1f ps past the spread" $node $old $over]
        dict set frozen $node 1
        incr undone
      }
    }
    if {$undone > 0} {
      lassign [clock_swap_spread $sinks $chains $groups $clock] new_latest new_earliest
    }
    set kept 0
    dict for {node entry} $picked {
      if {![dict exists $frozen $node]} {
        dict set moved $node $direction
        incr kept
      }
    }
    incr swapped $kept
    set idle [expr {[dict size $picked] == 0 ? $idle + 1 : 0}]
    puts [format "clock swap pass %d, %s: %d cells, %d undone, spread %.1f to %.1f ps" \
      $pass $direction [dict size $picked] $undone [expr {$latest - $earliest}] [expr {$new_latest - $new_earliest}]]
  }
  puts "clock swap: $swapped cells of the $clock tree changed flavour"
}

# late and early arrival of a sink with its offsets
proc clock_swap_sink {name sinks clock} {
  lassign [dict get $sinks $name] late_offset early_offset
  set pin [get_pins $name]
  set late [clock_swap_arrival $pin $clock max]
  set early [clock_swap_arrival $pin $clock min]
  if {$late eq "" || $early eq ""} {
    error "clock swap: no $clock arrival at $name"
  }
  return [list [expr {$late + $late_offset}] [expr {$early + $early_offset}]]
}

# latest and earliest sink, each tree cell's latest and earliest sink, and
# every sink's arrivals
proc clock_swap_spread {sinks chains groups clock} {
  sta::find_timing
  set high [dict create]
  set low [dict create]
  set arrivals [dict create]
  set group_late [dict create]
  set group_early [dict create]
  set latest ""
  set earliest ""
  dict for {name chain} $chains {
    lassign [clock_swap_sink $name $sinks $clock] late early
    dict set arrivals $name [list $late $early]
    set group [dict get $groups $name]
    if {![dict exists $group_late $group] || $late > [dict get $group_late $group]} {
      dict set group_late $group $late
    }
    if {![dict exists $group_early $group] || $early < [dict get $group_early $group]} {
      dict set group_early $group $early
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    foreach node $chain {
      if {![dict exists $high $node] || $late > [dict get $high $node]} {
        dict set high $node $late
      }
      if {![dict exists $low $node] || $early < [dict get $low $node]} {
        dict set low $node $early
      }
    }
  }

  # the worst pair of different groups, where sinks are grouped
  if {[dict size $group_late] < [dict size $sinks]} {
    set spread ""
    dict for {late_group late} $group_late {
      dict for {early_group early} $group_early {
        if {$late_group ne $early_group && ($spread eq "" || $late - $early > $spread)} {
          set spread [expr {$late - $early}]
          set latest $late
          set earliest $early
        }
      }
    }
  }
  return [list $latest $earliest $high $low $arrivals]
}
