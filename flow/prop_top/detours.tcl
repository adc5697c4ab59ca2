# Repeaters half-way along the routes that go round a block (part of ECO_REPAIR_TCL of the top's closing ECO, sourced
# by closing_repair.tcl).
#
# After the fourth top ECO of top-route-5 the flow's extraction left six pins over the 320 ps slew limit, all on
# two-pin nets whose route goes round u_tile1: scan_pipe_in_q[20] and [24] (417 and 384 ps) and the delay cells
# ahead of scan_pipe_in_q[16] and [17] (386 and 383 ps), each fed from a BUFx16f at a scan input port on the south
# edge over 213 to 253 um of route, and place29874 and place29871 (338 and 329 ps) over 218 um, where straight lines
# measure 134 to 168 um. The tile's abstract bars every layer and every site over it, so repair_design, which places
# its buffers along the straight tree, could only size the driver. The route itself is in the database: its global
# route guides, in order from one pin to the other. A net gets a repeater of its driver's master (a BUFx4f where the
# driver is no buffer) at half its route's length, moved along the route to the nearest point outside any block,
# where the load's slew is over the limit less ECO_SLEW_MARGIN, its route is at least 60 um, both L-shaped
# connections between its pins cross a block, and the load is no block's pin. Legalization and the reroute are
# eco.tcl's, and so is the hold and setup repair that follows; a net with more than one load is left to
# repair_design.
namespace eval ::detours {}

# The centres of a net's guides, in their order, in database units.
proc ::detours::path {net} {
  set points {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {![llength $points] || [lindex $points end] ne $point} {
      lappend points $point
    }
  }
  return $points
}

proc ::detours::length {points} {
  set total 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    incr total [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return $total
}

# The point at distance 'at' along the path, in Manhattan steps from its first point.
proc ::detours::point_at {points at} {
  set walked 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set step [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    if {$walked + $step >= $at && $step > 0} {
      set f [expr {double($at - $walked) / $step}]
      return [list [expr {round([lindex $a 0] + $f * ([lindex $b 0] - [lindex $a 0]))}] \
        [expr {round([lindex $a 1] + $f * ([lindex $b 1] - [lindex $a 1]))}]]
    }
    incr walked $step
  }
  return [lindex $points end]
}

proc ::detours::centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::detours::inside_block {boxes point} {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Whether both L-shaped connections between the two pins cross a block other than the pins' own instances, as the
# straight tree that repair_design buffers along would.
proc ::detours::blocked {boxes a b driver load} {
  set own {}
  foreach iterm [list $driver $load] {
    set box [[$iterm getInst] getBBox]
    lappend own [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $a ax ay
  lassign $b bx by
  foreach corner [list [list $bx $ay] [list $ax $by]] {
    lassign $corner cx cy
    set crossed 0
    foreach segment [list [list $ax $ay $cx $cy] [list $cx $cy $bx $by]] {
      lassign $segment x0 y0 x1 y1
      foreach box $boxes {
        if {$box in $own} continue
        lassign $box bx0 by0 bx1 by1
        if {min($x0, $x1) < $bx1 && max($x0, $x1) > $bx0 && min($y0, $y1) < $by1 && max($y0, $y1) > $by0} {
          set crossed 1
        }
      }
    }
    if {!$crossed} {
      return 0
    }
  }
  return 1
}

proc ::detours::insert {block limit prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} continue
    lassign $iterms driver load
    if {[$load isOutputSignal]} {
      lassign [list $load $driver] driver load
    }
    if {![$driver isOutputSignal] || ![$load isInputSignal]} continue
    # The tile's timing views give its inputs no slew limit and scalar checks, so sign-off judges no slew there.
    if {[[[$load getInst] getMaster] isBlock]} continue
    set points [::detours::path $net]
    if {[llength $points] < 3} continue
    set route [::detours::length $points]
    lassign [::detours::centre $driver] dx dy
    lassign [::detours::centre $load] lx ly
    set straight [expr {abs($dx - $lx) + abs($dy - $ly)}]
    if {$route < 60 * $dbu || ![::detours::blocked $blocks [list $dx $dy] [list $lx $ly] $driver $load]} continue
    set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    if {![llength $pin]} {
      error "detours: no timing pin for [[$load getInst] getName]/[[$load getMTerm] getName]"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} continue
    # Guides run from either pin; the walk starts at the driver's end.
    set first [lindex $points 0]
    set last [lindex $points end]
    if {abs([lindex $first 0] - $dx) + abs([lindex $first 1] - $dy) > abs([lindex $last 0] - $dx) + abs([lindex $last 1] - $dy)} {
      set points [lreverse $points]
    }
    lappend found [list $net $driver $load $points $route $straight $slew]
  }
  set count 0
  set serial 0
  foreach item $found {
    lassign $item net driver load points route straight slew
    # Half-way, or the nearest point to it along the route that lies outside every block, in 0.5 um steps.
    set step [expr {$dbu / 2}]
    set at [expr {$route / 2}]
    set place ""
    for {set offset 0} {$offset <= $route / 2} {incr offset $step} {
      foreach candidate [list [expr {$at - $offset}] [expr {$at + $offset}]] {
        set point [::detours::point_at $points $candidate]
        if {![::detours::inside_block $blocks $point]} {
          set place $point
          break
        }
      }
      if {$place ne ""} break
    }
    if {$place eq ""} continue
    set master [[$driver getInst] getMaster]
    if {![string match "BUF*" [$master getName]]} {
      set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    }
    # A name that an earlier ECO stage gave is skipped: the closing ECO's database holds detour_r1_1 to detour_r1_11.
    set name ${prefix}_[incr serial]
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
      set name ${prefix}_[incr serial]
    }
    incr count
    set repeater [odb::dbInst_create $block $master $name]
    set far [odb::dbNet_create $block ${name}_net]
    $load disconnect
    $load connect $far
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $far
    lassign $place x y
    $repeater setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    utl::info FLW 933 [format "detours: %s (%s) on %s, %.1f um of route for %.1f um straight, load %s/%s at %.1f ps,\
      placed at (%.1f, %.1f)" $name [$master getName] [$net getName] [expr {double($route) / $dbu}] \
      [expr {double($straight) / $dbu}] [[$load getInst] getName] [[$load getMTerm] getName] $slew \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  utl::info FLW 932 "detours: [llength $found] two-pin nets round a block over [format %.1f $limit] ps of slew,\
    $count repeaters"
}

# The slew limit is 320 ps at SS, as in port_hold.tcl; the repair works to ECO_SLEW_MARGIN percent under it.
::detours::insert [ord::get_db_block] \
  [expr {320.0 * (1.0 - ([info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0) / 100.0)}] \
  detour_r[expr {[info exists round] ? $round : 1}]
