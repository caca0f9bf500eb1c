source flow/common/platform.tcl
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111

# One corner a session, because with both corners loaded every view gets the
# slow corner's clock-to-output, which would hide hold misses at the cluster.
set design_dir $::env(DESIGN_DIR)
set corner $::env(CORNER)
set corner_process(typical) TT
foreach file [kit_liberty $corner $vt_names] {
  read_liberty $file
}
read_db $design_dir/6_final.odb
read_sdc $::env(SDC_FILE)
read_spef $design_dir/6_final.spef

# clock edge at the pins
# The models are scalar, so the slew that the cluster's trunk delivers at the
# clock pins is set here. Each tile pin has a trunk buffer straight above it.
# The cluster's placed trunks gave at most 11.3 ps at the slow corner and
# 7.8 ps at the fast one (run cluster_grt_4).
set clock_transition(slow) 12
set clock_transition(typical) 9
set clock_transition(fast) 8
set_input_transition $clock_transition($corner) [get_ports {pclk tclk*}]

report_clock_latency -clocks pclk -digits 1
write_timing_model -library_name brezice_tile_$corner -cell_name brezice_tile \
  $design_dir/views/brezice_tile_$corner.lib
