source $::env(TOP_FLOW)/columns.tcl

# The tree is routed on M4 to M7, so its wires are estimated as M5 (19 ohm/um) and not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# REGIONS
# Each region of the floorplan gets one tap on a trunk that runs east from the clk pin along the data flow. The tap
# feeds the region's free leaf tree through a root buffer and the CLK pin of each clock gate that serves the region,
# so a gated and a free branch share the trunk up to the tap. The SRAMs hang on two small trees of their own and the
# tiles on one, each padded to its target after the tree (cts_repair.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set plan [column_plan]
lassign [dict get $plan sizes fakeram7_64x256] model_width model_height
lassign [dict get $plan sizes fakeram7_256x256] plane_width plane_height
lassign [dict get $plan sizes prop_tile] tile_width tile_height
set tile_x [dict get $plan tile_x]
set tile_y [dict get $plan tile_y]

set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set trunk_y [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2.0 - [$core yMin]) / $dbu}]

# Region name, east edge in core microns, and trunk node (core microns).
set channel_y [expr {[lindex $tile_y 3] + $tile_height + ([lindex $tile_y 4] - [lindex $tile_y 3] - $tile_height) / 2}]
set ::clock_regions [list \
  west   [expr {[dict get $plan model_x] + 8.0}]           [list 6.0 $trunk_y] \
  model  [expr {[dict get $plan plane_low_x]}]             [list [expr {[dict get $plan model_x] + $model_width + 3.4}] $trunk_y] \
  mux    [expr {[dict get $plan plane_high_x]}]            [list [expr {([lindex [dict get $plan mux_zone] 0] + [lindex [dict get $plan mux_zone] 1]) / 2}] $trunk_y] \
  feeder $tile_x                                           [list [expr {([lindex [dict get $plan feeder_zone] 0] + $tile_x) / 2}] $trunk_y] \
  tiles  [expr {$tile_x + $tile_width}]                    [list [expr {$tile_x + $tile_width / 2}] $channel_y] \
  east   1e9                                               [list [expr {$tile_x + $tile_width + 16.0}] $trunk_y]]

proc region_of {x} {
  foreach {name edge node} $::clock_regions {
    if {$x < $edge} {
      return $name
    }
  }
}

proc core_x {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  return [expr {(([$box xMin] + [$box xMax]) / 2.0 - [[$block getCoreArea] xMin]) / [$block getDbUnitsPerMicron]}]
}

proc place_at {inst point} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign $point x y
  $inst setLocation [expr {[$core xMin] + round($x * $dbu)}] [expr {[$core yMin] + round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc add_buffer {name master input point} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buf]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  place_at $buffer $point
  return $net
}

# SINKS
# Every sink on the clk net before the tree: flops, clock gates, SRAMs and tiles.
set free {}
set gates {}
set srams {}
set tiles {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {$master in {fakeram7_256x256 fakeram_256x128 fakeram7_64x256}} {
    lappend srams $iterm
  } elseif {$master eq "prop_tile"} {
    lappend tiles $iterm
  } else {
    dict lappend free [expr {[string match scan_pipe_* [$inst getName]] ? "scan" : [region_of [core_x $inst]]}] $iterm
  }
}

# TRUNK
# BUFx16f nodes west to east along the clk pin's height, each driving the next node and its region's tap.
set trunk_master BUFx16f_ASAP7_75t_L
set tap_master BUFx12f_ASAP7_75t_L
set feed $root_net
set taps {}
set trunk_nets {}
foreach {name edge node} $::clock_regions {
  set feed [add_buffer clk_trunk_$name $trunk_master $feed $node]
  lappend trunk_nets $feed
  dict set taps $name [add_buffer clk_tap_$name $tap_master $feed $node]
}

# TALL GATES
# A gate whose registers span more than 300 um of height is split into a south and a north copy with the same
# enable, each with half of the registers, so that each tree stays short. The tree builder would otherwise clone
# such a gate itself and leave the clone's registers without a tree.
set split_gates {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $y $iterm]
    }
  }
  set sinks [lsort -integer -index 0 $sinks]
  lappend split_gates $gate
  if {([lindex $sinks end 0] - [lindex $sinks 0 0]) / $dbu < 300.0} continue
  set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_north]
  foreach term {ENA SE} {
    [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
  }
  [$copy findITerm CLK] connect $root_net
  set north [odb::dbNet_create $block [$gated getName]_north]
  $north setSigType CLOCK
  [$copy findITerm GCLK] connect $north
  foreach entry [lrange $sinks [expr {[llength $sinks] / 2}] end] {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $north
  }
  lappend split_gates $copy
  utl::info FLW 930 "clock_trunk: [$gate getName] split, [llength $sinks] registers over [format %.0f [expr {([lindex $sinks end 0] - [lindex $sinks 0 0]) / $dbu}]] um"
}
set gates $split_gates

# CLOCK GATES
# A gate sits beside the tap of the region that holds most of its registers.
set leaf_nets {}
foreach gate $gates {
  set counts {}
  set gated [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      dict incr counts [region_of [core_x [$iterm getInst]]]
    }
  }
  set best ""
  dict for {name count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $name
    }
  }
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [dict get $taps $best]
  place_at $gate [lindex $::clock_regions [expr {[lsearch -exact $::clock_regions $best] + 2}]]

  # The tree builder looks nets up by name and misses escaped ones (CTS-0056), so gated nets get plain names.
  $gated rename clk_gated_[llength $leaf_nets]
  lappend leaf_nets [$gated getName]
  utl::info FLW 931 "clock_trunk: [$gate getName] at the $best tap, $counts"
}

# FREE REGISTERS
# The scan pipeline registers lie in bands between the south pins and the tiles, away from the other free registers
# of their regions, so they take trees of their own from the feeder tap. On the feeder and tile trees they were up
# to 134 ps early at SS and 67 ps late at FF. On one tree for all bands (run top-route-4, and again in top-route-5
# before this split) the bands nearest the south edge were 43 ps late at SS and 62 ps at FF while those beside the
# tiles were 29 ps early, since the tree builder does not balance wire against wire across 200 um: so each group of
# bands, split where the registers leave 40 um of height free, has its own tree from a root at its centre, and the
# padding after the tree sets each group's latency on its own.
proc core_y {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  return [expr {(([$box yMin] + [$box yMax]) / 2.0 - [[$block getCoreArea] yMin]) / [$block getDbUnitsPerMicron]}]
}
set nodes {}
if {[dict exists $free scan]} {
  set scan [lsort -real -index 0 [lmap iterm [dict get $free scan] {
    list [core_y [$iterm getInst]] [core_x [$iterm getInst]] $iterm
  }]]
  dict unset free scan
  set group {}
  set groups {}
  foreach entry $scan {
    if {[llength $group] && [lindex $entry 0] - [lindex $group end 0] > 40.0} {
      lappend groups $group
      set group {}
    }
    lappend group $entry
  }
  lappend groups $group
  set index 0
  foreach group $groups {
    set ys [lmap entry $group {lindex $entry 0}]
    set xs [lmap entry $group {lindex $entry 1}]
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    dict set free scan$index [lmap entry $group {lindex $entry 2}]
    dict set nodes scan$index $centre
    utl::info FLW 937 [format "clock_trunk: scan group %d, %d registers, y %.1f to %.1f um, root at (%.1f, %.1f)" \
      $index [llength $group] [lindex $ys 0] [lindex $ys end] {*}$centre]
    incr index
  }
}
# A group's root lies up to 280 um from the feeder node. On one wire that far, about 140 ps of the branch's delay
# was wire, which does not speed up at FF as the cells do, so the groups came out 26 to 78 ps late at FF while within
# 26 ps at SS. Repeaters every 50 um along the way, south then east, keep the wire's share as small as on the other
# branches. Their nets take the trunk's rule.
set ::repeater_nets {}
proc add_repeaters {name master feed from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set count [expr {int(ceil($length / 50.0)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= abs($y1 - $y0)} {
      set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
    } else {
      set rest [expr {$along - abs($y1 - $y0)}]
      set point [list [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}] $y1]
    }
    set feed [add_buffer ${name}_$index $master $feed $point]
    lappend ::repeater_nets $feed
  }
  return $feed
}

# The groups' roots hang on a tap of their own beside the feeder tap, on the feeder node of the trunk, so that their
# long wires load neither the feeder's gates nor its free tree.
if {[dict size $nodes]} {
  set feeder_node [lindex $::clock_regions [expr {[lsearch -exact $::clock_regions feeder] + 2}]]
  dict set taps scan [add_buffer clk_tap_scan $tap_master [lindex $trunk_nets [expr {[lsearch -exact \
    [dict keys $taps] feeder]}]] $feeder_node]
}
dict for {name pins} $free {
  set tap [expr {[string match scan* $name] ? "scan" : $name}]
  if {[dict exists $nodes $name]} {
    set node [dict get $nodes $name]
  } else {
    set node [lindex $::clock_regions [expr {[lsearch -exact $::clock_regions $tap] + 2}]]
  }
  set feed [dict get $taps $tap]
  if {[dict exists $nodes $name]} {
    set feed [add_repeaters clk_scan_$name $tap_master $feed $feeder_node $node]
  }
  set net [add_buffer clk_free_$name $tap_master $feed $node]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  lappend leaf_nets [$net getName]
  utl::info FLW 932 "clock_trunk: [llength $pins] free registers at the $name tap"
}

# MACRO SPINES
# Macro clock pins take no tree from the tree builder, which left them 250 ps apart. Each column of macros gets a
# binary spine of buffers instead, split by height, with at most two pins on a leaf buffer, so that its pins arrive
# within a few picoseconds of each other. Pin x and y are in core microns.
proc build_spine {name feed pins x} {
  set points [lsort -real -index 1 $pins]
  set total 0.0
  foreach point $points {
    set total [expr {$total + [lindex $point 1]}]
  }
  set net [add_buffer $name $::tap_master $feed [list $x [expr {$total / [llength $points]}]]]
  if {[llength $points] <= 2} {
    foreach point $points {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    return
  }
  set half [expr {[llength $points] / 2}]
  build_spine ${name}_0 $net [lrange $points 0 [expr {$half - 1}]] $x
  build_spine ${name}_1 $net [lrange $points $half end] $x
}

proc pin_point {iterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [$iterm getBBox]
  return [list [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / $dbu}] \
    [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / $dbu}] $iterm]
}

# SRAM columns, found by the pins' x, hang on the trunk at the model or mux node, and the tiles at the mux node, since
# both lead the registers: the tiles by their own insertion delay, the SRAMs by the margin in cts_repair.tcl.
set ::tap_master $tap_master
set columns {}
foreach iterm $srams {
  set point [pin_point $iterm]
  dict lappend columns [expr {round([lindex $point 0] / 10.0) * 10}] $point
}
dict for {column points} $columns {
  set tap [expr {$column < [dict get $plan plane_low_x] ? "model" : "mux"}]
  set feed [lindex $trunk_nets [expr {$tap eq "model" ? 1 : 2}]]
  set macro [[[lindex $points 0 2] getInst] getBBox]
  set west_edge [expr {double([$macro xMin] - [$core xMin]) / $dbu}]
  set east_edge [expr {double([$macro xMax] - [$core xMin]) / $dbu}]
  set pin_x [lindex $points 0 0]
  set x [expr {$pin_x - $west_edge < $east_edge - $pin_x ? $west_edge - 2.0 : $east_edge + 2.0}]

  # The model column's pins face the stream strip, whose channel their read data fills, so its spine runs along the
  # column's east side and the leaf wires cross the macros above M4.
  if {$tap eq "model" && $x < $west_edge} {
    set x [expr {$east_edge + 2.0}]
  }
  build_spine clk_sram_$column $feed $points $x
  utl::info FLW 933 "clock_trunk: [llength $points] SRAM clock pins at x $column from the $tap node"
}
set tile_points [lmap iterm $tiles {pin_point $iterm}]
build_spine clk_tiles [lindex $trunk_nets 2] $tile_points [expr {$tile_x - 3.0}]
utl::info FLW 933 "clock_trunk: [llength $tiles] tile clock pins on the spine from the mux node"

# The trunk and tap nets get twice the width and spacing of the clock layers. The spines keep the default rule, since
# they run in the pin channels beside the macros.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net [concat $trunk_nets [dict values $taps] $::repeater_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

# The tree builder works below the taps only: the leaf nets, the gated nets and hclk.
lappend leaf_nets hclk
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets $leaf_nets]
utl::info FLW 934 "clock_trunk: [llength $leaf_nets] nets for the tree builder"
