source flow/common/platform.tcl
set_thread_count 4

set design_dir $::env(DESIGN_DIR)
read_db $design_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# port queries
# A bus is split by lane or slot when its width is a multiple of 8, and by link
# when it is a multiple of 4 only.
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\[ [ \\] ]} [$bterm getName]]
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
    set bus $name
    set index 0
  }
  lappend ports [list $bus $index [$bterm getIoType] $name]
  incr width($bus)
}

proc ordered {port_list} {
  return [lsort -index 2 [lsort -index 0 [lsort -index 1 -integer $port_list]]]
}

proc select_ports {pattern} {
  global ports
  return [ordered [lsearch -all -inline -regexp $ports "^$pattern"]]
}

# pin rows
# Pins are spread evenly over a span of an edge, in the order given, on the
# vertical pin layer's tracks.
set pin_layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
set pin_width [expr {double([$pin_layer getWidth]) / $dbu}]
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set track_offset [expr {double([lindex $tracks 0]) / $dbu}]
set track_pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
set pin_length 0.192

proc place_span {port_list edge x0 x1} {
  global die_height track_pitch track_offset pin_layer_vertical pin_width pin_length
  set count [llength $port_list]
  if {$count == 0} {
    return
  }
  set step [expr {($x1 - $x0) / $count}]
  if {$step < 2 * $track_pitch} {
    error "[llength $port_list] pins do not fit between $x0 and $x1 um"
  }
  set y [expr {$edge == "south" ? $pin_length / 2 : $die_height - $pin_length / 2}]
  set i 0
  foreach port $port_list {
    set x [expr {$x0 + ($i + 0.5) * $step}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name [lindex $port 3] -layer $pin_layer_vertical \
      -location [list $x $y] -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    incr i
  }
}

# south edge
# PIPE pins of lane l lie within the l-th eighth of the core's width, lane 0
# at the west end, inputs before outputs.
set lane_width [expr {($core_x1 - $core_x0) / 8.0}]
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_ports {}
  foreach port [select_ports pipe_] {
    lassign $port bus index
    if {$index / ($width($bus) / 8) == $lane} {
      lappend lane_ports $port
    }
  }
  place_span $lane_ports south \
    [expr {$core_x0 + $lane * $lane_width}] [expr {$core_x0 + ($lane + 1) * $lane_width}]
}

# north edge
# From west to east: scan inputs, link-layer slots 0 to 3, configuration, the
# clocks and test controls at the centre, status, slots 4 to 7 and scan outputs.
# A link's own pins follow slot 2k, its first slot in the 4 x2 bifurcation.
set slots [lrepeat 8 {}]
foreach port [select_ports ll_] {
  lassign $port bus index
  if {$width($bus) % 8 == 0} {
    set slot [expr {$index / ($width($bus) / 8)}]
  } else {
    set slot [expr {2 * ($index / ($width($bus) / 4))}]
  }
  lset slots $slot [concat [lindex $slots $slot] [list $port]]
}

set clock_order {tclk0 tclk1 pclk tclk2 tclk3}
set clocks {}
foreach name $clock_order {
  lappend clocks [lindex [select_ports "$name\\y"] 0]
}
set west_controls [concat [select_ports cfg_] [select_ports timeout_tick] \
  [select_ports prst_n] [select_ports test_mode]]
set east_controls [concat [select_ports scan_en] [select_ports sts_] [select_ports evt_]]

set north [list \
  [select_ports scan_in] \
  [concat {*}[lrange $slots 0 3]] \
  $west_controls $clocks $east_controls \
  [concat {*}[lrange $slots 4 7]] \
  [select_ports scan_out]]

set placed 0
foreach span $north {
  incr placed [llength $span]
}
if {$placed + [llength [select_ports pipe_]] != [llength $ports]} {
  error "[expr {[llength $ports] - $placed - [llength [select_ports pipe_]]}] ports have no edge"
}
set pitch [expr {($core_x1 - $core_x0) / $placed}]
set x $core_x0
foreach span $north {
  set x_end [expr {$x + [llength $span] * $pitch}]
  place_span $span north $x $x_end
  set x $x_end
}

# clock muxes
# Each group clock's mux sits in the top row below the clock pins, with the
# rest of its wrapper beside it, so the four trees start from one point.
proc wrapper_cells {inst} {
  global block
  set prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
  set cells {}
  foreach candidate [$block getInsts] {
    if {[$candidate isDoNotTouch] && [string first $prefix [$candidate getName]] == 0} {
      lappend cells $candidate
    }
  }
  return $cells
}

proc overlaps_placed {x0 x1 row_box} {
  global block
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      return 1
    }
  }
  return 0
}

set muxes {}
foreach iterm [[[$block findBTerm pclk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    lappend muxes $inst
  }
}
if {[llength $muxes] != 4} {
  error "pclk reaches [llength $muxes] wrapper cells, expected the four clock muxes"
}

set top_row {}
foreach row [$block getRows] {
  if {$top_row == {} || [[$row getBBox] yMax] > [[$top_row getBBox] yMax]} {
    set top_row $row
  }
}
set row_box [$top_row getBBox]
set site_width [[$top_row getSite] getWidth]
set mux_cells {}
foreach mux $muxes {
  set mux_cells [concat $mux_cells [wrapper_cells $mux]]
}
set total 0
foreach inst $mux_cells {
  incr total [[$inst getMaster] getWidth]
}
set pclk_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set pclk_x [expr {([$pclk_box xMin] + [$pclk_box xMax]) / 2}]
set x [expr {(($pclk_x - $total / 2) / $site_width) * $site_width}]
foreach inst $mux_cells {
  set cell_width [[$inst getMaster] getWidth]
  while {[overlaps_placed $x [expr {$x + $cell_width}] $row_box]} {
    incr x $site_width
  }
  $inst setOrient [$top_row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  incr x $cell_width
}

write_db $design_dir/2_2_pins.odb
