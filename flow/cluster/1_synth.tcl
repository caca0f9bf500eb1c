yosys -import
source flow/common/platform.tcl

set top brezice_cluster
set out $::env(OUT_DIR)
set clock_period 1000
file mkdir $out/reports

# kit cells used by the wrappers
foreach file [kit_liberty slow $vt_names] {
  read_liberty -lib $file
}

# The tiles are hardened apart, so only their ports are read here.
read_slang --threads 4 --keep-hierarchy --ignore-assertions --blackboxed-module brezice_tile \
  --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# wrapper cells
setattr -set keep 1 -set kit_cell 1 t:*_ASAP7_75t_*

synth -top $top -noabc -hieropt

# tile parameters
# The black-box instances keep the tile's parameters, and the layout tools'
# netlist reader takes no parameters on a macro, so they are dropped.
tee -q -o $out/tile_instances.il dump t:brezice_tile
set dump [read [open $out/tile_instances.il]]
set names {}
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\w+)} $dump] {
  lappend names $name
}
setparam {*}[concat {*}[lmap name [lsort -unique $names] {list -unset $name}]] t:brezice_tile

source flow/common/synth_map.tcl

# own logic
# The cluster's count leaves out the eight tile instances.
set stat [read [open $out/reports/1_synth_stat.txt]]
regexp {(\d+)\s+\S+\s+cells\n} $stat -> cells
regexp {Chip area for module '\\brezice_cluster': ([0-9.]+)} $stat -> area
regexp -line {^\s*(\d+)\s+.*brezice_tile\s*$} $stat -> tiles
set channel [open $out/reports/1_synth_cells.txt w]
puts $channel "brezice_cluster own logic: [expr {$cells - $tiles}] cells, $area um2, $tiles tile instances"
close $channel
