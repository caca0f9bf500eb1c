create_clock -name pclk -period 1000 [get_ports pclk]
create_clock -name hclk -period 2000 [get_ports hclk]

foreach group {0 1 2 3} {
  set rise [expr {2500 * $group}]
  create_clock -name tclk$group -period 10000 -waveform [list $rise [expr {$rise + 5000}]] [get_ports tclk$group]
}

# No port gets a driving cell. The timing model would count its delay into
# every arc from that port, and the chip's own cells drive these pins, so
# their delay is counted where the block is placed.
set_propagated_clock [all_clocks]
