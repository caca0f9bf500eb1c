source flow/common/platform.tcl
suppress_message STA 1111
suppress_message STA 1212

set level $::env(LEVEL)
set top brezice_$level
set handoff_dir $::env(HANDOFF_DIR)
set dir $handoff_dir/$top
set modes {func shift capture}
set corners {slow typical fast}
set corner_process(typical) TT

set failures 0
proc pass {item message} {
  puts "PASS $item: $message"
}
proc fail {item message} {
  puts "FAIL $item: $message"
  incr ::failures
}
proc finish {} {
  if {$::failures > 0} {
    puts "check_handoff: $::failures failures in $::top"
    exit 1
  }
  puts "check_handoff: $::top passes"
  exit 0
}
proc stop {item message} {
  fail $item $message
  finish
}

# ports left out by the constraints
# Each entry is a level, a mode, a port pattern and the reason. Ports held by
# case analysis are named here too, so that every port without a delay or a
# clock has a reason.
set left_out {
  tile func {tclk*} "the test clocks are idle, and the clock muxes pass pclk"
  tile func test_mode "held at 0 by case analysis"
  tile func scan_en "held at 0 by case analysis"
  tile shift pclk "the PHY stops pclk under test"
  tile shift test_mode "held at 1 by case analysis"
  tile shift scan_en "held at 1 by case analysis"
  tile capture pclk "the PHY stops pclk under test"
  tile capture test_mode "held at 1 by case analysis"
  cluster func {tclk*} "held at 0 by case analysis, the tiles' clock muxes pass pclk"
  cluster func test_mode "held at 0 by case analysis"
  cluster func scan_en "held at 0 by case analysis"
  cluster func prst_n "asynchronous, bounded by set_max_delay in place of an input delay"
  cluster shift pclk "held at 0 by case analysis, the PHY stops it under test"
  cluster shift hclk "not used under test, and no register is clocked by it"
  cluster shift test_mode "held at 1 by case analysis"
  cluster shift scan_en "held at 1 by case analysis"
  cluster capture pclk "held at 0 by case analysis, the PHY stops it under test"
  cluster capture hclk "not used under test, and no register is clocked by it"
  cluster capture test_mode "held at 1 by case analysis"
}

# clock pins held constant
# Each entry is a level, a mode, a pattern of unclocked pins and the reason.
set idle_clock_pins {
  cluster func {^u_tile\[\d\]/tclk\d$} "held low, since the tiles' views cannot see test_mode"
  cluster shift {^u_tile\[\d\]/pclk$} "held low, since the PHY stops pclk under test"
  cluster capture {^u_tile\[\d\]/pclk$} "held low, since the PHY stops pclk under test"
}

# files against their list
set list_file $dir/files.txt
if {![file readable $list_file]} {
  stop files "no $list_file"
}
set expected [list $top.gds $top.lef $top.v $top.spef]
foreach corner $corners {
  lappend expected ${top}_$corner.lib
}
foreach mode $modes {
  lappend expected ${top}_$mode.sdc
}
set channel [open $list_file]
set lines [split [string trim [read $channel]] \n]
close $channel
set commit ""
if {![regexp "^$top hand-off, commit (\\S+)$" [lindex $lines 0] -> commit]} {
  fail files "first line of files.txt is '[lindex $lines 0]'"
}
if {[lindex $lines 1] ne "bytes sha256 file"} {
  fail files "second line of files.txt is '[lindex $lines 1]'"
}
foreach line [lrange $lines 2 end] {
  if {![regexp {^(\d+) ([0-9a-f]{64}) (\S+)$} $line -> bytes sum name]} {
    fail files "unparsed line of files.txt: '$line'"
    continue
  }
  set listed($name) [list $bytes $sum]
}
set missing 0
foreach name $expected {
  set path $dir/$name
  if {![info exists listed($name)]} {
    fail files "$name is not in files.txt"
  }
  if {![file readable $path]} {
    fail files "no $path"
    incr missing
    continue
  }
  if {[info exists listed($name)]} {
    lassign $listed($name) bytes sum
    if {[file size $path] != $bytes} {
      fail files "$name has [file size $path] bytes, files.txt gives $bytes"
    } elseif {[lindex [exec sha256sum $path] 0] ne $sum} {
      fail files "$name differs from its sha256 in files.txt"
    }
  }
}
foreach name [array names listed] {
  if {$name ni $expected} {
    fail files "files.txt lists $name, which is not a hand-off file"
  }
}
set tile_dir $handoff_dir/brezice_tile
set tile_files {}
if {$level eq "cluster"} {
  lappend tile_files $tile_dir/brezice_tile.lef
  foreach corner $corners {
    lappend tile_files $tile_dir/brezice_tile_$corner.lib
  }
  foreach path $tile_files {
    if {![file readable $path]} {
      fail files "no $path"
      incr missing
    }
  }
}
if {$missing > 0} {
  finish
}
if {$failures == 0} {
  pass files "[llength $expected] files match files.txt, commit $commit"
}

# liberty by corner
# The flow's sequential cells are read, in which the clock gates keep their
# rising edge with SE held at 1.
define_corners {*}$corners
foreach corner $corners {
  set before [lmap lib [get_libs *] {get_name $lib}]
  set files [kit_liberty $corner $vt_names]
  if {$level eq "cluster"} {
    lappend files $tile_dir/brezice_tile_$corner.lib
  }
  foreach file $files {
    if {[string match *_SEQ_* [file tail $file]]} {
      set file build/flow/liberty/[file tail $file]
    }
    if {![file readable $file]} {
      stop "liberty $corner" "no $file"
    }
    if {[catch {read_liberty -corner $corner $file} message]} {
      stop "liberty $corner" "read_liberty $file: $message"
    }
  }
  set corner_libs($corner) {}
  foreach lib [get_libs *] {
    if {[get_name $lib] ni $before} {
      lappend corner_libs($corner) [get_name $lib]
    }
  }
}

# abstract
set supply_layer [dict get {tile M6 cluster M9} $level]
utl::teeStringBegin
set lef_error [catch {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  if {$level eq "cluster"} {
    read_lef $tile_dir/brezice_tile.lef
  }
  read_lef $dir/$top.lef
} message]
set lef_log [utl::teeStringEnd]
if {$lef_error} {
  stop lef "read_lef: $message"
}
foreach line [split $lef_log \n] {
  if {[regexp {^\[(WARNING|ERROR|CRITICAL) } $line] && ![regexp {ORD-2011\] LEF master (TAPCELL|FILLER|DECAP)} $line]} {
    fail lef $line
  }
}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  stop lef "$top.lef has no macro $top"
}
set lef_failures $failures
if {[$master getType] ne "BLOCK"} {
  fail lef "$top is of class [$master getType], not BLOCK"
}
set signal_pins {}
set direction [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    set supply($type) $name
    if {$layers ne $supply_layer} {
      fail lef "supply pin $name is on '$layers', not on $supply_layer alone"
    }
    continue
  }
  lappend signal_pins $name
  dict set direction $name [$mterm getIoType]
  if {$layers eq {}} {
    fail lef "$name has no shape"
  } elseif {[lsearch -regexp $layers {^M[89]$}] >= 0} {
    fail lef "$name has a shape on $layers, and M8 and M9 carry power only"
  }
}
foreach {type name} {POWER VDD GROUND VSS} {
  if {![info exists supply($type)] || $supply($type) ne $name} {
    fail lef "no $type pin $name"
  }
}
set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
if {[llength $obstructed] == 0} {
  fail lef "no obstruction"
}
if {$failures == $lef_failures} {
  pass lef "[llength $signal_pins] signal pins, VDD and VSS on $supply_layer, obstructions on [llength $obstructed] layers"
}

# netlist
utl::teeStringBegin
set link_error [catch {
  read_verilog $dir/$top.v
  link_design $top
} message]
set link_log [utl::teeStringEnd]
if {$link_error} {
  stop netlist "link_design: $message"
}
set netlist_failures $failures
foreach line [split $link_log \n] {
  if {[regexp {^\[(WARNING|ERROR|CRITICAL) } $line] && ![regexp {ORD-2011\] LEF master (TAPCELL|FILLER|DECAP)} $line]} {
    fail netlist $line
  }
}
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
foreach name $ports {
  if {$name ni $signal_pins} {
    fail netlist "port $name is not a pin of $top.lef"
  }
}
foreach name $signal_pins {
  if {$name ni $ports} {
    fail netlist "pin $name of $top.lef is not a port of $top.v"
  }
}
set masters [dict create]
set instances 0
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
  incr instances
}
if {$failures == $netlist_failures} {
  pass netlist "$instances instances of [dict size $masters] masters linked, [llength $ports] ports match the LEF pins"
}

# timing views of every cell
# Taps, fill and decap are the only cells without one.
foreach corner $corners {
  set unlinked {}
  foreach name [dict keys $masters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    set found 0
    foreach lib $corner_libs($corner) {
      if {[llength [get_lib_cells -quiet $lib/$name]] > 0} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend unlinked $name
    }
  }
  if {[llength $unlinked] > 0} {
    fail "liberty $corner" "no timing view of [llength $unlinked] cells, such as [lindex $unlinked 0]"
  } else {
    pass "liberty $corner" "every cell of $top.v has a view in [llength $corner_libs($corner)] libraries"
  }
}

# own timing view by corner
foreach corner $corners {
  set file $dir/${top}_$corner.lib
  set before [lmap lib [get_libs *] {get_name $lib}]
  if {[catch {read_liberty -corner $corner $file} message]} {
    fail "view $corner" "read_liberty: $message"
    continue
  }
  set lib_name ${top}_$corner
  set cell [get_lib_cells -quiet $lib_name/$top]
  if {[llength $cell] == 0} {
    fail "view $corner" "[file tail $file] has no cell $lib_name/$top"
    continue
  }
  set view_pins {}
  set ports [[lindex $cell 0] liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend view_pins [get_name [$members next]]
      }
      $members finish
    } else {
      lappend view_pins [get_name $port]
    }
  }
  $ports finish
  set extra {}
  foreach name $view_pins {
    if {$name ni $signal_pins && $name ni {VDD VSS}} {
      lappend extra $name
    }
  }
  set absent {}
  foreach name $signal_pins {
    if {$name ni $view_pins} {
      lappend absent $name
    }
  }
  if {[llength $absent] > 0} {
    fail "view $corner" "[llength $absent] pins of the LEF missing, such as [lindex $absent 0]"
  }
  if {[llength $extra] > 0} {
    fail "view $corner" "[llength $extra] pins not in the LEF, such as [lindex $extra 0]"
  }
  if {[llength $absent] == 0 && [llength $extra] == 0} {
    pass "view $corner" "$lib_name/$top has the [llength $signal_pins] signal pins of the LEF"
  }
}

# constraints by mode
foreach mode $modes {
  set file $dir/${top}_$mode.sdc
  set channel [open $file]
  set text [read $channel]
  close $channel

  # ports as named
  set sdc_failures $failures
  set clocked {}
  set delayed(set_input_delay) {}
  set delayed(set_output_delay) {}
  set named {}
  foreach line [split [string map [list \\\n { }] $text] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    foreach object {get_pins get_cells get_nets -reference_pin} {
      if {[string first $object $line] >= 0} {
        fail "sdc $mode" "names an object inside the block ($object): [string range $line 0 120]"
      }
    }
    set command [lindex [split $line] 0]
    foreach {- names} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $line] {
      foreach name $names {
        lappend named $name
        if {$command eq "create_clock"} {
          lappend clocked $name
        } elseif {$command in {set_input_delay set_output_delay}} {
          lappend delayed($command) $name
        }
      }
    }
  }
  foreach name [lsort -unique $named] {
    if {$name ni $signal_pins} {
      fail "sdc $mode" "$name is not a port"
    }
  }

  # ports left out
  set exempt [dict create]
  foreach {entry_level entry_mode pattern reason} $left_out {
    if {$entry_level ne $level || $entry_mode ne $mode} {
      continue
    }
    set matched [lsearch -all -inline -glob $signal_pins $pattern]
    if {[llength $matched] == 0} {
      fail "sdc $mode" "the ports left out name '$pattern', which is not a port"
    }
    foreach name $matched {
      dict set exempt $name $reason
    }
  }
  set covered 0
  foreach name $signal_pins {
    set command [expr {[dict get $direction $name] eq "OUTPUT" ? "set_output_delay" : "set_input_delay"}]
    set constrained [expr {$name in $clocked || $name in $delayed($command)}]
    if {[dict exists $exempt $name]} {
      if {$constrained} {
        fail "sdc $mode" "$name is left out ([dict get $exempt $name]) but has a delay or clock"
      }
    } elseif {$constrained} {
      incr covered
    } else {
      fail "sdc $mode" "$name has no delay or clock"
    }
  }
  if {$failures == $sdc_failures} {
    pass "sdc $mode" "$covered ports with a delay or clock, [dict size $exempt] left out with a reason, nothing else named"
  }

  # constraints as read
  # Every warning or error printed while the SDC is read fails the check, and
  # every register clock pin must see a clock, but for the tile clock pins
  # that the mode holds low.
  set sta_failures $failures
  utl::teeStringBegin
  set read_error [catch {read_sdc $file} message]
  set sdc_log [utl::teeStringEnd]
  if {$read_error} {
    fail "sta $mode" "read_sdc stopped: $message"
  }
  foreach line [split $sdc_log \n] {
    if {[regexp {^\[(WARNING|ERROR|CRITICAL) } $line]} {
      fail "sta $mode" $line
    }
  }
  if {[llength [all_clocks]] == 0} {
    fail "sta $mode" "no clock"
  }
  utl::teeStringBegin
  check_setup -verbose -no_clock
  set setup_log [string trim [utl::teeStringEnd]]
  set idle {}
  foreach line [split $setup_log \n] {
    if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
      fail "sta $mode" "unparsed line of check_setup: '$line'"
      continue
    }
    set reason ""
    foreach {entry_level entry_mode pattern entry_reason} $idle_clock_pins {
      if {$entry_level eq $level && $entry_mode eq $mode && [regexp $pattern $pin]} {
        set reason $entry_reason
      }
    }
    if {$reason eq ""} {
      fail "sta $mode" "$pin is a register clock pin without a clock"
    } else {
      dict lappend idle $reason $pin
    }
  }
  if {$failures == $sta_failures} {
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    set held [join [lmap reason [dict keys $idle] {format "%d tile clock pins %s" [llength [dict get $idle $reason]] $reason}] {, }]
    pass "sta $mode" "read without a warning, clocks [join $clocks {, }], every register clocked[expr {$held eq "" ? "" : " but $held"}]"
  }
  sta::clear_sta
}

finish
