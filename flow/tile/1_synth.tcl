yosys -import
source flow/common/platform.tcl

set top brezice_tile
set out $::env(OUT_DIR)
set clock_period 1000
file mkdir $out/reports

# kit cells used by the wrappers
foreach file [kit_liberty slow $vt_names] {
  read_liberty -lib $file
}

read_slang --threads 4 --keep-hierarchy --ignore-assertions --top $top \
  -G STEER_SOURCES=$::env(STEER_SOURCES) {*}$::env(RTL_FILES)
hierarchy -check -top $top

# wrapper cells
# The clock mux and clock gate wrappers instantiate kit cells. They are kept
# under their own names, which the floorplan reads back.
setattr -set keep 1 -set kit_cell 1 t:*_ASAP7_75t_*

synth -top $top -noabc -hieropt
source flow/common/synth_map.tcl
