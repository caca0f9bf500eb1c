namespace eval scan_stitch {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable group_of_net [dict create]

  proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm getIoType] eq $direction} {
        lappend found $iterm
      }
    }
    return $found
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        return $iterm
      }
    }
    return ""
  }

  proc is_buffer {inst} {
    regexp {^(BUF|HB\d)} [[$inst getMaster] getName]
  }

  # Walk back from a clock net through buffers, inverters, clock gates and the
  # clock mux to the tclk port behind it. The mux's select and functional
  # clock lead to ports of other names, so only the test clock is found.
  proc test_groups {net depth} {
    variable group_of_net
    set key [$net getId]
    if {[dict exists $group_of_net $key]} {
      return [dict get $group_of_net $key]
    }
    set found {}
    foreach bterm [$net getBTerms] {
      if {[regexp {^tclk(\d)$} [$bterm getName] -> group]} {
        lappend found $group
      }
    }
    set driver [driver_of $net]
    if {$driver ne "" && $depth < 16} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        error "scan stitch: clock net [$net getName] comes from the register [$inst getName]"
      }
      foreach input [signal_iterms $inst INPUT] {
        if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} {
          continue
        }
        if {[$input getNet] != "NULL"} {
          lappend found {*}[test_groups [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
    set found [lsort -unique $found]
    dict set group_of_net $key $found
    return $found
  }

  # the clock mux output above a flop, through buffers and clock gates
  proc group_root {net} {
    while {[set driver [driver_of $net]] ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match INV* $master]} {
        error "scan stitch: inverted clock at [$inst getName]"
      }
      if {[string match ICG* $master]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[is_buffer $inst]} {
        set net [[lindex [signal_iterms $inst INPUT] 0] getNet]
      } else {
        return $net
      }
    }
    return $net
  }

  # the flop that alone reads this flop's output, through buffers and inverters
  proc only_reader {flop} {
    set net [[$flop findITerm QN] getNet]
    while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
      set readers [lsort -unique [lmap iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        $iterm getInst
      }]]
      if {[llength $readers] != 1} {
        return ""
      }
      set reader [lindex $readers 0]
      if {[string match SDFH* [[$reader getMaster] getName]]} {
        if {$reader == $flop || [[$reader findITerm D] getNet] != $net} {
          return ""
        }
        return $reader
      }
      if {![is_buffer $reader] && ![string match INV* [[$reader getMaster] getName]]} {
        return ""
      }
      set net [[lindex [signal_iterms $reader OUTPUT] 0] getNet]
    }
    return ""
  }

  proc centre {inst} {
    variable dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }

  # remove a tie or buffer whose output no longer reaches anything
  proc remove_if_idle {inst} {
    foreach output [signal_iterms $inst OUTPUT] {
      set net [$output getNet]
      if {$net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return
      }
    }
    set inputs [lmap iterm [signal_iterms $inst INPUT] {$iterm getNet}]
    foreach output [signal_iterms $inst OUTPUT] {
      set net [$output getNet]
      $output disconnect
      if {$net != "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
      if {$net != "NULL" && [llength [$net getBTerms]] == 0 && [set driver [driver_of $net]] ne "" &&
          [llength [$net getITerms]] == 1} {
        remove_if_idle [$driver getInst]
      }
    }
  }

  # the functional clock port that a clock mux passes outside test mode
  proc functional_clock {root} {
    set driver [driver_of $root]
    if {$driver eq ""} {
      return ""
    }
    foreach input [signal_iterms [$driver getInst] INPUT] {
      set net [$input getNet]
      while {$net != "NULL" && [llength [$net getBTerms]] == 0 && [set source [driver_of $net]] ne "" &&
             [is_buffer [$source getInst]]} {
        set net [[lindex [signal_iterms [$source getInst] INPUT] 0] getNet]
      }
      if {$net == "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {![regexp {^(tclk\d|test_mode)$} [$bterm getName]]} {
          return [$bterm getName]
        }
      }
    }
    return ""
  }

  # port nets, past any port buffer
  proc inner_input {net} {
    while {[llength [$net getITerms]] == 1 && [is_buffer [[lindex [$net getITerms] 0] getInst]]} {
      set net [[lindex [signal_iterms [[lindex [$net getITerms] 0] getInst] OUTPUT] 0] getNet]
    }
    return $net
  }

  # the pin that leads to an output port, and its net, above any port buffer
  proc inner_output {bterm} {
    set pin $bterm
    set net [$bterm getNet]
    while {[set driver [driver_of $net]] ne "" && [is_buffer [$driver getInst]] &&
           [llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
      set pin [lindex [signal_iterms [$driver getInst] INPUT] 0]
      set net [$pin getNet]
    }
    list $pin $net
  }
}

# The hook runs in its own scope, so the flow's variables are left as they were.
apply {{} {
  set block $scan_stitch::block
  set chain_count 16
  set chains_per_group [expr {$chain_count / 4}]

  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      error "scan stitch: the chains are stitched already"
    }
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
      error "scan stitch: [$inst getName] is not a scan flop yet"
    }
  }

  # phase groups
  # A flop's group is the test clock that its clock mux passes in test mode.
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set groups [scan_stitch::test_groups $clock_net 0]
    if {[llength $groups] != 1} {
      error "scan stitch: [$inst getName] reaches test clocks {$groups}, not exactly one"
    }
    set group_of($inst) [lindex $groups 0]
    lappend flops $inst
  }

  # runs kept in order
  # A flop whose output only one flop of its group reads, as a synchronizer
  # stage does, is followed by that flop in the chain. Its output then feeds its
  # reader alone, and no chain can end on it.
  foreach flop $flops {
    set reader [scan_stitch::only_reader $flop]
    if {$reader ne "" && $group_of($reader) == $group_of($flop) && ![info exists previous($reader)]} {
      set next($flop) $reader
      set previous($reader) $flop
    }
  }
  foreach group {0 1 2 3} {
    set runs($group) {}
  }
  foreach flop $flops {
    if {[info exists previous($flop)] || [info exists taken($flop)]} {
      continue
    }
    set run [list $flop]
    set taken($flop) 1
    while {[info exists next([lindex $run end])] && ![info exists taken($next([lindex $run end]))]} {
      lappend run $next([lindex $run end])
      set taken([lindex $run end]) 1
    }
    lappend runs($group_of($flop)) $run
  }
  foreach flop $flops {
    if {![info exists taken($flop)]} {
      set run [list $flop]
      set taken($flop) 1
      while {![info exists taken($next([lindex $run end]))]} {
        lappend run $next([lindex $run end])
        set taken([lindex $run end]) 1
      }
      lappend runs($group_of($flop)) $run
    }
  }

  # chains by location
  # Each group is cut into horizontal bands of equal flop count, one chain a
  # band. A chain snakes through columns of its band from west to east, so its
  # head lies toward the scan inputs and its tail toward the scan outputs.
  foreach group {0 1 2 3} {
    set placed {}
    set total 0
    foreach run $runs($group) {
      lassign [scan_stitch::centre [lindex $run 0]] x y
      lappend placed [list $x $y $run]
      incr total [llength $run]
    }
    if {$total < $chains_per_group} {
      error "scan stitch: group $group has $total flops"
    }
    set placed [lsort -real -decreasing -index 1 $placed]

    set band 0
    set filled 0
    foreach item $placed {
      set size [llength [lindex $item 2]]
      if {$band < $chains_per_group - 1 && $filled + $size / 2.0 > ($band + 1) * double($total) / $chains_per_group} {
        incr band
      }
      lappend in_band([expr {$group * $chains_per_group + $band}]) $item
      incr filled $size
    }

    # Runs leave the cuts uneven, so single flops are moved across each cut
    # until every band holds its share.
    for {set band 0} {$band < $chains_per_group - 1} {incr band} {
      set chain [expr {$group * $chains_per_group + $band}]
      set share [expr {$total / $chains_per_group + ($band < $total % $chains_per_group)}]
      while {[set excess [expr {[llength [concat {*}[lmap item $in_band($chain) {lindex $item 2}]]] - $share}]] != 0} {
        set from [expr {$excess > 0 ? $chain : $chain + 1}]
        set to [expr {$excess > 0 ? $chain + 1 : $chain}]
        set indices [lsearch -all -regexp [lmap item $in_band($from) {llength [lindex $item 2]}] {^1$}]
        if {![llength $indices]} {
          break
        }
        set index [expr {$excess > 0 ? [lindex $indices end] : [lindex $indices 0]}]
        set item [lindex $in_band($from) $index]
        set in_band($from) [lreplace $in_band($from) $index $index]
        set in_band($to) [expr {$excess > 0 ? [linsert $in_band($to) 0 $item] : [concat $in_band($to) [list $item]]}]
      }
    }

    for {set band 0} {$band < $chains_per_group} {incr band} {
      set chain [expr {$group * $chains_per_group + $band}]
      set xs [lmap item $in_band($chain) {lindex $item 0}]
      set ys [lmap item $in_band($chain) {lindex $item 1}]
      set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
      set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
      # A column as wide as the root of three times the area per flop gives the
      # shortest mean hop of a snake through evenly spread flops.
      set column [expr {sqrt(3.0 * $width * $height / [llength $in_band($chain)])}]
      set west [tcl::mathfunc::min {*}$xs]

      set keyed {}
      foreach item $in_band($chain) {
        lassign $item x y run
        set index [expr {int(($x - $west) / $column)}]
        lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $run]
      }
      set order($chain) {}
      foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order($chain) {*}[lindex $item 2]
      }
    }
  }

  # balance
  set lengths [lmap chain [lsort -integer [array names order]] {llength $order($chain)}]
  set mean [expr {[tcl::mathop::+ {*}$lengths] / double($chain_count)}]
  set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean}]
  puts [format "scan stitch: groups of %s flops, chains of %s flops, spread %.2f%%" \
    [join [lmap group {0 1 2 3} {llength [concat {*}$runs($group)]}] /] [join $lengths /] $spread]
  if {$spread > 1.0} {
    puts "scan stitch: chain lengths differ by more than 1%, the phase groups are out of balance"
  }

  # stitching
  # SDFH drives only QN, so each hop inverts the shifted bit. The latch at the
  # tail is open while its clock is low and holds the last bit through the high
  # phase, which gives the next segment half a period of hold margin.
  set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  set record_file [file join $::env(DESIGN_DIR) scan_chains.tsv]
  set record [open $record_file w]
  puts $record "chain\tclock\tposition\tinstance\tinverted"

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set group [expr {$chain / $chains_per_group}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in == "NULL" || $scan_out == "NULL"} {
      error "scan stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }

    # At the cluster the port feeds the first tile's chain, which then follows
    # this segment. At the tile it feeds nothing yet.
    set source [scan_stitch::inner_input [$scan_in getNet]]
    set onward {}
    foreach iterm [$source getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend onward $iterm
      }
    }

    # The segment ends on a flop of the clock that the next chain runs on in
    # functional mode. Its latch then joins no two functional clocks, since
    # scan_en = 0 holds only the scan inputs of the flops.
    if {[llength $onward]} {
      set wanted {}
      foreach iterm [[[lindex $onward 0] getInst] getITerms] {
        if {[$iterm getNet] != "NULL"} {
          lappend wanted {*}[lmap bterm [[$iterm getNet] getBTerms] {$bterm getName}]
        }
      }
      for {set index [expr {[llength $order($chain)] - 1}]} {$index >= 0} {incr index -1} {
        set flop [lindex $order($chain) $index]
        set root [scan_stitch::group_root [[$flop findITerm CLK] getNet]]
        if {[scan_stitch::functional_clock $root] in $wanted && ![info exists next($flop)] && ![info exists previous($flop)]} {
          set order($chain) [concat [lreplace $order($chain) $index $index] [list $flop]]
          break
        }
      }
    }

    set position 0
    foreach flop $order($chain) {
      set scan_pin [$flop findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $source
      incr position
      puts $record "$chain\ttclk$group\t$position\t[string map {\\ {}} [$flop getName]]\t[expr {$position % 2}]"
      set source [[$flop findITerm QN] getNet]
      if {$source == "NULL"} {
        set source [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $source
      }
    }

    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
    lassign [scan_stitch::centre [lindex $order($chain) end]] x y
    $lockup setLocation [expr {round($x * $scan_stitch::dbu)}] [expr {round($y * $scan_stitch::dbu)}]
    $lockup setPlacementStatus PLACED
    [$lockup findITerm CLK] connect [scan_stitch::group_root [[[lindex $order($chain) end] findITerm CLK] getNet]]
    [$lockup findITerm D] connect $source

    if {[llength $onward]} {
      set target [odb::dbNet_create $block scan_lockup_${chain}_q]
      foreach iterm $onward {
        $iterm disconnect
        $iterm connect $target
      }
    } else {
      # The port was tied low. A tie of its own is removed, a shared one keeps its other loads.
      lassign [scan_stitch::inner_output $scan_out] pin target
      set driver [scan_stitch::driver_of $target]
      if {[llength [$target getITerms]] + [llength [$target getBTerms]] - ($driver ne "") == 1} {
        if {$driver ne ""} {
          set tie [$driver getInst]
          $driver disconnect
          scan_stitch::remove_if_idle $tie
        }
      } else {
        $pin disconnect
        if {$driver ne "" && [llength [$target getITerms]] + [llength [$target getBTerms]] == 1} {
          scan_stitch::remove_if_idle [$driver getInst]
        }
        set target [odb::dbNet_create $block scan_lockup_${chain}_q]
        $pin connect $target
      }
    }
    [$lockup findITerm Q] connect $target
    incr position
    puts $record "$chain\ttclk$group\t$position\tscan_lockup_$chain\t[expr {($position - 1) % 2}]"
  }
  close $record
  puts "scan stitch: $chain_count chains, order and inversion in $record_file"
}}
