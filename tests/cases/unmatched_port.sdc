# only the clock, and an input delay on a port the tile does not have: the
# read warns about the pattern, and every port path is left unconstrained
create_clock -name pclk -period 1000 [get_ports pclk]
set_input_delay 420 -clock pclk [get_ports pipe_rx_dat*]
set_input_delay 420 -clock pclk [get_ports pipe_rx_payload]
