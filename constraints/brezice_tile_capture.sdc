foreach group {0 1 2 3} {
  set rise [expr {2500 * $group}]
  create_clock -name tclk$group -period 10000 -waveform [list $rise [expr {$rise + 5000}]] [get_ports tclk$group]
}
set_clock_uncertainty -setup 200 [get_clocks tclk*]
set_clock_uncertainty -hold 8 [get_clocks tclk*]

# capture: the clock muxes pass the test clocks, and scan_en is timed below
set_case_analysis 1 [get_ports test_mode]

set port_clock tclk0
source [file join [file dirname [info script]] brezice_tile_common.sdc]

scan_chain_delays
scan_enable_window 8800
