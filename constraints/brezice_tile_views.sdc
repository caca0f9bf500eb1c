create_clock -name pclk -period 1000 [get_ports pclk]

foreach group {0 1 2 3} {
  set rise [expr {2500 * $group}]
  create_clock -name tclk$group -period 10000 -waveform [list $rise [expr {$rise + 5000}]] [get_ports tclk$group]
}

# The clock ports get no driving cell. The timing model would count its delay
# into every arc of the tile, and the cluster's own tree drives these pins.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_propagated_clock [all_clocks]
