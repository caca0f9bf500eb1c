# The functional constraints with the late derate of the trunk buffer that
# drives tile 0's pclk pin raised to 8. Flat timing must fail on the cluster's
# pclk skew.
source [file join [file dirname [info script]] .. .. constraints brezice_cluster_func.sdc]
set driver [get_pins -of_objects [get_nets -of_objects [get_pins {u_tile[0]/pclk}]] -filter "direction == output"]
set_timing_derate -late -cell_delay 8.0 [get_cells -of_objects $driver]
