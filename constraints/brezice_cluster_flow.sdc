create_clock -name pclk -period 1000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

foreach group {0 1 2 3} {
  set rise [expr {2500 * $group}]
  create_clock -name tclk$group -period 10000 -waveform [list $rise [expr {$rise + 5000}]] [get_ports tclk$group]
}
set_clock_uncertainty -setup 200 [get_clocks tclk*]
set_clock_uncertainty -hold 8 [get_clocks tclk*]

# test_mode and scan_en stay free, so that one repair pass closes the
# functional and the shift paths. Every flop sits behind a clock mux that
# passes either its functional clock or its test clock, never both.
set_clock_groups -logically_exclusive -group {pclk hclk} -group {tclk0 tclk1 tclk2 tclk3}

set port_clock pclk
set bus_clock hclk
source [file join [file dirname [info script]] brezice_cluster_common.sdc]

bound_crossings
idle_scan_hops

# The repair holds the scan inputs 30 ps past their budget. Flat timing counts
# that budget from the mean test clock arrival over the tiles' flops too,
# which sits before the top's own, and in run cluster_route_4 scan_in[12]
# held by -18.2 ps into the AHB slave's first scan flop where sign-off on the
# tile views read +1.8 ps.
scan_chain_delays -30
scan_enable_window 8000

# Repair splits nets of more than 32 loads. A scan enable net of 87 loads in
# slice 4 was routed as a long chain on the low layers, and its far pins saw
# up to 324 ps of slew at the fast corner behind a driver with 19 ps.
set_max_fanout 32 [current_design]
