source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/cluster/views.tcl
source flow/common/eco.tcl
source flow/clock_swap.tcl

set design_dir $::env(DESIGN_DIR)
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/cluster/rc.tcl
source flow/common/supplies.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# parasitics of the route
# No wire moves in this stage, so the parasitics extracted after the route
# still hold. Extraction in this session would drop the router's patches
# from the database it writes.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ROUTED_SPEF)
}
foreach corner {slow fast} {
  puts [format "before: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
set before [eco_cells $block]

# pclk balance on the route
# The routed trunk reached tiles 2 and 3 up to 15 ps after the others, and the
# top's registers, balanced on placement estimates in 20 ps steps, spread over
# 43 ps (run cluster_route_5). Each tile is a sink at its pclk pin, behind
# the middle of its own tree's delay in its slow view, derated late and early
# as the tile's cells are. With the tree's whole spread, the tile against
# itself, which the tree alone decides, would set the spread that the balance
# sees. For the same reason the top's registers behind one pclk mux form a
# group, and only pairs of different groups count.
set view [read [open $::env(TILE_VIEWS)/brezice_tile_slow.lib]]
set pattern {timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
set start [string first {pin("pclk")} $view]
if {$start < 0 || ![regexp {time_unit\s*:\s*"1ps"} $view]
    || ![regexp -start $start [format $pattern min] $view -> tree_min]
    || ![regexp -start $start [format $pattern max] $view -> tree_max]} {
  error "no pclk tree delays in the tile's slow view"
}
set sinks [dict create]
foreach pin [get_pins [all_registers -clock pclk -clock_pins]] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "brezice_tile"} {
    dict set sinks [get_full_name $pin] {0 0}
  }
}
set tree [expr {($tree_min + $tree_max) / 2}]
foreach pin [get_pins -hierarchical u_tile*/pclk] {
  dict set sinks [get_full_name $pin] [list [expr {$tree * 1.05}] [expr {$tree * 0.95}]]
}
clock_swap_balance $sinks pclk 40 3 10 AO22*

# threshold swaps in place
# The last stages of scan_en before the tiles are RVT buffers of high
# fanout, and in capture mode scan_en must reach every tile within the
# 2.5 ns phase window.
eco_vt_swap $block [eco_buffer_tree [$block findBTerm scan_en]] SL
repair_timing -setup -sequence vt_swap -repair_tns 100
eco_hold_swap 40
eco_same_footprints $block $before
write_db $design_dir/5_4_swap.odb

foreach corner {slow fast} {
  puts [format "after: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -digits 1
report_checks -path_delay max -corner slow -digits 1
report_checks -path_delay min -corner fast -digits 1
