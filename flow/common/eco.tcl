# extracted parasitics of the routed database, for both corners
proc eco_extract {spef label} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  foreach corner {slow fast} {
    puts [format "%s: %s setup WNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# master, location and orientation of every cell
proc eco_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# legalization of new, resized and moved cells
# The other cells are locked while it runs, so that their wires stay as
# routed. Returns the nets of the cells that changed.
proc eco_legalize {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set wanted {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      dict set wanted [$inst getName] [$inst getLocation]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  connect_supplies

  # legalization displacement of the changed cells
  # A new buffer pushed far from where the repair put it lengthens the nets
  # that the repair sized it for.
  set dbu [$block getDbUnitsPerMicron]
  set farthest 0
  set far 0
  dict for {name location} $wanted {
    lassign $location x y
    lassign [[$block findInst $name] getLocation] new_x new_y
    set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > 5} {
      incr far
    }
  }
  puts [format "eco: legalization moved %d cells by more than 5 um, farthest %.1f um" $far $farthest]

  set changed_nets {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  puts "eco: $changed cells added, resized or moved, [dict size $changed_nets] nets touched"
  return [dict values $changed_nets]
}

# buffers of a tree from a port, down to its first non-buffer loads
proc eco_buffer_tree {bterm} {
  set buffers {}
  set frontier [list [$bterm getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend buffers $inst
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return $buffers
}

# threshold swap in place
# The kit's three flavours of a cell share footprint and pins, so no wire
# changes.
proc eco_vt_swap {block insts tag} {
  set swapped 0
  foreach inst $insts {
    set name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_$tag target
    if {$target eq $name} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $target]
    incr swapped
  }
  puts "eco: $swapped of [llength $insts] cells to $tag"
}

# check that a swap kept every cell's place and size
proc eco_same_footprints {block before} {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "eco: $name was added by a swap"
    }
    lassign [dict get $before $name] master location orient
    set old [[ord::get_db] findMaster $master]
    set new [$inst getMaster]
    if {$location ne [$inst getLocation] || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "eco: $name moved or changed size in a swap"
    }
    if {$master ne [$new getName]} {
      incr swapped
    }
  }
  if {[llength [$block getInsts]] != [dict size $before]} {
    error "eco: a swap removed cells"
  }
  puts "eco: $swapped cells swapped in place"
}

# hold by threshold swaps in place
# Each cell on the data path of a hold miss at the fast corner turns one
# flavour slower where its setup slack leaves room, so no wire changes. The
# route from the guides lays the clock wires anew, so a path repaired on the
# route before it can miss again by a few picoseconds.
# The setup room is in ps, the SDC's unit.
proc eco_hold_swap {setup_room} {
  set slower {SL L L R}
  set swapped 0
  for {set pass 0} {$pass < 4} {incr pass} {
    # The paths are read in full before any swap, since a swap rebuilds the
    # timing graph under them.
    set drivers [dict create]
    foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 0 \
        -group_path_count 1000 -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
          dict set drivers [get_full_name $pin] 1
        }
      }
    }
    set targets [dict create]
    foreach name [dict keys $drivers] {
      set pin [get_pins $name]
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch]
          || ![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> base tag] || ![dict exists $slower $tag]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack >= $setup_room} {
        dict set targets [$inst getName] $base[dict get $slower $tag]
      }
    }
    set block [ord::get_db_block]
    dict for {name target} $targets {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $target]
    }
    incr swapped [dict size $targets]
    if {[dict size $targets] == 0} {
      break
    }
  }
  puts "eco: $swapped cells on hold paths swapped one flavour slower"
}

# threshold swaps on a routed database
# The scan enable tree goes SLVT, since in capture mode scan_en must reach
# every clock gate and tile within the 2.5 ns phase window, and setup and
# hold paths are repaired by swaps alone. The wires stay as routed, so the
# parasitics that the repair stage extracted after its route still hold.
# Extraction in this session would drop the router's patches from the
# database it writes.
proc eco_swap_stage {block design_dir} {
  foreach corner {slow fast} {
    read_spef -corner $corner $design_dir/5_3_eco_after.spef
  }
  foreach corner {slow fast} {
    puts [format "before: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  set before [eco_cells $block]

  eco_vt_swap $block [eco_buffer_tree [$block findBTerm scan_en]] SL
  repair_timing -setup -sequence vt_swap -repair_tns 100
  eco_hold_swap 40
  eco_same_footprints $block $before
  write_db $design_dir/5_4_swap.odb

  foreach corner {slow fast} {
    puts [format "after: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# repair on extracted parasitics
# Slew is repaired to the limit less 20%, since the route from the guides that
# follows lays every wire anew. At 10% five crossbar select pins of the tile
# and 50 scan enable pins of the cluster came out over the limit after it.
# Slew is repaired once more after the hold buffers, which load the nets they
# split. HB1xp67 is freed for hold, as in the flow.
proc eco_repair {hold_margin} {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -repair_tns 100
  unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
  set_dont_use [get_lib_cells HB1xp67_ASAP7_75t_*]
  repair_design -slew_margin 20 -cap_margin 20
}

# detailed route from the guides
# Every signal wire goes and the router starts again from the guides, which
# the untouched nets keep as globally routed. A route that kept the untouched
# nets' wires stood at 506,991 violations after 30% of its first pass on the
# tile, and at 245,280 after 20% on the cluster.
proc eco_route {block design_dir threads passes} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $design_dir/5_3_eco_placed.odb
  set_thread_count $threads
  detailed_route -output_drc $design_dir/reports/5_3_eco_drc.rpt -droute_end_iter $passes -verbose 1
  set violations [detailed_route_num_drvs]
  write_db $design_dir/5_3_eco.odb

  eco_extract $design_dir/5_3_eco_after.spef after
  report_tns -digits 1
  report_checks -path_delay max -corner slow -digits 1
  report_checks -path_delay min -corner fast -digits 1
  puts "eco: detailed route left $violations violations"
}
