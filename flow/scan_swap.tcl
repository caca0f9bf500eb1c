# The hook runs in its own scope, so the floorplan's variables are left as they were.
apply {{} {
  set block [ord::get_db_block]

  set scan_enable [$block findBTerm scan_en]
  if {$scan_enable == "NULL" || [$scan_enable getNet] == "NULL"} {
    error "scan swap: no scan_en port to drive the scan enables"
  }
  set scan_enable_net [$scan_enable getNet]

  # plain flops to scan flops
  # swapMaster refuses SDFH for DFFHQN because the pin counts differ, so each flop
  # is rebuilt under its own name with SI tied to its own D. The flop then acts
  # as before until the chains are stitched.
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFFHQx|DFFL|DFFASR|DHL|DLL|SDFL)} $master_name]} {
      error "scan swap: [$inst getName] is a $master_name, which has no rising-edge scan twin"
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
      continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master == "NULL"} {
      error "scan swap: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }

    set name [$inst getName]
    set dont_touch [$inst isDoNotTouch]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets D] == "NULL" || [dict get $nets CLK] == "NULL"} {
      error "scan swap: $name has no net on D or CLK"
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net != "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SI] connect [dict get $nets D]
    [$scan findITerm SE] connect $scan_enable_net
    $scan setDoNotTouch $dont_touch
    incr swapped
  }

  if {$swapped == 0} {
    error "scan swap: no DFFHQN flop found"
  }
  puts "scan swap: $swapped flops now SDFH, SE on [$scan_enable_net getName]"
}}
