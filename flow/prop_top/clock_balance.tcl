# Clock edits of the top's ECO (ECO_CLOCK_TCL), on the routed database timed with sign-off's parasitics.
#
# The padding buffers that cts_repair.tcl put ahead of each branch were sized on estimated clock wires, which
# overstated the routed wire: routed, the branches lay from -41 to +52 ps of the registers' mean at SS, in the order
# of their padding buffers (run top-route-5, closure record, "Where the tree parted"). Here each branch is measured
# on its routed wires and moved to its target by taking padding buffers out or putting more in: the registers' mean
# for a register branch, 20 ps ahead of it for a branch whose registers mostly take an input port (their hold from
# a port counts 5% OCV on both whole clock paths), the tile's own insertion delay ahead of it for a tile clock pin,
# and 100 ps ahead of it for an SRAM clock pin, the same targets as cts_repair.tcl. A branch within half a step of
# its target keeps its buffers. Ahead of that, nets of the tree whose far loads see a slow edge on their long wires
# give those loads a repeater ("Long leaf wires"). The edits run once, before the ECO's first repair; the
# round's extraction times them.
#
# With CLOCK_BALANCE_DRY set, the script reports the branches and the edits that it would make, and edits nothing.

source $::env(TOP_FLOW)/clocks.tcl

namespace eval ::clock_balance {
  variable port_lead 20.0
  variable sram_lead 100.0
  # Delay of one BUFx4f pad with its short net at SS, from the routed chains of run top-route-5 when a branch has
  # none of its own to measure.
  variable default_step 18.0
  variable pad_master BUFx4f_ASAP7_75t_L
}

proc ::clock_balance::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Rising arrival at SS, midway between early and late, as sign-off measures the registers' mean.
proc ::clock_balance::arrival {iterm} {
  set vertex [lindex [[get_pins [pin_name $iterm]] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $times clk slow]]
}

proc ::clock_balance::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Registers whose D an input port reaches with no register between, as the port-skew checks count them. The hold
# buffers of the routed top stand between many of them and their port, so the search runs through any logic; scan
# enable and scan inputs reach only SE and SI pins, which do not count.
proc ::clock_balance::port_fed {} {
  set fed {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      dict set fed [[[sta::sta_to_db_pin $pin] getInst] getName] 1
    }
  }
  return $fed
}

# Registers whose output reaches an output port with no register between.
proc ::clock_balance::port_feeding {} {
  set feeding {}
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      dict set feeding [[$iterm getInst] getName] 1
    }
  }
  return $feeding
}

# Register clock pins below an input pin, through buffers and clock gates.
proc ::clock_balance::registers_below {iterm} {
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

# The padding chain ahead of a branch pin, from the tap down: the clk_pad_* buffers that drive the pin in a row.
proc ::clock_balance::chain {pin} {
  set found {}
  set net [$pin getNet]
  while {1} {
    set source [driver $net]
    if {$source eq "" || ![string match clk_pad_* [$source getName]]} break
    set found [linsert $found 0 $source]
    set net [[$source findITerm A] getNet]
  }
  return $found
}

# {kind pin sinks}: the branches below the trunk's taps, as cts_repair.tcl found them.
proc ::clock_balance::branches {block} {
  set port_fed [port_fed]
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set pin [$inst findITerm CLK]
      if {[lindex [clock_source $pin] 0] ne "clk"} continue
    } elseif {[string match clk_free_*_buf [$inst getName]]} {
      set pin [$inst findITerm A]
    } elseif {$master in {fakeram7_256x256 fakeram_256x128 fakeram7_64x256}} {
      lappend found [list sram [$inst findITerm clk] [list [$inst findITerm clk]]]
      continue
    } elseif {$master eq "prop_tile"} {
      lappend found [list tile [$inst findITerm clk] [list [$inst findITerm clk]]]
      continue
    } else {
      continue
    }
    set sinks [registers_below $pin]
    set fed 0
    foreach sink $sinks {
      incr fed [dict exists $port_fed [[$sink getInst] getName]]
    }
    lappend found [list [expr {2 * $fed > [llength $sinks] ? "ports" : "registers"}] $pin $sinks]
  }
  return $found
}

proc ::clock_balance::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double(max(1, [llength $values]))}]
}

# LONG LEAF WIRES
# Some nets of the tree builder reach part of their loads over long runs of resistive wire. In the channels between
# the tiles, the leaf nets clknet_2_3_0_clk_free_scan0 and clknet_1_0__leaf_clk_free_scan2 run 15 to 25 um along the
# channel, and their far clock pins saw 57 to 87 ps at SS on the third ECO of top-route-5 (sign-off: 80.5 ps at TT on
# nine of them, against 60 ps). clknet_1_1_0_clk_gated_14 drives 16 leaf buffers over 70 by 90 um, and ten of them
# saw 286 to 323 ps at SS (sign-off's slew check at FF failed on three); a BUFx16f in place of its BUFx12f took only
# 4 ps off, because the wire sets their slew. So the slow loads of a net of the tree, register clock pins over
# split_pin_slew or tree buffers over split_buffer_slew at SS on the routed wires, are grouped by distance, and each
# group, with the loads of its kind within split_reach of its centre that lie nearer to it than to the driver, gets a
# repeater of the driver's cell at its centre on the same net. Fed from the net ahead of the driver instead, the
# registers under the east leaf buffers of clk_gated_14 came 60 ps earlier than those under the west ones in a probe,
# and the net ahead can be a padding net that the branch edits below take out. A net whose every load is slow gets the
# next cell of its driver's family instead. The branches below are measured after these edits, the new nets on their
# placement estimates, which leave out most of the wire that stays ahead of a repeater.
namespace eval ::clock_balance {
  variable split_pin_slew 55.0
  variable split_buffer_slew 280.0
  variable split_reach 15.0
  variable split_family {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
}

proc ::clock_balance::centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::clock_balance::distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / 1000.0}]
}

proc ::clock_balance::middle {iterms} {
  set xs 0
  set ys 0
  foreach iterm $iterms {
    lassign [centre $iterm] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {round($xs / [llength $iterms])}] [expr {round($ys / [llength $iterms])}]]
}

# register or buffer, for a load of the tree
proc ::clock_balance::load_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return ""
  }
  if {[string match BUF* [$master getName]]} {
    return buffer
  }
  if {[get_property [get_pins [pin_name $iterm]] is_register_clock]} {
    return register
  }
  return ""
}

# Groups of loads, each load within split_reach of another load of its group.
proc ::clock_balance::groups {iterms} {
  set groups {}
  foreach iterm $iterms {
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach other $group {
        if {[distance [centre $iterm] [centre $other]] <= $::clock_balance::split_reach} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [linsert $rest end [linsert $joined end $iterm]]
  }
  return $groups
}

set block [ord::get_db_block]
set splits {}
set upsizes {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [::clock_balance::driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue

  set slow {register {} buffer {}}
  set inputs {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    lappend inputs $load
    set kind [::clock_balance::load_kind $load]
    if {$kind eq ""} continue
    set limit [expr {$kind eq "buffer" ? $::clock_balance::split_buffer_slew : $::clock_balance::split_pin_slew}]
    if {[get_property [get_pins [::clock_balance::pin_name $load]] slew_max] > $limit} {
      dict lappend slow $kind $load
    }
  }
  if {![llength [dict get $slow register]] && ![llength [dict get $slow buffer]]} continue

  if {[llength [dict get $slow register]] + [llength [dict get $slow buffer]] == [llength $inputs]} {
    set step [lsearch -exact $::clock_balance::split_family [[$driver getMaster] getName]]
    if {$step < 0 || $step + 1 >= [llength $::clock_balance::split_family]} {
      puts "clock_balance: [$net getName] has only slow loads and its driver [$driver getName] is not sized up"
      continue
    }
    lappend upsizes [list $driver [lindex $::clock_balance::split_family [expr {$step + 1}]]]
    puts [format "clock_balance: %s drives only slow loads on %s and becomes a %s" [$driver getName] [$net getName] \
      [lindex $::clock_balance::split_family [expr {$step + 1}]]]
    continue
  }

  set from [::clock_balance::centre [$driver findITerm Y]]
  dict for {kind loads} $slow {
    foreach group [::clock_balance::groups $loads] {
      set middle [::clock_balance::middle $group]
      if {[::clock_balance::distance $middle $from] < 5.0} {
        puts "clock_balance: [llength $group] slow loads of [$net getName] lie about its driver and keep it"
        continue
      }
      set moved $group
      foreach load $inputs {
        if {$load in $moved || [::clock_balance::load_kind $load] ne $kind} continue
        set near [::clock_balance::distance [::clock_balance::centre $load] $middle]
        set own [::clock_balance::distance [::clock_balance::centre $load] $from]
        if {$near <= $::clock_balance::split_reach && $near < $own} {
          lappend moved $load
        }
      }
      lappend splits [list $net $driver $moved $middle]
      puts [format "clock_balance: %s (%s) gives %d %s loads, %d of them slow, a repeater at (%.1f, %.1f)" \
        [$net getName] [[$driver getMaster] getName] [llength $moved] $kind [llength $group] \
        [expr {[lindex $middle 0] / 1000.0}] [expr {[lindex $middle 1] / 1000.0}]]
    }
  }
}

if {![info exists ::env(CLOCK_BALANCE_DRY)]} {
  set serial 0
  foreach entry $splits {
    lassign $entry net driver moved middle
    while {[$block findInst clk_split_$serial] ne "NULL" || [$block findNet clk_split_net_$serial] ne "NULL"} {
      incr serial
    }
    set out [odb::dbNet_create $block clk_split_net_$serial]
    $out setSigType CLOCK
    set master [$driver getMaster]
    set buffer [odb::dbInst_create $block $master clk_split_$serial]
    $buffer setLocation [expr {[lindex $middle 0] - [$master getWidth] / 2}] \
      [expr {[lindex $middle 1] - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach load $moved {
      $load disconnect
      $load connect $out
    }
    incr serial
  }
  foreach entry $upsizes {
    lassign $entry driver name
    $driver swapMaster [[ord::get_db] findMaster $name]
  }
  global_connect
  utl::info FLW 942 "clock_balance: [llength $splits] repeaters for slow loads of the tree,\
    [llength $upsizes] drivers of nets whose every load is slow sized up"
}

# BRANCHES ON THE ROUTED WIRES
set block [ord::get_db_block]
set channel [open $::env(TOP_TILE_LIB_SLOW)]
set liberty [read $channel]
close $channel
set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
foreach side {min max} {
  if {![regexp $side$pattern $liberty -> tree($side)]} {
    error "clock_balance: no ${side}_clock_tree_path in $::env(TOP_TILE_LIB_SLOW)"
  }
}
set tile_insertion [expr {($tree(min) + $tree(max)) / 2}]
set mean_arrival [mean_clock_arrival clk slow]
sta::worst_slack_cmd max

# TARGET
# The tile and SRAM clock pins hang from the trunk without pads, or with pads that the SRAMs' hold needs, and stay as
# they are. The register branches meet one target: the registers' mean, or later where the latest tile's registers
# would otherwise lie more than tile_window ps after it (specification, Clocks and scan: the tiles' registers within
# 30 ps of the top's mean, less a margin for what the edits move the mean).
set measured {}
set tiles {}
foreach branch [::clock_balance::branches $block] {
  lassign $branch kind pin sinks
  set latency [::clock_balance::mean [lmap sink $sinks {::clock_balance::arrival $sink}]]
  lappend measured [list {*}$branch $latency]
  if {$kind eq "tile"} {
    lappend tiles [expr {$latency + $tile_insertion}]
  }
}
set target_mean $mean_arrival
if {[llength $tiles] && [info exists ::env(CLOCK_BALANCE_TILE_WINDOW)]} {
  set target_mean [expr {max($mean_arrival, [tcl::mathfunc::max {*}$tiles] - $::env(CLOCK_BALANCE_TILE_WINDOW))}]
}

set plan {}
foreach entry $measured {
  lassign $entry kind pin sinks latency
  set pads [::clock_balance::chain $pin]
  switch $kind {
    tile {set target [expr {$target_mean - $tile_insertion}]}
    sram {set target [expr {$target_mean - $::clock_balance::sram_lead}]}
    ports {set target [expr {$target_mean - $::clock_balance::port_lead}]}
    default {set target $target_mean}
  }
  # A branch's own step is what its chain gives a buffer, from the first pad's input to the branch pin.
  set step $::clock_balance::default_step
  if {[llength $pads] >= 2} {
    set head [::clock_balance::arrival [[lindex $pads 0] findITerm A]]
    set step [expr {max(10.0, min(30.0, ([::clock_balance::arrival $pin] - $head) / [llength $pads]))}]
  }
  set count 0
  if {$kind in {ports registers}} {
    set count [expr {int(round(($target - $latency) / $step))}]
    set count [expr {max($count, -[llength $pads])}]
  }
  lappend plan [list $kind $pin $sinks $pads $latency $target $step $count]
}

# PREDICTION
# Each register moves with its branch by the step times the buffers added or removed. The registers' mean and the
# spread of the port registers about it are predicted from that, before any edit.
set port_regs [dict merge [::clock_balance::port_fed] [::clock_balance::port_feeding]]
set all_times {}
set port_times {}
foreach entry $plan {
  lassign $entry kind pin sinks pads latency target step count
  if {$kind in {sram tile}} continue
  foreach sink $sinks {
    set time [expr {[::clock_balance::arrival $sink] + $count * $step}]
    lappend all_times $time
    if {[dict exists $port_regs [[$sink getInst] getName]]} {
      lappend port_times [list $time [[$sink getInst] getName]]
    }
  }
}
set predicted_mean [::clock_balance::mean $all_times]
set worst {0.0 {}}
foreach entry $port_times {
  lassign $entry time name
  if {abs($time - $predicted_mean) > abs([lindex $worst 0])} {
    set worst [list [expr {$time - $predicted_mean}] $name]
  }
}
set outliers [lsort -real -decreasing -index 0 [lmap entry $port_times {
  list [expr {abs([lindex $entry 0] - $predicted_mean)}] [expr {[lindex $entry 0] - $predicted_mean}] [lindex $entry 1]
}]]
foreach entry $outliers {
  if {[lindex $entry 0] <= 25.0} break
  puts [format "clock_balance: port register %+6.1f ps %s" [lindex $entry 1] [lindex $entry 2]]
}
puts [format "clock_balance: predicted registers' mean %.1f ps over %d registers; %d port registers, worst %+.1f ps at %s" \
  $predicted_mean [llength $all_times] [llength $port_times] {*}$worst]

# FAR LEAF BUFFERS
# cts_repair.tcl gave registers far from their leaf buffer a buffer of their own (clk_leaf_*) at their centre, on the
# same leaf net, so that net still runs from the tree's leaf buffer to that centre: up to 80 um in the scan bands,
# where scan_pipe_in_q[26] took 78 ps from the leaf buffer's input to the far buffer's (run top-route-5). A far buffer
# whose port registers would still lie more than leaf_window ps after the predicted mean takes its input one level
# up the tree, from the net that drives its leaf buffer, which saves that buffer's delay.
variable ::clock_balance::leaf_window 30.0
set shift {}
foreach entry $plan {
  lassign $entry kind pin sinks pads latency target step count
  foreach sink $sinks {
    dict set shift [[$sink getInst] getName] [expr {$count * $step}]
  }
}
set retaps {}
foreach inst [$block getInsts] {
  if {![string match clk_leaf_* [$inst getName]]} continue
  set late 0
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    set name [[$load getInst] getName]
    if {![$load isInputSignal] || ![dict exists $port_regs $name] || ![dict exists $shift $name]} continue
    set time [expr {[::clock_balance::arrival $load] + [dict get $shift $name]}]
    set late [expr {max($late, $time - $predicted_mean)}]
  }
  if {$late <= $::clock_balance::leaf_window} continue
  set parent [::clock_balance::driver [[$inst findITerm A] getNet]]
  if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} continue
  set upper [[$parent findITerm A] getNet]
  lappend retaps [list $inst $upper]
  puts [format "clock_balance: far buffer %s, port registers up to %+.1f ps, input from %s (ahead of %s)" \
    [$inst getName] $late [$upper getName] [$parent getName]]
}

set added 0
set removed 0
puts [format "clock_balance: registers' mean %.1f ps at SS, target mean %.1f ps, tile insertion %.1f ps" $mean_arrival \
  $target_mean $tile_insertion]
foreach entry $plan {
  lassign $entry kind pin sinks pads latency target step count
  puts [format "clock_balance: %-9s %-44s %5d sinks, %2d pads, %6.1f ps against %6.1f ps, step %4.1f ps, %+d pads" \
    $kind [::clock_balance::pin_name $pin] [llength $sinks] [llength $pads] $latency $target $step $count]
  if {$count > 0} {
    incr added $count
  } else {
    incr removed [expr {-$count}]
  }
}
utl::info FLW 940 "clock_balance: [llength $plan] branches, $added padding buffers to add, $removed to remove,\
  [llength $retaps] far buffers to take their input one level up"

if {![info exists ::env(CLOCK_BALANCE_DRY)]} {
  # EDITS
  # A new pad goes beside the last pad of its chain, or beside the branch pin; the ECO legalizes it. A removed pad's
  # input net takes over the branch pin.
  set master [[ord::get_db] findMaster $::clock_balance::pad_master]
  set serial 0
  while {[$block findInst clk_pad_eco_$serial] ne "NULL" || [$block findNet clk_pad_eco_net_$serial] ne "NULL"} {
    incr serial
  }
  foreach entry $plan {
    lassign $entry kind pin sinks pads latency target step count
    for {set index 0} {$index > $count} {incr index -1} {
      set buffer [lindex $pads end]
      set pads [lrange $pads 0 end-1]
      set feed [[$buffer findITerm A] getNet]
      set net [$pin getNet]
      $pin disconnect
      $pin connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    for {set index 0} {$index < $count} {incr index} {
      if {[llength $pads]} {
        lassign [[lindex $pads end] getLocation] x y
      } else {
        set box [$pin getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      set net [odb::dbNet_create $block clk_pad_eco_net_$serial]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block $master clk_pad_eco_$serial]
      [$buffer findITerm A] connect [$pin getNet]
      [$buffer findITerm Y] connect $net
      $pin disconnect
      $pin connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend pads $buffer
      incr serial
    }
  }
  foreach entry $retaps {
    lassign $entry inst upper
    set input [$inst findITerm A]
    $input disconnect
    $input connect $upper
  }
  global_connect
  utl::info FLW 941 "clock_balance: $added padding buffers added, $removed removed, [llength $retaps] far buffers moved up"
}
