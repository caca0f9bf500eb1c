proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc centre_x {iterm} {
  set box [$iterm getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# The wrapper cells are do-not-touch, and odb refuses to move their pins, so
# each is released while a pin moves.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# trunks
# A trunk is an H-tree: from its root the wire halves at every node down to
# its sinks, so each sink sits at the same depth behind the same length of
# wire. Every branch has its own buffer at its node, and repeaters cut each
# run to at most 160 um, about a tile pitch. Clock trunks are do-not-touch.
#
# The buffers' own delay sets a trunk's insertion delay, so they are SLVT
# BUFx12f, and the runs are long. With LVT BUFx12 every 80 um the pclk trunk
# took 450 ps, and with these 267 ps.
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set trunk_width [um [$trunk_master getWidth]]
set site_width 0.054
set span 160.0
set trunk_count 0

proc trunk_buffer {input x y {prefix clock_trunk}} {
  global block dbu trunk_master trunk_width site_width trunk_count
  set inst [odb::dbInst_create $block $trunk_master ${prefix}_$trunk_count]
  set net [odb::dbNet_create $block ${prefix}_net_$trunk_count]
  incr trunk_count
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set left [expr {round(($x - $trunk_width / 2) / $site_width) * $site_width}]
  $inst setLocation [expr {round($left * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  if {[string match clock_* $prefix]} {
    $net setSigType CLOCK
    $inst setDoNotTouch 1
  }
  return $net
}

# a run from a node at x to x1, with its buffer at the node and repeaters
proc trunk_run {input x x1 y {prefix clock_trunk}} {
  global span
  set count [expr {max(1, int(ceil(abs($x1 - $x) / $span)))}]
  set net $input
  for {set step 0} {$step < $count} {incr step} {
    set net [trunk_buffer $net [expr {$x + ($x1 - $x) * $step / double($count)}] $y $prefix]
  }
  return $net
}

# Sinks are {x pins} pairs in order of x. Each leaf gets a buffer straight
# above its pins. Fed from the last node, half a tile pitch away, the tiles'
# pclk pins saw 31 to 77 ps of slew at the fast corner (run cluster_route_3),
# which the tiles' views do not see: tile 1 then clocked its registers 10 ps
# later than its view said, and missed hold at its inputs.
proc trunk_branch {input x y sinks {prefix clock_trunk}} {
  if {[llength $sinks] == 1} {
    set leaf [trunk_buffer $input [lindex $sinks 0 0] $y $prefix]
    foreach iterm [lindex $sinks 0 1] {
      reconnect $iterm $leaf
    }
    return
  }
  set half [expr {[llength $sinks] / 2}]
  foreach part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
    set x1 [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2.0}]
    trunk_branch [trunk_run $input $x $x1 $y $prefix] $x1 $y $part $prefix
  }
}
