foreach group {0 1 2 3} {
  set rise [expr {2500 * $group}]
  create_clock -name tclk$group -period 10000 -waveform [list $rise [expr {$rise + 5000}]] [get_ports tclk$group]
}
set_clock_uncertainty -setup 200 [get_clocks tclk*]
set_clock_uncertainty -hold 8 [get_clocks tclk*]

# capture: the clock muxes pass the test clocks, and scan_en is timed below
set_case_analysis 1 [get_ports test_mode]

# The PHY stops pclk under test. It runs straight to the tiles' own clock
# muxes, whose views cannot see test_mode, so it is held low.
set_case_analysis 0 [get_ports pclk]

set port_clock tclk0
set bus_clock tclk0
source [file join [file dirname [info script]] brezice_cluster_common.sdc]

# the tester drives prst_n on tclk0
set_input_delay {*}$outside -max 500 [get_ports prst_n]
set_input_delay {*}$outside -min 0 [get_ports prst_n]

scan_chain_delays
scan_enable_window 8000
