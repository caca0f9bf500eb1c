source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/eco.tcl
source flow/clock_swap.tcl

set design_dir $::env(DESIGN_DIR)
read_db $design_dir/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source flow/common/supplies.tcl
set_dont_use $dont_use_cells

# sign-off margins
# Sign-off's own extraction read the input path from ll_tx_data[208] 0.9 ps
# short of setup where the swaps below had left +1.3 ps, and found eight pins
# of long crossbar nets up to 54 ps over the 320 ps transition limit, which
# the swaps did not check (run tile_signoff_7). First the driver of each pin
# within 10% of the limit turns SLVT, and then each cell of a path with less
# than 5 ps of setup slack turns SLVT where its hold slack leaves 15 ps, all
# in place. The resizer's own swap to a margin crashed on this database in
# the global router's callback, so these swaps come ahead of it.
foreach corner {slow fast} {
  read_spef -corner $corner $design_dir/5_3_eco_after.spef
}

# database name of a reported name, whose brackets the database escapes
proc db_name {name} {
  regsub -all {\\} $name {} plain
  return [string map {[ \[ ] \]} $plain]
}

proc slew_swap {block limit} {
  set_max_transition [expr {0.9 * $limit}] [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
  set_max_transition $limit [current_design]
  set drivers {}
  set pins 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      continue
    }
    incr pins
    set pin [sta::find_pin [db_name $name]]
    if {$pin eq "NULL"} {
      error "eco: no pin $name"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {$inst ni $drivers} {
        lappend drivers $inst
      }
    }
  }
  puts "eco: $pins pins within 10% of the transition limit"
  eco_vt_swap $block $drivers SL
}

# The paths are read from the timing report, since walking the path objects
# of setup paths crashed here.
proc setup_swap {block margin hold_room} {
  set swapped 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set command [list report_checks -path_delay max -corner slow -slack_max $margin \
      -group_path_count 200 -endpoint_path_count 1 -format full -digits 1]
    with_output_to_variable text $command
    set targets {}
    set data 0
    foreach line [split $text \n] {
      if {[regexp {/CLK \(|input external delay} $line]} {
        set data 1
        continue
      }
      if {[string match Startpoint:* $line] || [string match *data?arrival?time* $line]} {
        set data 0
        continue
      }
      if {!(($data && [regexp {[v^] (\S+)/\S+ \(\S+_ASAP7_75t_[A-Z]+\)$} $line -> name])
          || [regexp {^Endpoint: (\S+)$} $line -> name])} {
        continue
      }
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match *_SL [[$inst getMaster] getName]]
          || $inst in $targets} {
        continue
      }
      set hold ""
      foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && ($hold eq "" || $slack < $hold)} {
          set hold $slack
        }
      }
      if {$hold ne "" && $hold >= $hold_room} {
        lappend targets $inst
      }
    }
    if {[llength $targets] == 0} {
      break
    }
    eco_vt_swap $block $targets SL
    incr swapped [llength $targets]
  }
  puts "eco: $swapped cells on setup paths under $margin ps swapped to SL"
}

set block [ord::get_db_block]

# pclk tree
# The tree was balanced on placement estimates in steps of one BUFx12, about
# 20 ps, and its registers spread over 28 ps on the route's parasitics.
set sinks [dict create]
foreach pin [get_pins [all_registers -clock pclk -clock_pins]] {
  dict set sinks [get_full_name $pin] {0 0}
}
clock_swap_balance $sinks pclk 40 3 4

slew_swap $block 320
setup_swap $block 5 15
report_check_types -max_slew -violators -digits 1

# The route from the guides left scan_en 1.2 ps short of the last clock gate
# in capture mode. A pass that also resized the drivers of the slew misses
# and routed their nets again among the kept wires stood at 541,873
# violations after 30% of its first iteration, so slew is left to a full
# route.
eco_swap_stage [ord::get_db_block] $design_dir

