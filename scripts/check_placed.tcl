source flow/common/platform.tcl
set_thread_count 4

set design_dir $::env(DESIGN_DIR)
read_db $design_dir/3_place.odb
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc fail {check message} {
  puts "FAIL $check: $message"
  incr ::failures
}
proc pass {check message} {
  puts "PASS $check: $message"
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# targets from the limits
set limits [read [open signoff/brezice_tile.limits.toml]]
regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set target_utilization 0.57

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 2.0) > 0.02} {
  fail outline [format "aspect %.3f, not 2:1" $aspect]
} else {
  pass outline [format "%.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
}

# utilization
# The target holds for the routed tile, so the placed one must lie below it.
set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
if {$utilization > $target_utilization} {
  fail utilization [format "%.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
  pass utilization [format "%.1f%%" [expr {100 * $utilization}]]
}
if {$unplaced > 0} {
  fail placement "$unplaced instances not placed"
}

# routing layers
set top_signal [lindex $signal_layers 1]
if {[[$tech findLayer $top_signal] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
  fail layers "signals may route on $top_signal, above $top_layer"
}
if {[[$tech findLayer $supply_pin_layer] getRoutingLevel] > [[$tech findLayer $top_supply_layer] getRoutingLevel]} {
  fail layers "supply pins on $supply_pin_layer, above $top_supply_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer != "NULL" && [$layer getRoutingLevel] > [[$tech findLayer $top_supply_layer] getRoutingLevel]} {
        fail layers "[$net getName] has grid shapes on [$layer getName]"
        break
      }
    }
  }
}

# pin sides
# PIPE pins of lane l within the l-th eighth of the south edge, and everything
# else on the north edge: slots in order, scan inputs west of the link-layer
# pins, scan outputs east of them and the clocks at the centre.
set lane_width [expr {double([$core dx]) / 8}]
set north {}
set bad_pins 0
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    if {[$layer getName] ne $supply_pin_layer} {
      fail pins "$name is on [$layer getName], not $supply_pin_layer"
      incr bad_pins
    }
    continue
  }
  if {[$layer getRoutingLevel] > [[$tech findLayer $top_signal] getRoutingLevel]} {
    fail pins "$name is on [$layer getName], above $top_signal"
    incr bad_pins
  }
  regexp {^(\w+?)(?:\[(\d+)\])?$} $name -> bus index
  if {$index eq ""} {
    set index 0
  }
  incr width($bus)
  set location($name) [list $bus $index $x]
  if {[string match pipe_* $name]} {
    if {[$box yMin] != [$die yMin]} {
      fail pins "$name is not on the south edge"
      incr bad_pins
    }
  } elseif {[$box yMax] != [$die yMax]} {
    fail pins "$name is not on the north edge"
    incr bad_pins
  } else {
    lappend north $name
  }
}
foreach name [array names location pipe_*] {
  lassign $location($name) bus index x
  set lane [expr {$index / ($width($bus) / 8)}]
  set x0 [expr {[$core xMin] + $lane * $lane_width}]
  if {$x < $x0 || $x > $x0 + $lane_width} {
    fail pins "$name of lane $lane lies outside the lane's eighth"
    incr bad_pins
  }
}

proc span {names} {
  global location
  set xs [lmap name $names {lindex $location($name) 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set link_pins [lsearch -all -inline $north ll_*]
lassign [span $link_pins] link_west link_east
lassign [span [lsearch -all -inline $north scan_in*]] in_west in_east
lassign [span [lsearch -all -inline $north scan_out*]] out_west out_east
if {$in_east > $link_west} {
  fail pins "scan inputs reach into the link-layer pins"
  incr bad_pins
}
if {$out_west < $link_east} {
  fail pins "scan outputs reach into the link-layer pins"
  incr bad_pins
}
set previous_east -1
for {set slot 0} {$slot < 8} {incr slot} {
  set names {}
  foreach name $link_pins {
    lassign $location($name) bus index
    if {$width($bus) % 8 == 0 && $index / ($width($bus) / 8) == $slot} {
      lappend names $name
    }
  }
  lassign [span $names] west east
  if {$west < $previous_east} {
    fail pins "slot $slot starts west of slot [expr {$slot - 1}]"
    incr bad_pins
  }
  set previous_east $east
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name {pclk tclk0 tclk1 tclk2 tclk3} {
  if {abs([lindex $location($name) 2] - $centre) > 0.05 * [$die dx]} {
    fail pins "$name is not at the centre of the north edge"
    incr bad_pins
  }
}
if {$bad_pins == 0} {
  pass pins "[llength [array names location pipe_*]] south, [llength $north] north"
}

# clock muxes below the clock pins
set pclk_net [[$block findBTerm pclk] getNet]
set muxes 0
foreach iterm [$pclk_net getITerms] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre) + [$die yMax] - [$box yMax]}]
  if {$distance > 10 * $dbu} {
    fail clocks "[$inst getName] lies [format %.1f [um $distance]] um from the clock pins"
  }
  incr muxes
}
if {$muxes != 4} {
  fail clocks "pclk reaches $muxes cells, not the four clock muxes"
} else {
  pass clocks "four clock muxes below the clock pins"
}

# lane columns
# The placement regions are gone by now, so the units are held to the plan by
# name: each lane's cells within its eighth of the core and the southern 60%
# of the height, and the LTSSM bank and consensus arbiter about the centre.
# Legalization may push a cell up to 2 um past a column's edge.
set tolerance [expr {2 * $dbu}]
set column_top [expr {[$core yMin] + 0.6 * [$core dy] + $tolerance}]
set control_x 0.0
set control_cells 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  if {[regexp {^(?:g_lane\[(\d)\]\.|u_lane_(?:rx|tx)\[(\d)\]\.)} $name -> lane other]} {
    if {$lane eq ""} {
      set lane $other
    }
    set x0 [expr {[$core xMin] + $lane * $lane_width - $tolerance}]
    set x1 [expr {[$core xMin] + ($lane + 1) * $lane_width + $tolerance}]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMax] > $column_top} {
      incr astray($lane)
    }
    incr column_cells($lane)
  } elseif {[regexp {^(u_ltssm_bank|u_consensus_arbiter)\.} $name]} {
    set control_x [expr {$control_x + ([$box xMin] + [$box xMax]) / 2.0}]
    incr control_cells
  }
}
set columns_clean 1
for {set lane 0} {$lane < 8} {incr lane} {
  if {![info exists column_cells($lane)]} {
    fail columns "no cell of lane $lane found"
    set columns_clean 0
  } elseif {[info exists astray($lane)]} {
    fail columns "$astray($lane) of $column_cells($lane) cells of lane $lane lie outside its column"
    set columns_clean 0
  }
}
if {$control_cells == 0} {
  fail columns "no cell of the LTSSM bank or consensus arbiter found"
} elseif {abs($control_x / $control_cells - $centre) > 0.1 * [$die dx]} {
  fail columns [format "LTSSM bank and arbiter centred %.1f um from the tile's centre" \
    [um [expr {abs($control_x / $control_cells - $centre)}]]]
} elseif {$columns_clean} {
  pass columns "eight lane columns, control at the centre"
}

# scan chains
# Each chain is followed from its scan input through the SI pins, past any
# buffer that repair added, to its lockup latch and scan output. Its flops must
# share the lockup latch's clock root, whose mux passes tclk(c div 4).
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {net} {
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $net
    }
  }
  return $net
}

proc test_clock {root} {
  set driver [driver_of $root]
  if {$driver eq ""} {
    return ""
  }
  foreach iterm [[$driver getInst] getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[regexp {^tclk\d$} [$bterm getName]]} {
        return [$bterm getName]
      }
    }
  }
  return ""
}

proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found $iterm
    } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[plain [$bterm getName]] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}

set lockups [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] scan_lockup_*]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[llength $lockups] == 0} {
  fail chains "no lockup latch, so no chain is stitched"
} else {
  set lengths {}
  set visited 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set clock tclk[expr {$chain / 4}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set end ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        fail chains "chain $chain forks or stops after [llength $flops] flops"
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {[string match scan_lockup_* [$inst getName]]} {
        set end $inst
        break
      }
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {$end eq ""} {
      continue
    }
    if {![reaches_port [[$end findITerm Q] getNet] "scan_out\[$chain\]"]} {
      fail chains "chain $chain ends on [$end getName], which does not drive scan_out\[$chain\]"
    }
    set root [clock_root [[$end findITerm CLK] getNet]]
    if {[test_clock $root] ne $clock} {
      fail chains "chain $chain is clocked from [test_clock $root], not $clock"
    }
    foreach flop $flops {
      if {[clock_root [[$flop findITerm CLK] getNet]] != $root} {
        fail chains "[$flop getName] in chain $chain has another clock root than its lockup latch"
      }
    }
    lappend lengths [llength $flops]
    incr visited [llength $flops]
  }
  if {$visited != $scan_flops} {
    fail chains "chains hold $visited of $scan_flops scan flops"
  }
  if {[llength $lengths] == 16} {
    set mean [expr {[tcl::mathop::+ {*}$lengths] / 16.0}]
    set spread [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean}]
    if {$spread > 0.01} {
      fail chains [format "lengths %s differ by %.1f%%" [join $lengths /] [expr {100 * $spread}]]
    } else {
      pass chains "16 chains of [join $lengths /] flops"
    }
  }
}

if {$failures > 0} {
  puts "check_placed: $failures failures"
  exit 1
}
puts "check_placed: the placed tile meets the floorplan and scan targets"
