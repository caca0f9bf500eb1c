source flow/common/platform.tcl
set_thread_count 4

# inputs
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb_file [setting ODB ""]
set sdc_file [setting SDC_FILE constraints/brezice_tile_func.sdc]
set spef_file [setting SPEF_FILE ""]
set sections [setting FIGURES {utilization slvt hold_buffers clock}]

foreach {label file} [list database $odb_file constraints $sdc_file] {
  if {$file eq "" || ![file readable $file]} {
    puts "measure_tile: no $label file '$file'"
    exit 1
  }
}
foreach section $sections {
  if {$section ni {utilization slvt hold_buffers clock}} {
    puts "measure_tile: unknown section $section"
    exit 1
  }
}

read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "measure_tile: $odb_file holds no design"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# limits of the specification
array set limit {
  utilization_pct 57
  slvt_cell_pct 32
  hold_buffer_area_pct 8
  pclk_insertion_ps 350
  pclk_skew_ps 80
}

set not_measured 0
set over_limit 0
proc figure {name value} {
  global limit over_limit
  puts "FIGURE $name $value"
  if {[info exists limit($name)] && $value > $limit($name)} {
    puts "measure_tile: $name $value is over the limit of $limit($name)"
    incr over_limit
  }
}
proc missing {name reason} {
  global not_measured
  puts "FIGURE $name not measured"
  puts "measure_tile: $name not measured, $reason"
  incr not_measured
}

# cell census
# Fill and decap (CORE SPACER) count nowhere. Taps count in the utilization
# only, and the shares are of the remaining cells.
set tap_area 0.0
set cell_area 0.0
set cells 0
set slvt_cells 0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

if {"utilization" in $sections} {
  if {$core_area <= 0 || $cells == 0} {
    missing utilization_pct "the database has no core or no cells"
  } else {
    puts [format "measure_tile: %.1f um2 of cells and %.1f um2 of taps in a %.1f um2 core" \
      $cell_area $tap_area $core_area]
    figure utilization_pct [format %.2f [expr {100 * ($cell_area + $tap_area) / $core_area}]]
  }
}

if {"slvt" in $sections} {
  if {$cells == 0} {
    missing slvt_cell_pct "the database has no cells"
  } else {
    puts "measure_tile: $slvt_cells SLVT cells of $cells"
    figure slvt_cell_pct [format %.2f [expr {100.0 * $slvt_cells / $cells}]]
  }
}

if {"hold_buffers" in $sections} {
  if {$cells == 0} {
    missing hold_buffer_area_pct "the database has no cells"
  } else {
    puts [format "measure_tile: %d hold buffers, %.2f um2" $hold_cells $hold_area]
    figure hold_buffer_area_pct [format %.2f [expr {100 * $hold_area / $cell_area}]]
  }
}

# clock tree
# Before the tree is built every register clock pin hangs on a clock mux or a
# clock gate, whose propagated delay is no insertion delay. The section then
# counts as not measured.
if {"clock" in $sections} {
  set sinks 0
  set buffered 0
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    incr sinks
    foreach driver [[$clock_pin getNet] getITerms] {
      if {[$driver isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        incr buffered
        break
      }
    }
  }
  puts "measure_tile: $buffered of $sinks register clock pins are driven by a tree buffer"

  if {$sinks == 0} {
    missing pclk_insertion_ps "the database has no register clock pins"
    missing pclk_skew_ps "the database has no register clock pins"
  } elseif {$buffered == 0} {
    missing pclk_insertion_ps "no clock tree in $odb_file"
    missing pclk_skew_ps "no clock tree in $odb_file"
  } else {
    source $platform_dir/liberty_suppressions.tcl
    foreach file [kit_liberty slow $vt_names] {
      read_liberty $file
    }
    read_sdc $sdc_file
    source flow/common/rc.tcl
    if {$spef_file ne ""} {
      read_spef $spef_file
      puts "measure_tile: parasitics from $spef_file"
    } else {
      estimate_parasitics -placement
      puts "measure_tile: parasitics estimated from placement"
    }
    set_propagated_clock [all_clocks]
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -late -net_delay 1.05

    # report_clock_latency gives the earliest early and the latest late arrival
    # over the register clock pins, with the derates. The rising edge clocks
    # every flop and closes every lockup latch.
    with_output_to_variable text {report_clock_latency -clocks pclk -digits 2}
    puts $text
    set rise [lindex [regexp -inline {rise -> rise.*?(?=fall -> fall|$)} $text] 0]
    if {[regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $rise -> earliest latest]} {
      figure pclk_insertion_ps [format %.1f $latest]
      figure pclk_skew_ps [format %.1f [expr {$latest - $earliest}]]
    } else {
      missing pclk_insertion_ps "report_clock_latency gave no rising-edge latency for pclk"
      missing pclk_skew_ps "report_clock_latency gave no rising-edge latency for pclk"
    }
  }
}

if {$not_measured > 0} {
  exit 2
}
if {$over_limit > 0} {
  exit 1
}
exit 0
