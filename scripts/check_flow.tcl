source flow/common/platform.tcl
source flow/common/corners.tcl

set design_dir $::env(DESIGN_DIR)
read_db $design_dir/3_place.odb
source flow/common/rc.tcl
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set failures 0
proc fail {check message} {
  puts "FAIL $check: $message"
  incr ::failures
}

# constraints as read
# A pattern that matches nothing is only a warning to the reader, so every
# warning or error printed while the SDC is read fails the check.
utl::teeStringBegin
set read_error [catch {read_sdc $::env(SDC_FILE)} message]
set sdc_log [utl::teeStringEnd]
if {$read_error} {
  fail sdc "read_sdc stopped: $message"
}
foreach line [split $sdc_log \n] {
  if {[regexp {^\[(WARNING|ERROR|CRITICAL) } $line]} {
    fail sdc $line
  }
}

# unconstrained endpoints
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [utl::teeStringEnd]
set unconstrained 0
foreach line [split $setup_log \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    incr unconstrained
    if {$unconstrained <= 20} {
      fail unconstrained $pin
    }
  }
}
if {$unconstrained > 20} {
  fail unconstrained "[expr {$unconstrained - 20}] more endpoints"
}
if {[regexp {(Warning|Error):} $setup_log] && $unconstrained == 0} {
  fail unconstrained "check_setup: [string trim $setup_log]"
}

# port delays
# Every port but the clocks, test_mode and those held by case analysis needs
# a delay. The timer has no query for a port's delays, so the constraints are
# written out and read back by port.
set block [ord::get_db_block]
set written $design_dir/logs/check_flow_[pid].sdc
write_sdc -no_timestamp $written
set channel [open $written]
set lines [split [read $channel] \n]
close $channel
file delete $written
foreach line $lines {
  if {[regexp {^(set_case_analysis|set_input_delay|set_output_delay) .*\[get_ports \{([^\}]*)\}\]} \
    $line -> command names]} {
    foreach name $names {
      set port_setting($command,$name) 1
    }
  }
}
set undelayed 0
foreach bterm [$block getBTerms] {
  set name [string map {\\[ [ \\] ]} [$bterm getName]]
  if {[[$bterm getNet] getSigType] in {POWER GROUND} || $name in {pclk tclk0 tclk1 tclk2 tclk3 test_mode}
    || [info exists port_setting(set_case_analysis,$name)]} {
    continue
  }
  set command [expr {[$bterm getIoType] eq "OUTPUT" ? "set_output_delay" : "set_input_delay"}]
  if {![info exists port_setting($command,$name)]} {
    incr undelayed
    if {$undelayed <= 20} {
      fail ports "$name has no $command"
    }
  }
}
if {$undelayed > 20} {
  fail ports "[expr {$undelayed - 20}] more ports without a delay"
}

# supply pins
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
      incr loose
      if {$loose <= 20} {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 20} {
  fail supply "[expr {$loose - 20}] more supply pins"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail supply "$net grid: $message"
  }
}

if {$failures > 0} {
  puts "check_flow: $failures failures with [file tail $::env(SDC_FILE)]"
  exit 1
}
puts "check_flow: constraints, endpoints, port delays and supplies clean with [file tail $::env(SDC_FILE)]"
