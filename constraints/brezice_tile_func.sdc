create_clock -name pclk -period 1000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# functional mode: the clock muxes pass pclk and scan is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set port_clock pclk
source [file join [file dirname [info script]] brezice_tile_common.sdc]

# idle scan chains
# scan_out leaves a lockup latch that opens on the falling edge, so it is
# counted from that edge.
set_input_delay {*}$outside -max 250 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -clock_fall -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports scan_out*]
