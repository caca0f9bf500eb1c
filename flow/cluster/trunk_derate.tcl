# tile trunks at hold repair
# At the fast corner the estimates put the trunk's arrival at tile 7's pclk
# pin 23 ps (placement) and 42 ps (global route) later than the extracted
# route of run cluster_route_2, while the slice registers' clock moved by
# less than 13 ps. The trunks take double spacing, which the estimates do
# not see. The tiles' status outputs reach the slices' registers with no top
# cell between, so their hold rests on that arrival, and the route left 25
# of them up to 20 ps short. For the hold repair the early arrival through
# the buffers and wires that feed only tiles is derated by a fifth more than
# the 5% of the constraints (0.95 x 0.8), which covers 32 ps of tile 7's
# 160 ps behind the shared root. The derate is set back to 0.95 after the
# repair.
set trunk_hold_derate 0.76

# Trunk buffers ahead of the given pins, up to the first cell that is not a
# trunk buffer.
proc trunk_fanin {iterms} {
  set cells [dict create]
  foreach iterm $iterms {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![string match clock_trunk_* [$inst getName]]} {
        break
      }
      dict set cells [$inst getName] 1
      set net [[$inst findITerm A] getNet]
    }
  }
  return [dict keys $cells]
}

proc derate_tile_trunks {factor} {
  set block [ord::get_db_block]
  set tile_pins {}
  set mux_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach clock {pclk tclk0 tclk1 tclk2 tclk3} {
        lappend tile_pins [$inst findITerm $clock]
      }
    } elseif {[string match AO22* [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend mux_pins $iterm
        }
      }
    }
  }
  set shared [trunk_fanin $mux_pins]
  set cells {}
  foreach name [trunk_fanin $tile_pins] {
    if {$name ni $shared} {
      lappend cells $name
    }
  }
  set nets [lmap name $cells {[[[$block findInst $name] findITerm Y] getNet] getName}]
  set_timing_derate -early -clock -cell_delay $factor [get_cells $cells]
  set_timing_derate -early -clock -net_delay $factor [get_nets $nets]
  puts [format "tile trunks: %d buffers and their nets derated to %.2f early" [llength $cells] $factor]
}
