source /opt/signoff/sdc.tcl

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# ports by interface
set pipe_inputs [get_ports {pipe_rx_* pipe_eq_ack}]
set pipe_outputs [get_ports {pipe_tx_* pipe_rate pipe_eq_req}]
set link_inputs [get_ports {ll_tx_data ll_tx_sync ll_tx_valid ll_tx_os_ack}]
set link_outputs [get_ports {ll_rx_* ll_tx_ready ll_tx_os_req ll_link_up ll_link_rate}]
set bus_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready hresetn}]
set bus_outputs [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp irq}]
set control_ports [get_ports {pclk hclk prst_n tclk* test_mode scan_en scan_in* scan_out*}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [concat $pipe_inputs $pipe_outputs]
set_load 10 [concat $link_inputs $link_outputs $bus_inputs $bus_outputs $control_ports]

# transition limit
# The tiles' timing views give their input pins no limit, so without this
# the repair leaves long top wires into the tiles unbuffered. The scan hops
# into tile 0 reached its pins with up to 3.5 ns of slew. The value is the
# kit's own default limit.
set_max_transition 320 [current_design]

# constant tile outputs
# Each tile drives the upper width bits of links 1 to 3 low, since link 1 is
# at most x4 and links 2 and 3 at most x2. The tiles' views have no arcs to
# those pins, so they are held at 0 here, as the slices' registers behind
# them are.
set constant_widths [get_pins -quiet {u_tile*/sts_link_width[7] u_tile*/sts_link_width[10] u_tile*/sts_link_width[11] u_tile*/sts_link_width[14] u_tile*/sts_link_width[15]}]
if {[llength $constant_widths] > 0} {
  set_case_analysis 0 $constant_widths
}

# Budgets count from the mean clock arrival at the registers, since the PHY
# and the link layer are built to the same insertion delay.
set outside [at_mean_arrival $port_clock]

# pipe, south edge
set_input_delay {*}$outside -max 350 $pipe_inputs
set_input_delay {*}$outside -min 0 $pipe_inputs
set_output_delay {*}$outside -max 350 $pipe_outputs
set_output_delay {*}$outside -min 0 $pipe_outputs

# link layer, north edge
set_input_delay {*}$outside -max 500 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 500 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# ahb-lite, reset and interrupt
# hresetn is released on an hclk edge, so it is timed like the bus.
set outside [at_mean_arrival $bus_clock]
set_input_delay {*}$outside -max 1100 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 1100 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# pclk to hclk
proc bound_crossings {} {
  # pclk and hclk are asynchronous. Every path between them ends in a
  # synchronizer or in held data that a synchronized request loads, so it is
  # bounded to one pclk period in place of a timed check, and has no hold check.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks hclk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks pclk]

  # hresetn arrives 1.1 ns into the hclk cycle by its bus budget, which the
  # bound above would count against the pclk period. Its way into the pclk
  # synchronizer u_hrst_sync gets the pclk period after that budget instead.
  set_max_delay 2100 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks pclk]

  # prst_n is asynchronous and reaches only the first stage of its
  # synchronizer, so it is bounded to one pclk period and has no hold check.
  set_max_delay 1000 -ignore_clock_latency -from [get_ports prst_n]
  set_false_path -hold -from [get_ports prst_n]
}

# scan hops into the tiles on the functional clocks
# With scan_en at 0 the tiles' first scan flops ignore scan_in, but the tiles'
# views keep its arc against pclk. The hops into it, from a top segment's
# lockup latch up to 1 mm away or from the previous tile's latch, launch on
# the falling edge and would get half a pclk cycle. They get three cycles,
# since the longest hop took 1.4 ns after global routing, and hold stays at
# the launch edge. The tile's equivalence check, which holds scan_en and test_mode at
# 0, proves that scan_in reaches no state in that mode. A segment whose phase
# group holds only hclk flops ends on an hclk latch once the segments are
# stitched, and that hop is bounded to three pclk periods in place of the
# crossing's one.
#
# Flat timing reads through the tile pins to the first scan flops, so there
# the hops are named through the pins rather than ending on them.
proc idle_scan_hops {} {
  set hops [get_pins {u_tile*/scan_in*}]
  set ends [list -to $hops]
  if {[get_property [get_cells {u_tile[0]}] is_hierarchical]} {
    set ends [list -through $hops]
  }
  set_multicycle_path -setup 3 -from [get_clocks pclk] {*}$ends
  set_multicycle_path -hold 2 -from [get_clocks pclk] {*}$ends
  if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
    set_max_delay 3000 -ignore_clock_latency -from [get_clocks hclk] {*}$ends
  }
}

# scan chains on the test clocks, chain c on tclk(c div 4)
proc scan_chain_delays {{input_hold 0}} {
  foreach group {0 1 2 3} {
    set chains [lmap chain {0 1 2 3} {expr {4 * $group + $chain}}]
    set inputs [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
    set outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
    set outside [at_mean_arrival tclk$group]
    set_input_delay {*}$outside -max 250 $inputs
    set_input_delay {*}$outside -min $input_hold $inputs
    set_output_delay {*}$outside -max 250 $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# scan_en falls for capture
# The test controller drops scan_en at the last tclk3 shift edge, 7.5 ns after
# the tclk0 edge that it is counted from, and it must reach every tile before
# tclk0 captures. The controller takes the budget above 7.5 ns.
proc scan_enable_window {budget} {
  set outside [at_mean_arrival tclk0]
  set_input_delay {*}$outside -max $budget [get_ports scan_en]
  set_input_delay {*}$outside -min 7500 [get_ports scan_en]

  # tclk1 to tclk3 capture one period after the tclk0 edge that launches
  # scan_en, since their last shift edges still need it high.
  set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks {tclk1 tclk2 tclk3}]
}
