source flow/common/platform.tcl
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111

set design_dir $::env(DESIGN_DIR)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_db $design_dir/6_final.odb

# abstract
# The database has no supply pins, since the bumps feed the M9 straps from
# above. The abstract gets a VDD and a VSS pin on every M9 strap of its net,
# so that the chip sees where its bumps may land.
if {$::env(VIEW) eq "abstract"} {
  set block [ord::get_db_block]
  set m9 [[ord::get_db_tech] findLayer M9]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set straps 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $m9} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $bpin setPlacementStatus FIRM
        incr straps
      }
    }
    puts "abstract: $name on $straps M9 straps"
    if {$straps == 0} {
      error "no M9 strap on $name"
    }
  }
  write_abstract_lef -bloat_occupied_layers $view_dir/brezice_cluster.lef
  exit
}

# One corner a session, because with both corners loaded every view gets the
# slow corner's clock-to-output, which would hide hold misses at the chip.
set corner $::env(CORNER)
set corner_process(typical) TT
foreach file [kit_liberty $corner $vt_names] {
  read_liberty $file
}
read_liberty $::env(TILE_VIEWS)/brezice_tile_$corner.lib
read_sdc $::env(SDC_FILE)
read_spef $design_dir/6_final.spef

# clock edge at the ports
# The models are scalar, so the edge that the chip's clock tree delivers is
# set here. The views assume an edge as sharp as the one that the cluster's
# own trunk gives at the tile pins, and the tiles' views were written for.
set clock_transition(slow) 12
set clock_transition(typical) 9
set clock_transition(fast) 8
set_input_transition $clock_transition($corner) [get_ports {pclk hclk tclk*}]

write_timing_model -library_name brezice_cluster_$corner -cell_name brezice_cluster \
  $view_dir/brezice_cluster_$corner.lib
