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
set cluster_inputs [get_ports {cfg_* timeout_tick prst_n}]
set cluster_outputs [get_ports {sts_* evt_*}]
set control_ports [get_ports {pclk tclk* test_mode scan_en scan_in* scan_out*}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [concat $pipe_inputs $pipe_outputs]
set_load 10 [concat $link_inputs $link_outputs $cluster_inputs $cluster_outputs $control_ports]

# Budgets count from the mean clock arrival at the registers, since the PHY,
# the link layer and the cluster are built to the same insertion delay.
set outside [at_mean_arrival $port_clock]

# Inputs hold for data that arrives up to 40 ps before the mean arrival. In
# the cluster the tiles' clocks come through different trunk branches with
# their own derates, the top's registers run ahead of the tiles' at the fast
# corner, and the timing views carry no derates inside the tile. In the flat
# timing of run cluster_route_4 ll_tx_data[250] held by -6.6 ps into tile 0,
# where the tile alone read +10.5 ps.
set input_hold -40

# pipe, south edge
set_input_delay {*}$outside -max 420 $pipe_inputs
set_input_delay {*}$outside -min $input_hold $pipe_inputs
set_output_delay {*}$outside -max 420 $pipe_outputs
set_output_delay {*}$outside -min 0 $pipe_outputs

# link layer, north edge
set_input_delay {*}$outside -max 570 $link_inputs
set_input_delay {*}$outside -min $input_hold $link_inputs
set_output_delay {*}$outside -max 570 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# configuration, status, events, tick and reset
set_input_delay {*}$outside -max 500 $cluster_inputs
set_input_delay {*}$outside -min $input_hold $cluster_inputs
set_output_delay {*}$outside -max 500 $cluster_outputs
set_output_delay {*}$outside -min 0 $cluster_outputs

# scan chains on the test clocks, chain c on tclk(c div 4)
proc scan_chain_delays {} {
  foreach group {0 1 2 3} {
    set chains [lmap chain {0 1 2 3} {expr {4 * $group + $chain}}]
    set inputs [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
    set outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
    set outside [at_mean_arrival tclk$group]
    set_input_delay {*}$outside -max 250 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 250 $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# scan_en falls for capture
# The tester drops scan_en at the last tclk3 shift edge, 7.5 ns after the tclk0
# edge that it is counted from, and it must settle before tclk0 captures. The
# cluster's port buffer and trunk take the budget above 7.5 ns.
proc scan_enable_window {budget} {
  set outside [at_mean_arrival tclk0]
  set_input_delay {*}$outside -max $budget [get_ports scan_en]
  set_input_delay {*}$outside -min 7500 [get_ports scan_en]

  # tclk1 to tclk3 capture one period after the tclk0 edge that launches
  # scan_en, since their last shift edges still need it high.
  set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks {tclk1 tclk2 tclk3}]
}
