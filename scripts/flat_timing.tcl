source flow/common/platform.tcl
suppress_msg 1111 1212

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0
proc fail {message} {
  puts "flat_timing: FAIL $message"
  incr ::failures
}
proc stop {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

set corner [setting CORNER slow]
if {$corner ni {slow fast}} {
  stop "CORNER must be slow or fast, not '$corner'"
}
set modes [setting MODES {func shift capture}]
set report_dir [setting REPORT_DIR build/measure/flat_timing]
file mkdir $report_dir

set cluster_netlist [setting CLUSTER_NETLIST build/brezice_cluster/6_final.v]
set tile_netlist [setting TILE_NETLIST build/brezice_tile/6_final.v]
set cluster_spef [setting CLUSTER_SPEF build/brezice_cluster/6_final.spef]
set tile_spef [setting TILE_SPEF build/brezice_tile/6_final.spef]
set files [list $cluster_netlist $tile_netlist $cluster_spef $tile_spef]
foreach mode $modes {
  set sdc($mode) [setting SDC_[string toupper $mode] constraints/brezice_cluster_$mode.sdc]
  lappend files $sdc($mode)
}
foreach file $files {
  if {![file readable $file]} {
    stop "no file '$file'"
  }
}

# liberty of one corner
# The sequential cells come from the copies in build/flow/liberty, as in the
# flow, so that clock gates with SE held at 1 still pass the rising edge.
foreach file [kit_liberty $corner $vt_names] {
  if {[string match *_SEQ_* [file tail $file]]} {
    set file build/flow/liberty/[file tail $file]
  }
  if {![file readable $file]} {
    stop "no liberty file '$file'"
  }
  read_liberty $file
}

# flat netlist
read_verilog $tile_netlist
read_verilog $cluster_netlist
link_design brezice_cluster

# Taps, fill and decap are the only cells without a timing view. Anything else
# unlinked, a tile left as a black box included, stops the run.
set tiles {}
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    if {[get_property $cell ref_name] eq "brezice_tile"} {
      lappend tiles [get_full_name $cell]
    }
  } elseif {[get_property $cell liberty_cell] eq ""
      && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked] > 0} {
  stop "[llength $unlinked] cells without a timing view, such as [lindex $unlinked 0]"
}
set tiles [lsort -dictionary $tiles]
if {$tiles ne [lmap index {0 1 2 3 4 5 6 7} {format {u_tile[%d]} $index}]} {
  stop "the tiles linked are '$tiles', not u_tile\[0\] to u_tile\[7\]"
}

# parasitics
# The cluster's SPEF stops at the tile pins, and each tile's own SPEF is read
# under its instance. Every driver with a load must then be annotated.
read_spef $cluster_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    lappend missing [list $section $name]
  } elseif {[regexp {^  (\S+)$} $line] && $section eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    stop "unparsed line of report_parasitic_annotation: '$line'"
  }
}
if {$section ne "partial"} {
  stop "report_parasitic_annotation gave no counts"
}

# An unannotated driver that feeds nothing, such as an unread input port, has
# no net in the SPEF and is left out.
set count 0
foreach entry $missing {
  lassign $entry section name
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    stop "report_parasitic_annotation names '$name', which is neither a pin nor a port"
  }
  if {$section eq "unannotated" && [llength [get_fanout -from $pin -pin_levels 1 -trace_arcs all -flat]] <= 1} {
    continue
  }
  if {$count < 10} {
    puts "flat_timing: $section parasitics on $name"
  }
  incr count
}
puts "FIGURE flat_unannotated_drivers $count"
if {$count > 0} {
  stop "$count drivers with loads lack parasitics from $cluster_spef or $tile_spef"
}

# modes
# The SDCs need the built tree for their port budgets. Each mode gets the
# constraints alone, so the parasitics are read again after the constraints of
# the mode before are cleared. sdc.tcl keeps the ports whose input delays had a
# reference pin to refuse a second one, and its list is cleared with them.
if {$corner eq "slow"} {
  set check setup
  set side max
} else {
  set check hold
  set side min
}
set ::clock_tree_built 1
set first_mode 1
foreach mode $modes {
  set start [clock seconds]
  if {!$first_mode} {
    sta::clear_sta
    set ::clock_arrival::referenced {}
    read_spef $cluster_spef
    foreach tile $tiles {
      read_spef -path $tile $tile_spef
    }
  }
  set first_mode 0
  read_sdc $sdc($mode)
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      set_propagated_clock $clock
    }
  }

  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {![string is double -strict $wns] || ![string is double -strict $tns] || abs($wns) > 1e20} {
    fail "$mode has no constrained path at the $corner corner"
    continue
  }
  set wns_ps [format %.1f $wns]
  set tns_ps [format %.1f $tns]
  puts "FIGURE flat_${check}_wns_${mode}_ps $wns_ps"
  puts "FIGURE flat_${check}_tns_${mode}_ps $tns_ps"
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $report_dir/${mode}_$corner.txt
  report_checks -path_delay $side -group_path_count 20 -format end -digits 1
  if {$wns_ps < 0} {
    fail "$check slack in $mode at the $corner corner is $wns_ps ps, TNS $tns_ps ps"
  }

  # hops between phase groups
  # The worst path from one test clock to another is given apart, because the
  # stagger of the four phases puts these paths closest to a hold miss.
  if {$mode ne "func"} {
    set hop_slack ""
    foreach launch {tclk0 tclk1 tclk2 tclk3} {
      foreach capture {tclk0 tclk1 tclk2 tclk3} {
        if {$launch eq $capture} {
          continue
        }
        foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
            -path_delay $side -group_path_count 1] {
          set slack [get_property $path slack]
          if {$hop_slack eq "" || $slack < $hop_slack} {
            set hop_slack $slack
            set hop_clocks "$launch to $capture"
          }
        }
      }
    }
    if {$hop_slack eq ""} {
      puts "flat_timing: no path between phase groups in $mode at the $corner corner"
    } else {
      puts "FIGURE flat_${check}_hop_wns_${mode}_ps [format %.1f $hop_slack]"
      puts "flat_timing: worst hop in $mode at the $corner corner from $hop_clocks"
    }
  }

  # pclk insertion and skew
  # Arrivals at the register clock pins carry the mode's derates, late for the
  # latest and early for the earliest. Skew between two registers leaves out
  # the derates on the clock path that they share, as common path pessimism
  # removal does, and as the skew budgets count them: the credit is the late
  # less the early arrival at the last pin that both paths pass. Registers are
  # grouped where their path leaves the cluster's trunk, at a tile's pclk pin
  # or at one of the top's pclk muxes, and each group gets the credit of its
  # trunk path alone. A tile's own figures count from its pclk pin, as in the
  # tile's own measurement. The pin is hierarchical and has no arrival of its
  # own, so it is read at the first cell that it feeds inside the tile.
  if {$mode eq "func" && $corner eq "slow"} {
    array set limit {
      flat_pclk_insertion_ps 595
      flat_pclk_skew_ps 100
      tile_pclk_insertion_ps 350
      tile_pclk_skew_ps 80
    }
    set latest {}
    set earliest {}
    set unreached {}
    set top_registers {}
    foreach pin [get_pins [all_registers -clock pclk -clock_pins]] {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        lappend unreached [get_full_name $pin]
        continue
      }
      set tile [lindex [split [get_full_name $pin] /] 0]
      if {$tile ni $tiles} {
        set tile cluster
        dict set top_registers [get_full_name $pin] [list $late $early]
      }
      foreach key [list all $tile] {
        if {![dict exists $latest $key] || $late > [dict get $latest $key]} {
          dict set latest $key $late
        }
        if {![dict exists $earliest $key] || $early < [dict get $earliest $key]} {
          dict set earliest $key $early
        }
      }
    }
    if {[llength $unreached] > 0} {
      fail "no pclk arrival at [llength $unreached] register clock pins, such as [lindex $unreached 0]"
    }

    # rising pclk at a clock network pin, on the clock's own paths alone
    proc pclk_arrival {pin side} {
      set arrival ""
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ pclk \^} [$path tag]] && ($arrival eq ""
            || ($side eq "max" && [$path arrival] > $arrival) || ($side eq "min" && [$path arrival] < $arrival))} {
          set arrival [$path arrival]
        }
      }
      $paths finish
      if {$arrival eq ""} {
        return ""
      }
      return [expr {$arrival * 1e12}]
    }

    # trunk paths
    # From a pin of the top back to the pclk port, through each driver and the
    # input of its cell that carries pclk. The list runs from the port.
    proc trunk_path {pin} {
      set path {}
      while {1} {
        set driver ""
        foreach net [get_nets -quiet -of_objects $pin] {
          foreach other [get_pins -quiet -of_objects $net] {
            if {![get_property $other is_hierarchical] && [get_property $other direction] eq "output"} {
              set driver $other
            }
          }
        }
        if {$driver eq ""} {
          return [lreverse $path]
        }
        set input ""
        foreach candidate [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
          if {[pclk_arrival $candidate max] ne ""} {
            set input $candidate
          }
        }
        if {$input eq ""} {
          fail "the pclk trunk ends at [get_full_name $driver] without a clocked input"
          return {}
        }
        lappend path [get_full_name $driver] [get_full_name $input]
        set pin $input
      }
    }

    # groups
    # The top's registers are found from each of its pclk muxes forward through
    # buffers and clock gates.
    set groups {}
    foreach tile $tiles {
      dict set groups $tile [list [trunk_path [get_pins $tile/pclk]] [dict get $latest $tile] [dict get $earliest $tile]]
    }
    foreach mux [get_cells -quiet *u_pclk_mux*] {
      if {[get_property $mux is_hierarchical] || ![string match AO22* [get_property $mux ref_name]]} {
        continue
      }
      set output [get_pins -of_objects $mux -filter "direction == output"]
      set frontier [list $output]
      set seen {}
      set late ""
      set early ""
      while {[llength $frontier] > 0} {
        set next {}
        foreach pin $frontier {
          foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set name [get_full_name $load]
            if {[dict exists $seen $name]} {
              continue
            }
            dict set seen $name 1
            if {[dict exists $top_registers $name]} {
              lassign [dict get $top_registers $name] register_late register_early
              if {$late eq "" || $register_late > $late} {
                set late $register_late
              }
              if {$early eq "" || $register_early < $early} {
                set early $register_early
              }
              dict unset top_registers $name
            } else {
              foreach output_pin [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
                lappend next $output_pin
              }
            }
          }
        }
        set frontier $next
      }
      if {$late ne ""} {
        set path [trunk_path $output]
        dict set groups [get_full_name $mux] [list $path $late $early]
      }
    }
    if {[dict size $top_registers] > 0} {
      fail "[dict size $top_registers] top registers on pclk lie behind no pclk mux, such as [lindex [dict keys $top_registers] 0]"
    }

    # skew over every pair of groups, a group with itself included
    set skew ""
    set skew_pair ""
    dict for {first first_data} $groups {
      lassign $first_data first_path first_late
      dict for {second second_data} $groups {
        lassign $second_data second_path - second_early
        set common ""
        foreach one $first_path other $second_path {
          if {$one ne $other || $one eq ""} {
            break
          }
          set common $one
        }
        set credit 0.0
        if {$common ne ""} {
          set late [pclk_arrival [get_pins $common] max]
          set early [pclk_arrival [get_pins $common] min]
          if {$late eq "" || $early eq ""} {
            fail "no pclk arrival at the trunk pin $common"
          } else {
            set credit [expr {$late - $early}]
          }
        }
        set value [expr {$first_late - $second_early - $credit}]
        if {$skew eq "" || $value > $skew} {
          set skew $value
          set skew_pair [format "%s late %.1f, %s early %.1f, shared to %s with %.1f ps of credit" \
            $first $first_late $second $second_early [expr {$common eq "" ? "the port" : $common}] $credit]
        }
      }
    }
    puts "flat_timing: pclk skew between $skew_pair"

    set figures {}
    if {[dict exists $latest all] && $skew ne ""} {
      lappend figures flat_pclk_insertion_ps [dict get $latest all] flat_pclk_insertion_ps
      lappend figures flat_pclk_skew_ps $skew flat_pclk_skew_ps
    } else {
      fail "pclk reaches no register"
    }
    foreach tile $tiles {
      regexp {\[(\d+)\]} $tile -> index
      set entry_late ""
      foreach pin [get_pins -quiet -of_objects [get_nets $tile/pclk]] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
          continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {[string is double -strict $late] && [string is double -strict $early]
            && ($entry_late eq "" || $late < $entry_late)} {
          set entry_late $late
          set entry_early $early
        }
      }
      if {![dict exists $latest $tile] || $entry_late eq ""} {
        fail "no pclk arrival in $tile"
        continue
      }
      set insertion [expr {[dict get $latest $tile] - $entry_late}]
      lappend figures tile${index}_pclk_insertion_ps $insertion tile_pclk_insertion_ps
      lappend figures tile${index}_pclk_skew_ps [expr {$insertion - ([dict get $earliest $tile] - $entry_early)}] \
        tile_pclk_skew_ps
    }
    foreach {name value kind} $figures {
      set value [format %.1f $value]
      puts "FIGURE $name $value"
      if {$value > $limit($kind)} {
        fail "$name $value ps is over the limit of $limit($kind) ps"
      }
    }
  }
  puts "flat_timing: $mode timed at the $corner corner in [expr {[clock seconds] - $start}] s"
}

if {$failures > 0} {
  exit 1
}
puts "flat_timing: pass at the $corner corner in [join $modes {, }]"
exit 0
