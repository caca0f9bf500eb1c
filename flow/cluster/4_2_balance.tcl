source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/cluster/views.tcl
source flow/cluster/clock_arrival.tcl

set design_dir $::env(DESIGN_DIR)
read_db $design_dir/4_1_cts.odb
read_sdc $::env(SDC_FILE)
source flow/cluster/rc.tcl
source flow/common/supplies.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_cell BUFx4_ASAP7_75t_SL

# midway between the early and the late arrival, as the port budgets count it
proc clock_middle {pin clock corner} {
  set early [clock_arrival $pin $clock $corner min]
  set late [clock_arrival $pin $clock $corner max]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# driving pin of the net on a pin, empty at a port
proc net_driver {pin} {
  set driver ""
  set pins [[$pin net] pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_driver]} {
      set driver $other
    }
  }
  $pins finish
  if {$driver ne "" && [$driver is_top_level_port]} {
    return ""
  }
  return $driver
}

# the branch buffer and the clock mux above a register clock pin
proc clock_source {pin} {
  set load $pin
  set branch ""
  while {[set driver [net_driver $load]] ne ""} {
    set inst [$driver instance]
    set cell [[$inst cell] name]
    if {[string match AO22* $cell]} {
      return [list $branch $inst]
    }
    if {$branch eq "" && [string match clock_branch_* [get_name $inst]]} {
      set branch $inst
    }
    set load [$inst find_pin [expr {[string match ICG* $cell] ? "CLK" : "A"}]]
  }
  return {}
}

# functional clock of a mux, from its instance path
proc mux_clock {mux} {
  return [expr {[string match *u_pclk_mux* [get_full_name $mux]] ? "pclk" : "hclk"}]
}

# one buffer ahead of the given loads, placed at the first of them
set balance_count 0
proc insert_clock_buffer {master loads} {
  global dbu balance_count
  set first [sta::sta_to_db_inst [[lindex $loads 0] instance]]
  lassign [$first getLocation] x y
  incr balance_count
  insert_buffer -buffer_cell $master -load_pins $loads \
    -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc load_pins {output} {
  set loads {}
  set pins [[$output net] pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_driver]} {
      lappend loads $other
    }
  }
  $pins finish
  return $loads
}

# registers by clock mux and branch, with their arrival of the mux's
# functional clock
proc register_arrivals {} {
  global branch_inst
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach pin [sta::all_registers -clock_pins] {
    lassign [clock_source $pin] branch mux
    if {$mux eq "" || $branch eq ""} {
      continue
    }
    set arrival [clock_arrival $pin [mux_clock $mux]]
    if {$arrival ne ""} {
      lappend collected([list [get_full_name $mux] [get_full_name $branch]]) [list $pin $arrival]
      set branch_inst([get_full_name $branch]) $branch
    }
  }
  set found {}
  foreach key [lsort [array names collected]] {
    dict set found {*}$key $collected($key)
  }
  return $found
}

# The trunk and branch buffers are do-not-touch, which insert_buffer refuses
# to buffer ahead of, so they are released until the balance is done.
set trunk_insts {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|branch)_} [$inst getName]]} {
    lappend trunk_insts $inst
    $inst setDoNotTouch 0
  }
}

# target
# The tiles' registers sit behind the trunk and the tile's own tree. The
# top's registers are brought to their mean arrival at the slow corner, where
# the skew limit applies, plus an offset (TOP_CLOCK_OFFSET, negative to set
# them earlier). The tile's latency is the middle of its earliest and latest
# register in its slow view. Between the fast and the slow corner the top's
# chains gain about 24 ps more than the trunk and the tiles' trees, so the
# top's registers run ahead at the fast corner by that much more than at the
# slow one. The port budgets count from them, and the tiles hold their inputs
# for data that early.
set balance_corner slow
set tile_latency [expr {$::env(TILE_CLOCK_LATENCY) * 1e-12}]
set view $::env(TILE_VIEWS)/brezice_tile_slow.lib
if {[file exists $view]} {
  set text [read [open $view]]
  set pattern {timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
  set start [string first {pin("pclk")} $text]
  if {$start >= 0 && [regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]
      && [regexp -start $start [format $pattern min] $text -> tree_min]
      && [regexp -start $start [format $pattern max] $text -> tree_max]} {
    set tile_latency [expr {($tree_min + $tree_max) / 2 * ($unit eq "ps" ? 1e-12 : 1e-9)}]
  }
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set trunk [lmap pin [get_pins -hierarchical u_tile*/pclk] {clock_middle $pin pclk $balance_corner}]
set target [expr {[mean $trunk] + $tile_latency + $::env(TOP_CLOCK_OFFSET) * 1e-12}]
puts [format "trunk pclk, %s corner: tile pins %.1f to %.1f ps, tile latency %.1f ps, target %.1f ps" \
  $balance_corner [expr {[tcl::mathfunc::min {*}$trunk] * 1e12}] [expr {[tcl::mathfunc::max {*}$trunk] * 1e12}] \
  [expr {$tile_latency * 1e12}] [expr {$target * 1e12}]]

# leaf balance
# Within each branch, buffers go in ahead of each leaf, the buffer or clock
# gate driving register clock pins, whose mean arrival lies more than 20 ps
# before the branch's latest leaf of the first pass.
set step 20e-12
for {set pass 0} {$pass < 3} {incr pass} {
  set changed 0
  dict for {mux branches} [register_arrivals] {
    dict for {branch registers} $branches {
      set leaves {}
      foreach item $registers {
        lassign $item pin arrival
        set driver [net_driver $pin]
        dict lappend leaves [get_full_name [$driver instance]] $arrival
        set leaf_inst([get_full_name [$driver instance]]) [$driver instance]
      }
      if {$pass == 0} {
        set latest($branch) [tcl::mathfunc::max {*}[lmap values [dict values $leaves] {mean $values}]]
      }
      dict for {name values} $leaves {
        if {[mean $values] < $latest($branch) - $step} {
          set leaf $leaf_inst($name)
          set input [$leaf find_pin [expr {[string match ICG* [[$leaf cell] name]] ? "CLK" : "A"}]]
          insert_clock_buffer $clock_cell [list $input]
          incr changed
        }
      }
    }
  }
  puts "leaf balance pass $pass: $changed buffers"
  if {!$changed} {
    break
  }
}

# branch balance
# The branches of each mux run to units at different distances, so the nearer
# ones get buffers ahead of their branch buffer until they meet the farthest.
for {set pass 0} {$pass < 8} {incr pass} {
  set changed 0
  dict for {mux branches} [register_arrivals] {
    set means [dict create]
    dict for {branch registers} $branches {
      dict set means $branch [mean [lmap item $registers {lindex $item 1}]]
    }
    set farthest [tcl::mathfunc::max {*}[dict values $means]]
    dict for {branch arrival} $means {
      set count [expr {int(($farthest - $arrival) / $step)}]
      for {set index 0} {$index < $count} {incr index} {
        insert_clock_buffer $clock_cell [list [$branch_inst($branch) find_pin A]]
      }
      incr changed $count
    }
  }
  puts "branch balance pass $pass: $changed buffers"
  if {!$changed} {
    break
  }
}

# delay behind each mux
# A chain of buffers between each mux and its branches brings the mean
# arrival of its registers to the target. Each BUFx4 adds about 20 ps at the
# slow corner, and each pass adds what the remaining difference calls for.
# The step is not measured from the pass before: the first buffers behind a
# mux also take its wire off the mux, so they add less than the later ones,
# and a step measured on them overshot the target by 31 ps.
proc mux_means {corner} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    lassign [clock_source $pin] branch mux
    if {$mux eq ""} {
      continue
    }
    set arrival [clock_middle $pin [mux_clock $mux] $corner]
    if {$arrival ne ""} {
      dict lappend arrivals [get_full_name $mux] $arrival
    }
  }
  dict map {mux values} $arrivals {mean $values}
}

set chain_step 20e-12
for {set pass 0} {$pass < 8} {incr pass} {
  set changed 0
  set summary {}
  dict for {mux arrival} [mux_means $balance_corner] {
    lappend summary [format "%s %.1f" [string map {g_group {} .u_ { } _mux.u_mux {}} $mux] [expr {$arrival * 1e12}]]
    set count [expr {int(round(($target - $arrival) / $chain_step))}]
    if {$count > 0} {
      set output [[sta::find_instance $mux] find_pin Y]
      for {set index 0} {$index < $count} {incr index} {
        insert_clock_buffer $clock_cell [load_pins $output]
      }
      incr changed $count
    }
  }
  puts "delay pass $pass, $balance_corner corner: [join $summary {, }] ps, $changed buffers"
  if {!$changed} {
    break
  }
}

foreach inst $trunk_insts {
  $inst setDoNotTouch 1
}

set_dont_use $dont_use_cells
detailed_placement
connect_supplies
write_db $design_dir/4_2_balance.odb

estimate_parasitics -placement
report_clock_skew -digits 1
