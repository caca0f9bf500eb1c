create_clock -name pclk -period 1000 [get_ports pclk]

foreach group {0 1 2 3} {
  set rise [expr {2500 * $group}]
  create_clock -name tclk$group -period 10000 -waveform [list $rise [expr {$rise + 5000}]] [get_ports tclk$group]
}

# No port gets a driving cell. The timing model would count its delay into
# every arc from that port, and the cluster's own cells drive these pins: with
# a BUFx4 on the data inputs the fast view's hold at the inputs read 2 to 9 ps
# less than without it.
set_propagated_clock [all_clocks]
