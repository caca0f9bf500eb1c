# pipe_rx_data[0] moved from lane 0's eighth of the south edge to the north
# edge, which check_placed must reject
set block [ord::get_db_block]
set die [$block getDieArea]
set box [[lindex [[$block findBTerm {pipe_rx_data[0]}] getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set y [expr {[$die yMax] / double([$block getDbUnitsPerMicron]) - 0.096}]
place_pin -pin_name {pipe_rx_data[0]} -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
