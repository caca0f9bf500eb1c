source flow/common/platform.tcl
source flow/common/corners.tcl

set design_dir $::env(DESIGN_DIR)
set tile_lef build/brezice_tile/brezice_tile.lef

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $tile_lef
read_verilog $design_dir/1_synth.v
link_design brezice_cluster

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# wrapper cells
# Clock gates stay free, as in the tile, so that repair can buffer into them.
set channel [open $design_dir/1_synth.kit_cells]
foreach line [split [read -nonewline $channel] \n] {
  set inst [$block findInst [escaped [string range $line [expr {[string first / $line] + 1}] end]]]
  if {$inst == "NULL"} {
    error "wrapper cell $line is missing from the netlist"
  }
  if {![string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
close $channel

# outline
# Tiles stand in a row above a 3 um south strip, with 8 um channels. The north
# strip holds the register slices, the central units, the link-layer port
# buffers and the pclk trunk. It is 15 um as planned, or more if the top's own
# logic needs it at the tile's utilization.
set tile_master [$db findMaster brezice_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set channel_width 8.0
set south_strip 3.0
set margin 1.08

set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master != $tile_master} {
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set row_width [expr {8 * $tile_width + 7 * $channel_width}]
set north_strip [expr {max(15.12, ceil($logic_area * 1.15 / 0.57 / $row_width / 0.27) * 0.27)}]
set die_width [expr {$row_width + 2 * $margin}]
set die_height [expr {2 * $margin + $south_strip + $tile_height + $north_strip}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# tiles
# Tile t serves PHY lanes 8t to 8t+7, so it is the t-th from the west.
set tile_y [expr {$margin + $south_strip}]
for {set tile 0} {$tile < 8} {incr tile} {
  set x [expr {$margin + $tile * ($tile_width + $channel_width)}]
  set inst [$block findInst [escaped "u_tile\[$tile\]"]]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($tile_y * $dbu)}]
  $inst setPlacementStatus FIRM
  set tile_x($tile) $x
}
cut_rows -halo_width_x 1.0 -halo_width_y 0.54

# placement regions
# Slice t sits in the north strip above tile t. The central units take the
# middle of the strip, over the channel between tiles 3 and 4.
proc instances_matching {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc make_region {name boxes insts} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %-10s %6d cells" $name [llength $insts]]
}

set central [instances_matching {^(u_ahb_slave|u_timeout_prescaler|u_reset_sync|u_irq_combine|g_group\[\d\])\.}]
set central_area 0.0
foreach inst $central {
  set master [$inst getMaster]
  set central_area [expr {$central_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set strip_y0 [expr {$tile_y + $tile_height}]
set strip_y1 [expr {$die_height - $margin}]
set centre [expr {$die_width / 2}]
set central_half [expr {max($channel_width, $central_area * 1.15 / 0.57 / ($strip_y1 - $strip_y0)) / 2}]
make_region central [list [list [expr {$centre - $central_half}] $strip_y0 [expr {$centre + $central_half}] $strip_y1]] $central

for {set tile 0} {$tile < 8} {incr tile} {
  set x0 $tile_x($tile)
  set x1 [expr {$x0 + $tile_width}]
  if {$tile == 3} {
    set x1 [expr {min($x1, $centre - $central_half)}]
  } elseif {$tile == 4} {
    set x0 [expr {max($x0, $centre + $central_half)}]
  }
  make_region slice_$tile [list [list $x0 $strip_y0 $x1 $strip_y1]] [instances_matching "^u_slice\\\[$tile\\\]\\."]
}

# pins
# Each pipe_* port lies directly below its tile pin and each ll_* port directly
# above it. pclk enters at the centre of the south edge, and the AHB, clocks,
# resets and test ports at the centre of the north edge on M7, clear of the
# link-layer pins below them on M5.
set track_pitch 0.048
set track_offset 0.012
set pin_length 0.192

proc tile_pin_x {tile name} {
  global tile_master tile_x dbu
  set mterm [$tile_master findMTerm $name]
  set box [[lindex [$mterm getMPins] 0] getBBox]
  return [expr {$tile_x($tile) + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

proc place_on_track {name layer x y} {
  global track_pitch track_offset pin_length
  set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
}

foreach bterm [$block getBTerms] {
  set width([regsub {\[\d+\]$} [plain [$bterm getName]] {}]) 0
}
foreach bterm [$block getBTerms] {
  incr width([regsub {\[\d+\]$} [plain [$bterm getName]] {}])
}

set central_pins {}
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  if {[regexp {^((pipe|ll)_\w+)\[(\d+)\]$} $name -> bus side index]} {
    set per_tile [expr {$width($bus) / 8}]
    set tile [expr {$index / $per_tile}]
    set x [tile_pin_x $tile "$bus\[[expr {$index % $per_tile}]\]"]
    if {$side eq "pipe"} {
      place_on_track $name $pin_layer_vertical $x [expr {$pin_length / 2}]
    } else {
      place_on_track $name $pin_layer_vertical $x [expr {$die_height - $pin_length / 2}]
    }
  } elseif {$name eq "pclk"} {
    place_on_track $name $pin_layer_vertical $centre [expr {$pin_length / 2}]
  } else {
    lappend central_pins $name
  }
}

set central_pins [lsort -dictionary $central_pins]
set central_pitch 0.128
set x [expr {$centre - [llength $central_pins] * $central_pitch / 2}]
foreach name $central_pins {
  set snapped [expr {0.016 + round(($x - 0.016) / 0.064) * 0.064}]
  place_pin -pin_name $name -layer M7 -location [list $snapped [expr {$die_height - $pin_length / 2}]] \
    -pin_size [list 0.032 $pin_length] -force_to_die_boundary
  set x [expr {$x + $central_pitch}]
}

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

puts [format "outline %.3f x %.3f um, north strip %.2f um, own logic %.1f um2" \
  $die_width $die_height $north_strip $logic_area]
write_db $design_dir/2_1_floorplan.odb
