source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/cluster/views.tcl

set design_dir $::env(DESIGN_DIR)
read_db $design_dir/3_place.odb
read_sdc $::env(SDC_FILE)
source flow/cluster/rc.tcl
source flow/common/supplies.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $cluster_layers -clock M5-M7

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/cluster/trunk.tcl

# clock trunks
# Each clock that reaches the tiles gets a trunk in the north strip, from a
# root at the centre to the eight tile pins. The root also feeds the top's
# clock muxes through a buffer of their own. The trunks are kept out of the
# tree builder, which builds only the nets below the muxes.

# Takes a clock port's loads off its net, tile pins apart from the others,
# and leaves the port alone on it.
proc port_loads {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  set sinks {}
  set taps {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks [list [centre_x $iterm] [list $iterm]]
    } else {
      lappend taps $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $kept
  }
  return [list $net [lsort -real -index 0 $sinks] $taps]
}

proc build_trunk {name input y sinks taps} {
  set root_x [expr {([lindex $sinks 0 0] + [lindex $sinks end 0]) / 2.0}]
  trunk_branch $input $root_x $y $sinks
  set tap [trunk_buffer $input $root_x $y]
  foreach iterm $taps {
    reconnect $iterm $tap
  }
  puts [format "trunk %s: root at %.2f um, %d tile pins, %d mux pins" $name $root_x [llength $sinks] [llength $taps]]
}

set tile_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set tile_top [expr {max($tile_top, [um [[$inst getBBox] yMax]])}]
  }
}
set row_height 0.27
set strip_row [expr {$tile_top + 2 * $row_height}]
set top_row [expr {[um [[$block getCoreArea] yMax]] - $row_height}]

# pclk rises from its port up the channel between tiles 3 and 4, driven by a
# buffer at the port.
lassign [port_loads pclk] port_net sinks taps
set port_x [centre_x [lindex [[$block findBTerm pclk] getBPins] 0]]
set riser [trunk_buffer $port_net $port_x [um [[$block getCoreArea] yMin]]]
build_trunk pclk $riser [expr {$strip_row + $row_height}] $sinks $taps

# The test clocks come from the north edge, each with a buffer at its port.
foreach group {0 1 2 3} {
  lassign [port_loads tclk$group] port_net sinks taps
  set port_x [centre_x [lindex [[$block findBTerm tclk$group] getBPins] 0]]
  set input [trunk_buffer $port_net $port_x $top_row]
  build_trunk tclk$group $input [expr {$strip_row + (2 * $group + 3) * $row_height}] $sinks $taps
}

# hclk reaches only the top's muxes, through a buffer at its port.
lassign [port_loads hclk] port_net sinks taps
set port_x [centre_x [lindex [[$block findBTerm hclk] getBPins] 0]]
set input [trunk_buffer $port_net $port_x $top_row]
foreach iterm $taps {
  reconnect $iterm $input
}

# branches below the muxes
# Each mux serves two slices, up to 450 um away, and some of the central
# units beside it. Left to the tree builder, that spread the arrivals over
# 155 to 1,066 ps. Each unit's registers get a branch instead, a buffered run
# from the mux to a buffer at their centre, and the builder makes the trees
# from there. The branch buffers are named so that the balance stage finds
# them.
set leaf_nets {}
set muxes {}
set branch_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match AO22* $master] && [$inst isDoNotTouch]} {
    lappend muxes $inst
  } elseif {[string match ICG* $master]} {
    lappend leaf_nets [[$inst findITerm GCLK] getNet]
  }
}
foreach mux $muxes {
  set mux_net [[$mux findITerm Y] getNet]
  lassign [$mux getLocation] mux_x mux_y
  set units [dict create]
  set others {}
  foreach iterm [$mux_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^u_slice\\\[(\d)\\\]} [[$iterm getInst] getName] -> slice]} {
      dict lappend units slice_$slice $iterm
    } elseif {[string match scan_lockup_* [[$iterm getInst] getName]]} {
      lappend others $iterm
    } else {
      dict lappend units central $iterm
    }
  }
  set centres [dict create]
  dict for {unit iterms} $units {
    set xs [lmap iterm $iterms {centre_x $iterm}]
    set ys [lmap iterm $iterms {um [lindex [[$iterm getInst] getLocation] 1]}]
    dict set centres $unit [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }

  # A lockup latch joins the unit whose centre lies nearest.
  foreach iterm $others {
    set best ""
    dict for {unit centre} $centres {
      set distance [expr {abs([lindex $centre 0] - [centre_x $iterm])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $unit
        set best_distance $distance
      }
    }
    dict lappend units $best $iterm
  }

  dict for {unit iterms} $units {
    lassign [dict get $centres $unit] x y
    set y [expr {floor(($y - $strip_row) / $row_height) * $row_height + $strip_row}]
    set run [trunk_run $mux_net [um $mux_x] $x $y]
    set branch [trunk_buffer $run $x $y clock_branch]
    $branch setSigType CLOCK
    foreach iterm $iterms {
      reconnect $iterm $branch
    }
    lappend leaf_nets $branch
    incr branch_count
  }
}
puts "tree: [llength $muxes] clock muxes, $branch_count branches, [llength $leaf_nets] nets for the builder"

# The trunks and branches take double spacing on M5 to M7. Double width was
# tried first and halved their resistance, but the kit's via enclosures stand
# 3 nm past the end of a wide wire, and the router met thousands of Rect Only
# violations on the 135 trunk nets alone without converging.
create_ndr -name clock_trunk -spacing {M1:M4 *1 M5:M7 *2 M8:Pad *1}
foreach net [$block getNets] {
  if {[string match clock_trunk_net_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# The builder also reconnects the muxes' select nets (ODB-0373), so the muxes
# and the nets kept from repair are released while it runs.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
    $net setDoNotTouch 0
  }
}
foreach inst $muxes {
  $inst setDoNotTouch 0
}
# The top's trees are SLVT like the tiles' trees. With LVT trees the top's
# registers slowed down more than the tiles' between the fast and the slow
# corner, and SLVT took 31 ps off the spread across the cluster.
set clock_buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
  -clk_nets [join [lmap net $leaf_nets {$net getName}]]
foreach inst $muxes {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
detailed_placement
connect_supplies
write_db $design_dir/4_1_cts.odb
