source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/cluster/views.tcl
source flow/common/eco.tcl
source flow/cluster/clock_arrival.tcl

set design_dir $::env(DESIGN_DIR)
read_db $design_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/cluster/rc.tcl
source flow/common/supplies.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $cluster_layers -clock M5-M7
set block [ord::get_db_block]

# extracted parasitics
define_process_corner -ext_model_index 0 X
eco_extract $design_dir/5_3_eco_before.spef before
set before [eco_cells $block]

# top register clocks
# The top's registers were balanced to the tiles at the fast corner behind
# chains of LVT BUFx4, which slow down more than the tiles' SLVT trees at the
# slow corner, so that their latest arrival there reached 617 ps against the
# 595 ps limit. The chain buffers behind each pclk mux turn SLVT, which has
# the LVT cell's footprint, so nothing moves. The fast corner gains less than
# the slow one, and the hold repair below takes up what it loses.
set swap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]

proc latest_arrival {registers corner} {
  sta::worst_slack_cmd max
  set late 0
  foreach pin $registers {
    set arrival [clock_arrival $pin pclk $corner max]
    if {$arrival ne ""} {
      set late [expr {max($late, $arrival * 1e12)}]
    }
  }
  return $late
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

foreach mux [$block getInsts] {
  if {![string match *u_pclk_mux.u_mux [$mux getName]]} {
    continue
  }
  set chain {}
  set net [[$mux findITerm Y] getNet]
  while {[llength [set loads [net_loads $net]]] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {![string match clock_balance_* [$inst getName]]} {
      break
    }
    if {[[$inst getMaster] getName] eq "BUFx4_ASAP7_75t_L"} {
      lappend chain $inst
    }
    set net [[$inst findITerm Y] getNet]
  }

  set registers {}
  set frontier [list [[$mux findITerm Y] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend registers [[sta::find_instance [$inst getName]] find_pin [[$iterm getMTerm] getName]]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }

  set start_slow [latest_arrival $registers slow]
  set start_fast [latest_arrival $registers fast]
  foreach inst $chain {
    $inst swapMaster $swap_master
  }
  puts [format "eco: %s, %d registers, %d chain buffers to SLVT, latest pclk %.1f to %.1f ps slow, %.1f to %.1f ps fast" \
    [$mux getName] [llength $registers] [llength $chain] $start_slow [latest_arrival $registers slow] \
    $start_fast [latest_arrival $registers fast]]
}

# repair
# The scan enable and scan input pins of the slices read up to 374 ps of
# slew after extraction, and hold missed by up to 12.5 ps.
global_route -start_incremental
eco_repair $::env(HOLD_MARGIN)
eco_legalize $block $before
global_route -end_incremental

eco_route $block $design_dir $::env(ROUTE_THREADS) $::env(ROUTE_PASSES)
