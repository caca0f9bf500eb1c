source flow/common/platform.tcl
source flow/common/corners.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set design_dir $::env(DESIGN_DIR)
if {$level eq "cluster"} {
  source flow/cluster/views.tcl
}
read_db $design_dir/6_final.odb

# The mode's port budgets are placed against the registers' mean clock
# arrival, so the parasitics are read ahead of the constraints.
foreach corner {slow fast} {
  read_spef -corner $corner $design_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/brezice_${level}_$mode.sdc
set_propagated_clock [all_clocks]

set written $::env(OUT_SDC).raw
write_sdc -no_timestamp $written
set channel [open $written]
set lines [split [read -nonewline $channel] \n]
close $channel
file delete $written
sta::worst_slack_cmd max

# reference pins
# A delay counted from a register's clock arrival names that register's
# clock pin, which the chip does not see. The pin's arrival as the timer
# takes it, late at the slow corner for the -max values and early at the fast
# corner for the -min values, is added to an input delay and taken from an
# output delay, so that setup and hold at the ports keep their slack.
proc arrival {name clock edge side corner} {
  set pin [lindex [get_pins $name] 0]
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] $edge $side]
  set key [list $clock $corner $edge]
  if {![dict exists $times $key]} {
    error "no $side $edge arrival of $clock at $name at the $corner corner"
  }
  return [sta::time_sta_ui [dict get $times $key]]
}

# write_sdc breaks long commands over lines ending in a backslash, so the
# lines are joined into whole commands first.
set commands {}
set command ""
foreach line $lines {
  append command $line
  if {[string index $line end] eq "\\"} {
    append command \n
    continue
  }
  lappend commands $command
  set command ""
}

set boundary {}
set resolved 0
set dropped 0
foreach command $commands {
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
      $command -> name value options pin ports]} {
    if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock]} {
      error "no clock in '$command'"
    }
    set edge [expr {[string match {*-clock_fall*} $options] ? "fall" : "rise"}]
    set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
    if {[regexp {(?:^| )-(max|min) } $options -> side]} {
      set sided [list $side $options]
    } else {
      set sided [list max "$options-max " min "$options-min "]
    }
    foreach {side side_options} $sided {
      set corner [expr {$side eq "max" ? "slow" : "fast"}]
      set delay [expr {$value + $sign * [arrival $pin $clock $edge $side $corner]}]
      lappend boundary [format "%s %.1f %s%s" $name $delay $side_options $ports]
    }
    incr resolved
  } elseif {[regexp {get_pins|get_cells|get_nets} $command]} {
    puts "inside the block, left out: [regsub -all {\\\n\s*} $command { }]"
    incr dropped
  } else {
    lappend boundary $command
  }
}

set channel [open $::env(OUT_SDC) w]
puts $channel "# $mode mode of brezice_$level at its ports"
puts $channel "# Delays that the block counts from a register's clock arrival are given from the clock port, with the"
puts $channel "# register's late arrival at the slow corner in the -max values and its early arrival at the fast corner"
puts $channel "# in the -min values. Exceptions and case analysis on pins inside the block are left out."
puts $channel [join $boundary \n]
close $channel
puts "handoff_sdc: $mode, $resolved delays resolved from reference pins, $dropped constraints inside the block left out"
