# Via stacks from the followpin rails to the M5 straps where the grid left them out, and the ends of the widened M8
# and M9 straps (ECO_GRID_TCL of the top's ECO).
#
# pdngen leaves out the stack where a rail ends within the keep-out beside an SRAM edge. On the routed top of run
# top-route-5 the VSS rail at y 338.04 um under u_prv1.u_ram reaches the straps only at x 49.9 um, so the cells up to
# x 70 um feed through 20 um of M1 and M2 rail, and sign-off's drop over the top's cells read 1.95% there (closure
# record, Routed top before the ECO). Each crossing of a rail with a strap of its net at least 0.5 um inside the
# rail's ends that has no stack gets a copy of the stack at the nearest crossing of the same strap and net. The
# signal nets with a wire on M2 to M5 within the stack's footprint and spacing lose their wires, which the ECO's
# detailed route of the same round lays again around the stack.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {round(0.072 * $dbu)}]

proc grid_shape_box {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc grid_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# CROSSINGS WITHOUT A STACK
set additions {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set rails {}
  set straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        dict lappend vias "$x $y" $box
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M2" && [$box getDX] > [$box getDY]} {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {$layer eq "M5"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set inside [expr {round(0.5 * $dbu)}]
  foreach rail $rails {
    lassign $rail x0 x1 y
    foreach strap $straps {
      lassign $strap x sy0 sy1
      if {$x < $x0 + $inside || $x > $x1 - $inside || $y < $sy0 || $y > $sy1 || [dict exists $vias "$x $y"]} continue

      # The stack of the nearest rail on the same strap, with its M3 and M4 pads.
      set model ""
      foreach key [dict keys $vias] {
        lassign $key vx vy
        if {$vx == $x && ($model eq "" || abs($vy - $y) < abs([lindex $model 1] - $y))} {
          set model [list $vx $vy]
        }
      }
      if {$model eq ""} continue
      lassign $model mx my
      set shapes {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {abs(([$box xMin] + [$box xMax]) / 2 - $mx) > $spacing || abs(([$box yMin] + [$box yMax]) / 2 - $my) > $spacing
              || [$box getDX] > 4 * $spacing || [$box getDY] > 4 * $spacing} continue
          lappend shapes [list $swire $box]
        }
      }
      lappend additions [list $name $x $y [expr {$y - $my}] $shapes]
    }
  }
}

# SIGNAL WIRES NEAR THE NEW STACKS
set windows {}
foreach addition $additions {
  lassign $addition name x y
  lappend windows [list [expr {$x - 4 * $spacing}] [expr {$y - 2 * $spacing}] [expr {$x + 4 * $spacing}] \
    [expr {$y + 2 * $spacing}]]
}
set blocked {}
if {[llength $windows]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    set near [lsearch -all $windows *]
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set segment [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $segment]} {
        set shape [odb::dbWirePathShape_shape_get $segment]
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni {M2 M3 M4 M5}} continue
        foreach index $near {
          if {[grid_overlap [grid_shape_box $shape] [lindex $windows $index]]} {
            dict lappend blocked $index [list [$net getName] $layer]
          }
        }
      }
    }
  }
}

# COPIES
set added 0
foreach addition $additions index [lsearch -all $additions *] {
  lassign $addition name x y offset shapes
  set where [format "%s at (%.3f, %.3f) um" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {[dict exists $blocked $index]} {
    set names [lsort -unique [lmap entry [dict get $blocked $index] { lindex $entry 0 }]]
    foreach net_name $names {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "grid_stacks: net $net_name not found"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 961 "grid_stacks: $where, wires of [join $names {, }] to route again"
  }
  foreach entry $shapes {
    lassign $entry swire box
    set type [$box getWireShapeType]
    if {[$box isVia]} {
      lassign [$box getViaXY] vx vy
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      odb::dbSBox_create $swire $via $vx [expr {$vy + $offset}] $type
    } else {
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $offset}] [$box xMax] \
        [expr {[$box yMax] + $offset}] $type
    }
  }
  utl::info FLW 962 "grid_stacks: stack for $where, [llength $shapes] shapes copied from [format %.3f [expr {($y - $offset) / double($dbu)}]] um"
  incr added
}
utl::info FLW 960 "grid_stacks: [llength $additions] rail and strap crossings without a stack, $added stacks added"

# STRAP ENDS
# plane_straps.tcl widens each M8 and M9 strap where it crosses an edge strip or a plane-buffer column, clipped to the
# strip. The edge strips end at the core's edge, 9 nm inside the ends of the M9 straps (1.080 and 571.860 um against
# 1.071 and 571.869 um), so each widened strap leaves a step of 9 nm at both its ends, which sign-off's drc reads as
# M9.L.1 (minimum feature length 40 nm): four markers at y 1.08 um on the third top ECO of top-route-5, in the windows
# that its run drew. A widened shape whose end lies less than 40 nm from the end of the strap that it widens is
# drawn again to that end. No signal routes on M8 or M9.
set feature [expr {round(0.040 * $dbu)}]
set aligned 0
set redraw {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set straps {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} continue
      lappend straps $box
    }
    foreach wide $straps {
      set layer [$wide getTechLayer]
      set upright [expr {[$layer getName] eq "M9"}]
      lassign [grid_shape_box $wide] wx0 wy0 wx1 wy1
      foreach narrow $straps {
        if {$narrow eq $wide || [$narrow getTechLayer] ne $layer} continue
        lassign [grid_shape_box $narrow] nx0 ny0 nx1 ny1
        if {$upright} {
          # same centre line, the narrow strap inside the wide shape's width
          if {$nx0 + $nx1 != $wx0 + $wx1 || $nx1 - $nx0 >= $wx1 - $wx0} continue
          set ends [list $wy0 $ny0 $wy1 $ny1]
        } else {
          if {$ny0 + $ny1 != $wy0 + $wy1 || $ny1 - $ny0 >= $wy1 - $wy0} continue
          set ends [list $wx0 $nx0 $wx1 $nx1]
        }
        lassign $ends low narrow_low high narrow_high
        set new_low [expr {$low != $narrow_low && abs($low - $narrow_low) < $feature ? $narrow_low : $low}]
        set new_high [expr {$high != $narrow_high && abs($high - $narrow_high) < $feature ? $narrow_high : $high}]
        if {$new_low == $low && $new_high == $high} continue
        if {$upright} {
          lappend redraw [list $swire $wide $layer $wx0 $new_low $wx1 $new_high]
        } else {
          lappend redraw [list $swire $wide $layer $new_low $wy0 $new_high $wy1]
        }
        break
      }
    }
  }
}
# The shapes are drawn again once all are found, so that no shape is read after it is gone.
foreach entry $redraw {
  lassign $entry swire widened layer x0 y0 x1 y1
  odb::dbSBox_destroy $widened
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
  incr aligned
}
utl::info FLW 963 "grid_stacks: $aligned widened M8 and M9 shapes drawn again to the ends of their straps"
