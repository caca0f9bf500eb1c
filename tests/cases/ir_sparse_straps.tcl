# Writes a copy of the tile's grid with three of every four M5 straps of each
# net taken out, together with the via stacks under them. Run with DESIGN_DIR
# and OUT_DB set, then give OUT_DB to flow/tile/ir_early.tcl as IR_DB.
read_db $::env(DESIGN_DIR)/2_3_pdn.odb
set block [ord::get_db_block]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # straps by position
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [$box xMin] [$box xMax] $box]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]

  set removed {}
  set index 0
  foreach strap $straps {
    if {$index % 4 != 0} {
      lappend removed [lrange $strap 0 1]
      odb::dbSBox_destroy [lindex $strap 2]
    }
    incr index
  }

  # stacks and M3 landing pads under a removed strap
  # The M1 to M2 via runs the length of each rail and stays.
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M1"} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ne "M3"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach span $removed {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
  puts "$net_name: [llength $removed] of [llength $straps] M5 straps removed"
}

write_db $::env(OUT_DB)
