source $::env(TOP_FLOW)/clocks.tcl

# PORT BUDGETS ON THE BUILT TREE
# The SDC counts port delays from the registers' mean clock arrival once the tree is built. SDC_FILE is unset at this
# stage, so the flow passes the path as TOP_SDC.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# BRANCHES
# Below the taps of the trunk (clock_trunk.tcl) a branch starts at a clock gate's CLK pin or at a free tree's root
# buffer, and each macro clock pin is a branch of its own. A register branch counts the mean arrival of its
# registers. A tile pin leads the registers by the tile's own insertion delay at SS, midway between the shortest and
# longest clock tree path of its Liberty view. An SRAM pin leads by 100 ps at SS, about 55 ps at FF, because every
# fakeram input needs 50 ps of hold at every corner from its typical-only view, and the read path gains the same.
set block [ord::get_db_block]
set channel [open $::env(TOP_TILE_LIB_SLOW)]
set liberty [read $channel]
close $channel
set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
foreach side {min max} {
  regexp $side$pattern $liberty -> tree($side)
}
set ::tile_insertion [expr {($tree(min) + $tree(max)) / 2}]
set ::sram_lead 100.0
set ::port_lead 20.0

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Rising arrival at SS, midway between early and late, as sign-off measures the registers' mean.
proc arrival {iterm} {
  set vertex [lindex [[get_pins [pin_name $iterm]] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $times clk slow]]
}

# Whether a register's D comes straight from an input port, through buffers only.
proc fed_by_port {clock_pin} {
  set net [[[$clock_pin getInst] findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Register clock pins below an input pin, through buffers and clock gates.
proc registers_below {iterm} {
  set found {}
  set pending [list $iterm]
  while {[llength $pending]} {
    set pending [lassign $pending pin]
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend found $pin
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend pending $load
        }
      }
    }
  }
  return $found
}

# A branch whose registers mostly take an input port lead the mean by port_lead, which the port-skew window allows,
# because their hold from a port counts 5% OCV on both whole clock paths.
proc register_branch {pin} {
  set sinks [registers_below $pin]
  set fed 0
  foreach sink $sinks {
    incr fed [fed_by_port $sink]
  }
  return [list [expr {2 * $fed > [llength $sinks] ? "ports" : "registers"}] $pin $sinks]
}

set branches {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set pin [$inst findITerm CLK]
    if {[lindex [clock_source $pin] 0] eq "clk"} {
      lappend branches [register_branch $pin]
    }
  } elseif {[string match clk_free_*_buf [$inst getName]]} {
    lappend branches [register_branch [$inst findITerm A]]
  } elseif {$master in {fakeram7_256x256 fakeram_256x128 fakeram7_64x256}} {
    lappend branches [list sram [$inst findITerm clk] [list [$inst findITerm clk]]]
  } elseif {$master eq "prop_tile"} {
    lappend branches [list tile [$inst findITerm clk] [list [$inst findITerm clk]]]
  }
}

# Latency of a branch as the registers see it.
proc branch_latency {branch} {
  lassign $branch kind pin sinks
  sta::worst_slack_cmd max
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [arrival $sink]}]
  }
  set mean [expr {$total / max(1, [llength $sinks])}]
  switch $kind {
    tile {return [expr {$mean + $::tile_insertion}]}
    sram {return [expr {$mean + $::sram_lead}]}
    ports {return [expr {$mean + $::port_lead}]}
    default {return $mean}
  }
}

# FAR LEAVES
# In sparse regions (east strip, scan bands) the tree builder stops splitting at 15 sinks a region and leaves leaf
# nets whose registers lie up to 117 um from their buffer; global route's parasitics then put up to 169 ps of wire
# on one clock pin (run top-route-5). The registers of a leaf net farther than 25 um from its buffer are grouped
# into boxes 20 um across, and each group gets a buffer of its own at its centre, on the same leaf net.
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] dx dy
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) > 25 * $dbu} {
      lappend far [list $x $y $iterm]
    }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] x0 y0
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry x y
      if {abs($x - $x0) <= 20 * $dbu && abs($y - $y0) <= 20 * $dbu} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set xs [lmap entry $group {lindex $entry 0}]
    set ys [lmap entry $group {lindex $entry 1}]
    set leaf [odb::dbNet_create $block clk_leaf_net_$split]
    $leaf setSigType CLOCK
    set buffer [odb::dbInst_create $block $leaf_master clk_leaf_$split]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach entry $group {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    incr split
  }
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 938 "cts: $split leaf buffers for registers more than 25 um from their leaf buffer"

# PADDING
# Every branch is delayed to the latest one by buffers ahead of its input pin. The target is fixed by the first
# measurement. A buffer adds about 15 ps at first, and later rounds take each branch's own step from what its last
# buffers gave, and take buffers out again where a branch overshot.
set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set latencies [lmap branch $branches {branch_latency $branch}]
set target [tcl::mathfunc::max {*}$latencies]
set steps [lmap branch $branches {expr {15.0}}]
set pads [lmap branch $branches {list}]
set padded 0
for {set round 1} {$round <= 8} {incr round} {
  utl::info FLW 935 [format "cts: round %d, branch latencies %.1f to %.1f ps at SS against %.1f ps" \
    $round [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $target]
  set changes {}
  set changed 0
  foreach branch $branches latency $latencies step $steps chain $pads {
    lassign $branch kind pin
    set count [expr {int(round(($target - $latency) / $step))}]
    if {abs($target - $latency) < 5.0 || $count == 0} {
      lappend changes 0
      continue
    }

    # Branches on one spine or tap load each other, so each round takes only part of the step.
    if {abs($count) > 1} {
      set count [expr {($count > 0 ? 1 : -1) * max(1, int(abs($count) * 0.75))}]
    }
    if {$count < 0} {
      set count [expr {max($count, -[llength $chain])}]
    }
    for {set index 0} {$index < $count} {incr index} {
      # Pads of a macro pin stay beside the spine buffer that drives it, out of the macro's pin channel.
      set origin [expr {[llength $chain] ? [[lindex $chain 0] findITerm A] : $pin}]
      foreach iterm [[$origin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$kind in {sram tile}} {
        lassign [$driver getLocation] x y
      } else {
        set box [$pin getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      set net [odb::dbNet_create $block clk_pad_net_$padded]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block $pad_master clk_pad_$padded]
      [$buffer findITerm A] connect [$pin getNet]
      [$buffer findITerm Y] connect $net
      $pin disconnect
      $pin connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend chain $buffer
      incr padded
    }
    for {set index 0} {$index > $count} {incr index -1} {
      set buffer [lindex $chain end]
      set chain [lrange $chain 0 end-1]
      set feed [[$buffer findITerm A] getNet]
      set net [$pin getNet]
      $pin disconnect
      $pin connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    lappend changes $count
    lset pads [llength [lrange $changes 0 end-1]] $chain
    incr changed
  }
  if {$changed == 0} break
  detailed_placement
  estimate_parasitics -placement
  set after [lmap branch $branches {branch_latency $branch}]
  set new_steps {}
  foreach before $latencies now $after count $changes step $steps {
    if {$count != 0} {
      set step [expr {min(30.0, max(10.0, ($now - $before) / $count))}]
    }
    lappend new_steps $step
  }
  set steps $new_steps
  set latencies $after
}
set spread [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
utl::info FLW 936 [format "cts: %d padding buffers ahead of %d branches, latencies within %.1f ps at SS" \
  [llength [concat {*}$pads]] [llength $branches] $spread]

# MACRO CLOCK PINS
set mean [mean_clock_arrival clk slow]
foreach master {fakeram7_256x256 fakeram_256x128 fakeram7_64x256 prop_tile} {
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend arrivals [arrival [$inst findITerm clk]]
    }
  }
  utl::info FLW 921 [format "cts: %s clock pins %.1f to %.1f ps, registers' mean %.1f ps at SS" \
    $master [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}

# REPAIR
# Hold repair gets the two smaller delay cells back, because a chain of BUFx2 takes three or four cells for what one
# of them gives.
set cells_before [llength [get_cells *]]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 922 "cts: [expr {[llength [get_cells *]] - $cells_before}] cells added by repair after the tree"
report_worst_slack -max
report_worst_slack -min
