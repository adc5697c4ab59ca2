# Clock edits of the top's ECO, sourced by the ECO script before its repair when ECO_CLOCK_TCL names this file.
#
# PORT REGISTERS
# Sign-off keeps every register on a port path within 50 ps of the clock's mean arrival (5% of the period). The tree
# builder left the stream fill units' input registers and the result unit's output registers behind their clock gates'
# subtrees, 60 to 125 ps after the mean at SS, and a few model-fill registers as far before it; scan pipeline registers
# on long leaf wires were late and slow too. Each port register whose arrival lies outside a window round the mean
# is moved so:
# - where a clock gate's port registers are late together, the gate's clock pin moves to an earlier tap near it (the
#   input of a clock buffer on its own branch), which moves the whole subtree;
# - an early register hangs from a chain of new buffers on its own leaf net; registers that share the leaf net and lie
#   within one bin of ECO_CLOCK_BIN um share the chain.
# Late registers of the free tree and of the result stream's gate stay: moving them one bin at a time to earlier taps
# was tried on placement estimates, and the new loads and wires slowed the nets that they hung from about as much as
# the moves gained. The mean moves with the moved registers, so the targets are computed against the mean that the
# moves predict.
# Register clock pins over the slew bound (ECO_CLOCK_SLEW, ps at SS) get a buffer of their own beside them, from the
# parent net of their leaf buffer, so that their arrival stays about where it was.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window [expr {[info exists ::env(ECO_CLOCK_WINDOW)] ? $::env(ECO_CLOCK_WINDOW) : 30.0}]
set bin [expr {[info exists ::env(ECO_CLOCK_BIN)] ? $::env(ECO_CLOCK_BIN) : 25.0}]
set slew_bound [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 60.0}]
# A BUFx12f beside 10 to 25 flops, about 25 ps at SS; in a chain, where each drives only the next, about 12 ps a stage;
# a clock gate's new wire to its tap 0.1 ps a um. Taps for a gate lie within twice ECO_CLOCK_REACH um of it.
set buffer_delay 25.0
set chain_delay 12.0
set wire_delay 0.1
set reach [expr {[info exists ::env(ECO_CLOCK_REACH)] ? $::env(ECO_CLOCK_REACH) : 40.0}]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# The midpoint of early and late arrival of a rising clock edge at a pin, at the slow corner, in ps.
proc eco_clock_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}
proc eco_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc eco_iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc eco_is_clock_buffer {inst} {
  return [string match "BUF*" [[$inst getMaster] getName]]
}
# Stages of a chain of new buffers that bring a net's arrival nearest the mean: one to six, the last one of
# buffer_delay and the rest of chain_delay.
proc eco_clock_stages {at mean buffer_delay chain_delay} {
  return [expr {max(1, min(6, 1 + round(($mean - $at - $buffer_delay) / $chain_delay)))}]
}
# Register clock pins as sign-off counts them: no clock gate, SRAM or tile.
proc eco_clock_sinks {} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match "ICG*" [[$inst getMaster] getName]]} continue
    lappend pins $pin
  }
  return $pins
}

set mean [mean_clock_arrival clk slow]
set sinks {}
set sink_pins {}
foreach pin [eco_clock_sinks] {
  set time [eco_clock_arrival $pin]
  if {$time ne ""} {
    dict set sinks [get_full_name $pin] $time
    dict set sink_pins [get_full_name $pin] $pin
  }
}

# The port registers of clk: those that a data input reaches, and those that reach an output, through logic only.
set starts [lmap port [all_inputs -no_clocks] { if {[get_name $port] eq "scan_en"} continue; set port }]
set port_regs [concat [get_fanout -from $starts -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set port_pins {}
foreach cell $port_regs {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin eq "" || [string match "ICG*" [get_property $cell ref_name]]} continue
  set name [get_full_name $pin]
  if {[dict exists $sinks $name]} {
    dict set port_pins $name [dict get $sinks $name]
  }
}

# Targets against the predicted mean.
set count [dict size $sinks]
set total [tcl::mathop::+ {*}[dict values $sinks]]
set predicted $mean
for {set round 0} {$round < 5} {incr round} {
  set shift 0.0
  dict for {name time} $port_pins {
    set target [expr {min(max($time, $predicted - $window), $predicted + $window)}]
    set shift [expr {$shift + $target - $time}]
  }
  set predicted [expr {($total + $shift) / $count}]
}
utl::info FLW 930 [format "eco clocks: %d port registers of %d, mean %.1f ps, predicted after the moves %.1f ps" \
  [dict size $port_pins] $count $mean $predicted]

# TAPS
# The input pin of every clock buffer, with its place, its arrival and the net at the top of its branch (the clock
# gate's output, or the root), so that a register only moves within its own gate's subtree.
proc eco_clock_root {net} {
  while {1} {
    set driver [eco_clock_driver $net]
    if {$driver eq "" || ![eco_is_clock_buffer [$driver getInst]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set taps {}
foreach inst [$block getInsts] {
  if {![eco_is_clock_buffer $inst]} continue
  set input [$inst findITerm A]
  set net [$input getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  # A net that a clock gate drives takes no new load: the gate is weak, and its whole subtree would slow.
  set driver [eco_clock_driver $net]
  if {$driver eq "" || ![eco_is_clock_buffer [$driver getInst]]} continue
  set at [eco_clock_arrival [eco_iterm_pin $input]]
  if {$at eq ""} continue
  lassign [$inst getLocation] x y
  lappend taps [list [eco_clock_root $net] [$net getName] $at $x $y]
}

# CLOCK GATES
# Where a gate's port registers are late together, the gate's own clock pin moves to an earlier tap near it, which
# moves its whole subtree by the mean lateness of those registers, if the gate's enable keeps 50 ps of setup slack over
# that shift. The stream fill units' input gates had 250 to 450 ps to spare at SS; the result stream's output gate,
# whose enable is a port, had 39 ps and stays.
set gate_shift {}
set gate_moves {}
foreach gate [$block getInsts] {
  if {![string match "ICG*" [[$gate getMaster] getName]]} continue
  set out [[$gate findITerm GCLK] getNet]
  if {$out eq "NULL"} continue
  set offsets {}
  dict for {name time} $port_pins {
    set iterm [sta::sta_to_db_pin [dict get $sink_pins $name]]
    if {[eco_clock_root [$iterm getNet]] eq [$out getName]} {
      lappend offsets [expr {$time - $predicted}]
    }
  }
  if {[llength $offsets] < 8} continue
  set shift [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  if {$shift < $window} continue
  set name [$gate getName]
  set enable_slack [get_property [get_pins $name/ENA] slack_max]
  if {$enable_slack < $shift + 50} {
    utl::report [format "eco clocks: gate %s stays, its %d port registers %.1f ps late, enable slack %.1f ps" \
      $name [llength $offsets] $shift $enable_slack]
    continue
  }
  set clock [$gate findITerm CLK]
  set at_gate [eco_clock_arrival [eco_iterm_pin $clock]]
  set root [eco_clock_root [$clock getNet]]
  lassign [$gate getLocation] gx gy
  set best ""
  foreach tap $taps {
    lassign $tap tap_root net_name at x y
    if {$tap_root ne $root} continue
    set distance [expr {double(abs($x - $gx) + abs($y - $gy)) / $dbu}]
    if {$distance > 2 * $reach} continue
    set cost [expr {abs($at + $distance * $wire_delay - ($at_gate - $shift)) + 0.2 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net_name $at $distance]
    }
  }
  if {$best eq ""} continue
  lassign $best cost net_name at distance
  set moved [expr {$at_gate - $at - $distance * $wire_delay}]
  if {$moved < $window / 2} continue
  lappend gate_moves [list $clock [$block findNet $net_name]]
  dict set gate_shift [$out getName] $moved
  utl::report [format "eco clocks: gate %s from %.1f ps to %s (%.1f ps, %.1f um away), its %d port registers %.1f ps late" \
    $name $at_gate $net_name $at $distance [llength $offsets] $shift]
}
foreach move $gate_moves {
  lassign $move clock net
  $clock disconnect
  $clock connect $net
}

# PLAN
# groups: {net stages bin...} -> register instances that hang from a chain of new buffers on that net.
set groups {}
set late 0
set early 0
dict for {name time} $port_pins {
  set iterm [sta::sta_to_db_pin [dict get $sink_pins $name]]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set key_bin [list [expr {int($x / ($bin * $dbu))}] [expr {int($y / ($bin * $dbu))}]]
  set root [eco_clock_root [$iterm getNet]]
  if {[dict exists $gate_shift $root]} {
    set time [expr {$time - [dict get $gate_shift $root]}]
  }
  if {$time > $predicted + $window} {
    incr late
  } elseif {$time < $predicted - $window} {
    set stages [eco_clock_stages $time $predicted $buffer_delay $chain_delay]
    dict lappend groups [list [[$iterm getNet] getName] $stages {*}$key_bin] $inst
    incr early
  }
}

# Slow clock pins that the port moves left alone.
set slow 0
foreach pin [eco_clock_sinks] {
  set name [get_full_name $pin]
  if {[dict exists $port_pins $name]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_bound} continue
  set iterm [sta::sta_to_db_pin $pin]
  set driver [eco_clock_driver [$iterm getNet]]
  if {$driver eq "" || ![eco_is_clock_buffer [$driver getInst]]} continue
  set parent [[[$driver getInst] findITerm A] getNet]
  dict lappend groups [list [$parent getName] 1 slew-$name] [$iterm getInst]
  incr slow
}
utl::info FLW 932 "eco clocks: $early early port registers on chains, $late late ones left, $slow slow clock pins, [dict size $groups] groups, [llength $taps] taps"

# EDITS
set index 0
set added 0
dict for {key insts} $groups {
  lassign $key net_name stages
  utl::report "eco clocks: [llength $insts] registers from $net_name through $stages new buffers"
  set feed [$block findNet $net_name]
  # Clusters of at most 24 registers.
  for {set first 0} {$first < [llength $insts]} {incr first 24} {
    set part [lrange $insts $first [expr {$first + 23}]]
    set sx 0
    set sy 0
    foreach inst $part {
      lassign [$inst getLocation] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $part]}]
    set cy [expr {$sy / [llength $part]}]
    set input $feed
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $buffer_master eco_clkbuf_$index]
      set output [odb::dbNet_create $block eco_clk_net_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      set input $output
      incr index
      incr added
    }
    foreach inst $part {
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect $input
    }
  }
}
utl::info FLW 933 "eco clocks: [llength $gate_moves] clock gates moved, $added clock buffers added"
