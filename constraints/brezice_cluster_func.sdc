create_clock -name pclk -period 1000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# functional mode: the clock muxes pass pclk and hclk and scan is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The test clocks run straight to the tiles' own clock muxes, which pass pclk
# here, but the tiles' views cannot see test_mode. They are held low instead.
set_case_analysis 0 [get_ports {tclk0 tclk1 tclk2 tclk3}]

set port_clock pclk
set bus_clock hclk
source [file join [file dirname [info script]] brezice_cluster_common.sdc]

bound_crossings
idle_scan_hops

# idle scan chains
# scan_out leaves the last tile's lockup latch, which opens on the falling
# edge, so it is counted from that edge.
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 250 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -clock_fall -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports scan_out*]

# The scan ports are idle here as well: the test controller holds scan_in and
# reads scan_out only under test, and with scan_en at 0 no scan input reaches
# a state, as the equivalence check shows. The north-centre ports lie up to
# 600 um from the chain ends, so they get the hops' three cycles, also where
# a stitched top segment begins on an hclk register and the crossing bound
# would apply.
set_multicycle_path -setup 3 -from [get_ports scan_in*]
set_multicycle_path -hold 2 -from [get_ports scan_in*]
if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
  set_max_delay 3000 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks hclk]
}
set_multicycle_path -setup 3 -to [get_ports scan_out*]
set_multicycle_path -hold 2 -to [get_ports scan_out*]
