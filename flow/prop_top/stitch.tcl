source $::env(COMMON_FLOW)/scan.tcl
source $::env(TOP_FLOW)/clocks.tcl

set block [ord::get_db_block]

# Chain an ordered list of flops from in_port[index] to out_port[index] through their SI and QN pins, with a buffer
# at each port.
proc stitch_one {ordered index in_port out_port buffer_master} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm "$in_port\[$index\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "$in_port\[$index\]"]
    $in_term connect $in_net
  }
  set previous [odb::dbNet_create $block ${in_port}_buffered_$index]
  scan_port_buffer $block $buffer_master ${in_port}_buffer_$index $in_term $in_net $previous

  foreach flop $ordered {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      $qn connect $previous
    }
  }

  # Synthesis tied the output port low, and the tie goes with its net.
  set out_term [$block findBTerm "$out_port\[$index\]"]
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    $out_term disconnect
    set drivers [lmap iterm [$old getITerms] { $iterm getInst }]
    if {[llength $drivers] == 1 && [string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
      odb::dbInst_destroy [lindex $drivers 0]
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  set out_net [odb::dbNet_create $block "$out_port\[$index\]"]
  $out_term connect $out_net
  scan_port_buffer $block $buffer_master ${out_port}_buffer_$index $out_term $previous $out_net

  utl::info FLW 906 [format "scan: chain %d, %d flops from %s to %s" $index [llength $ordered] \
    [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
}

# FLOPS BY CLOCK
set domains {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    error "stitch: [$inst getName] is not placed, so it cannot be stitched by place"
  }
  set port [lindex [clock_source [$inst findITerm CLK]] 0]
  if {![dict exists $domains $port]} {
    error "stitch: [$inst getName] is clocked from $port"
  }
  dict lappend domains $port $inst
}

# CHAINS
# The top's clock gates feed subtrees whose latencies differ by up to 200 ps, so a shift path between two of them
# needs hold buffers. A chain therefore takes its flops one clock net at a time, and each net's flops in bands 10 um
# high, west to east in one band and back in the next. Both ends of a chain must lie near the south edge, because its
# pins there get the stream budgets in functional mode. So the clk flops are cut by x into four stripes of equal
# count, one for each of chains 32 to 35, and a chain runs north through the west half of its stripe, net by net
# in order of their flops' mean height, and back south through the east half. Chain 36 takes the hclk flops the same
# way.
proc band_order {flops northward} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set ranked {}
  dict for {net members} $groups {
    set height 0.0
    foreach flop $members {
      set height [expr {$height + [lindex [$flop getLocation] 1]}]
    }
    lappend ranked [list [expr {$height / [llength $members]}] $net $members]
  }
  set ranked [lsort -real -index 0 [lsort -index 1 $ranked]]
  if {!$northward} {
    set ranked [lreverse $ranked]
  }
  set ordered {}
  foreach group $ranked {
    set bands {}
    foreach flop [lindex $group 2] {
      lassign [$flop getLocation] x y
      dict lappend bands [expr {$y / (10 * $dbu)}] [list $x [$flop getName] $flop]
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$northward} {
      set keys [lreverse $keys]
    }
    set eastward 1
    foreach band $keys {
      set members [lsort -integer -index 0 [lsort -dictionary -index 1 [dict get $bands $band]]]
      if {!$eastward} {
        set members [lreverse $members]
      }
      lappend ordered {*}[lmap member $members { lindex $member 2 }]
      set eastward [expr {!$eastward}]
    }
  }
  return $ordered
}

# Flops sorted west to east, cut into count parts of equal size.
proc stripes {flops count} {
  set sorted [lmap entry [lsort -integer -index 0 [lsort -dictionary -index 1 [lmap flop $flops {
    list [lindex [$flop getLocation] 0] [$flop getName] $flop
  }]]] { lindex $entry 2 }]
  set parts {}
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set length [expr {[llength $sorted] / $count + ($part < [llength $sorted] % $count)}]
    lappend parts [lrange $sorted $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $parts
}

proc loop_order {flops} {
  lassign [stripes $flops 2] west east
  return [concat [band_order $west 1] [band_order $east 0]]
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain 32
foreach stripe [stripes [dict get $domains clk] 4] {
  stitch_one [loop_order $stripe] $chain scan_in scan_out $buffer_master
  incr chain
}
stitch_one [loop_order [dict get $domains hclk]] 36 scan_in scan_out $buffer_master

# SI ties left without a load
foreach net [$block getNets] {
  if {![string match scan_tie_lo_* [$net getName]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    odb::dbNet_destroy $net
  }
}

# TILE SCAN PIPELINE
# Each tile chain's two input registers go a third and two thirds of the way from the south pin to the tile, and its
# two output registers the same way back, so that every hop fits its cycle in functional mode, where the pins get
# the stream budgets.
proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc place_between {inst from to fraction} {
  lassign $from x0 y0
  lassign $to x1 y1
  $inst setLocation [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]
  $inst setPlacementStatus PLACED
}
set stages {in 0.333 in_tile 0.667 out_tile 0.333 out 0.667}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^scan_pipe_(in|in_tile|out_tile|out)_q\\?\[([0-9]+)\\?\]} $name -> stage bit]} continue
  set side [expr {[string match in* $stage] ? "in" : "out"}]
  set tile [$block findInst u_tile[expr {$bit / 4}]]
  set port [pin_centre [[$block findBTerm "scan_${side}\[$bit\]"] getBBox]]
  set tile_pin [pin_centre [[$tile findITerm "scan_${side}\[[expr {$bit % 4}]\]"] getBBox]]
  if {$side eq "in"} {
    place_between $inst $port $tile_pin [dict get $stages $stage]
  } else {
    place_between $inst $tile_pin $port [dict get $stages $stage]
  }
  incr moved
}
if {$moved != 128} {
  error "stitch: $moved scan pipeline registers found, 128 expected"
}
utl::info FLW 907 "scan: $moved tile chain registers placed between their pins"

# TIES LEFT WITHOUT A LOAD
# Until the chains are stitched, SI is tied low, and the floorplan's tie repair gives every SI pin a tie cell of its
# own. Stitching takes SI off its tie, so each of those cells is left driving nothing: 4,966 of them stood in the top
# after the tree of run top-route-5 (counted by master, with taps and fill left out), a seventh of its cells. A tie
# cell whose net has no other pin goes, with its net.
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend nets $net
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  if {$loads > 0} continue
  odb::dbInst_destroy $inst
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  incr removed
}
utl::info FLW 908 "scan: $removed tie cells without a load removed"
