# After the closing ECO the early port registers sat under leaves that hold only early port registers, and the late
# ones alone at the ends of far leaves (closure record, Every port register off the mean, by leaf), so the edits here
# work leaf by leaf; a long first-level net above late ones is split first. The round's extraction times them.
# PORT_LEAVES_DEBUG prints each split's nets and its new buffer's arrivals. The ECO sources this script in the scope of
# its rounds, so no variable here may take a name that the round uses: the leaf ECO's third start ended after round 0
# with "can't use non-numeric string as operand of -", since the late-register section had set start, which holds the
# round's start time, to a dict of arrivals.

namespace eval ::port_leaves {
  variable window 25.0
  variable reach 20.0
  variable pad_master BUFx4f_ASAP7_75t_L
  variable pad_limit 2
  # 24 pads left four leaves of the gated fill branches 28 to 30 ps early at FF on the closing ECO's database.
  variable pad_budget 32
  variable move_limit 4
}

proc ::port_leaves::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::port_leaves::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ::port_leaves::clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# The nearest clock gate above a clock net, or "" on a free branch.
proc ::port_leaves::gate {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    if {[string match ICG* [[$source getMaster] getName]]} {
      return [$source getName]
    }
    set input [clock_input $source]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  error "port_leaves: the tree above [$net getName] has no end"
}

# Register clock pins on a clock net and below it through buffers.
proc ::port_leaves::below {net registers} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [pin_name $iterm]
      if {[dict exists $registers $pin]} {
        lappend found $pin
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

proc ::port_leaves::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::port_leaves::distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / 1000.0}]
}

proc ::port_leaves::worst {values} {
  set worst 0.0
  foreach value $values {
    set worst [expr {max($worst, abs($value))}]
  }
  return $worst
}

proc ::port_leaves::plus {values steps count} {
  return [lmap value $values step $steps {expr {$value + $count * $step}}]
}

proc ::port_leaves::free_serial {block prefix} {
  set serial 0
  while {[$block findInst ${prefix}_$serial] ne "NULL" || [$block findNet ${prefix}_net_$serial] ne "NULL"} {
    incr serial
  }
  return $serial
}

proc ::port_leaves::span {values} {
  return [format "%.1f to %+.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# ARRIVALS
# Each clk register's rising arrival at each corner, midway between early and late, less the mean there over the
# same register pins as the port-register check takes (macros with a clock-to-output arc included).
proc ::port_leaves::measure {} {
  sta::worst_slack_cmd max
  set corners {}
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} {
      error "port_leaves: no clk arrival at [get_full_name $pin]"
    }
    if {![llength $corners]} {
      set corners [lsort [dict keys [dict get $times clk]]]
      if {[llength $corners] < 2} {
        error "port_leaves: clk is timed at [llength $corners] corner, where SS and FF are needed"
      }
    }
    lappend arrivals [list $pin [lmap corner $corners {sta::time_sta_ui [dict get $times clk $corner]}]]
  }
  set means [lmap index [lsearch -all $corners *] {
    expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1 $index}]] / double([llength $arrivals])}
  }]
  set current {}
  foreach entry $arrivals {
    lassign $entry pin values
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} continue
    dict set current [pin_name $iterm] [lmap value $values mean $means {expr {$value - $mean}}]
  }
  return [list $corners $means $arrivals $current]
}

set block [ord::get_db_block]

# A port register as the check counts it: an input port other than scan_en reaches one of its data pins (scan_en is
# held in the check's functional mode and free here), or its output reaches an output port.
set port_registers {}
set inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports scan_en]]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && $iterm ne ""} {
    dict set port_registers [[$iterm getInst] getName] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && $iterm ne ""} {
    dict set port_registers [[$iterm getInst] getName] 1
  }
}

# FIRST-LEVEL NETS
# The late port registers at FF hang under leaf buffers at the far end of a long first-level clock net: after the
# first ECO's branch balance, clk_gated_13's net from clkbuf_1_0_0 spreads its 13 leaf buffers' inputs over 53.4 ps at
# SS along 80 um of the tile column (closure record, Leaf ECO: the port registers' leaves). Wire delay does not shrink
# at FF as cell delay does, so those leaves come later still against the mean there, and no edit below a leaf buffer
# mends that. Such a net is split: the loads in its later half move to a new buffer of the net's driver's master,
# placed among them and fed from the net ahead of that driver, so that the long wire carries one load instead of
# several. The split is timed at once, with placement estimates for the nets that it changed and sign-off's
# extraction for the rest, and kept only if the port registers below the net come nearer the mean and the others stay
# inside the window or within others_slack of their worst before (the mean moves with the split: on the tile-pin ECO's
# database a first version, which allowed no growth at all, refused a split that took the net's two port registers
# from 34.6 to 6.6 ps because the worst elsewhere moved by less than 0.1 ps). PORT_LEAVES_DRY skips this section,
# which edits to measure.
namespace eval ::port_leaves {
  variable split_spread 20.0
  variable split_least 4
  variable estimate_layer M5
  variable others_slack 1.0
  variable timed [expr {![info exists ::env(PORT_LEAVES_DRY)]}]
}

# Sign-off's extraction (::eco_spef, slow and fast) for every net but those named, whose pins an edit changed: these
# get a placement estimate. Read over a design-wide estimate, the extraction leaves a net that is not in it with no
# wire at all, so each named net is estimated on its own after the read. The estimate takes the clock wires' RC from
# estimate_layer: the routed first-level nets lie on M4 and M5 (clknet_1_0_0_clk_gated_13 of the closing ECO: 91 um on
# M4, 86 um on M5, 1 um below), whose resistance is 19 to 20 ohm/um, where the platform's clock estimate takes 51.
proc ::port_leaves::reload {changed} {
  variable estimate_layer
  lassign $::eco_spef slow fast
  estimate_parasitics -placement
  read_spef -corner slow $slow
  read_spef -corner fast $fast
  set_wire_rc -clock -layer $estimate_layer
  foreach name [lsort -unique $changed] {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      error "port_leaves: no net $name to estimate"
    }
    est::estimate_parasitic_net $net
  }
  # Arrivals are read from the timing graph's vertices, which only a timing query brings up to date.
  sta::worst_slack_cmd max
}

proc ::port_leaves::ports_worst {current pins} {
  set values {}
  foreach pin $pins {
    if {[dict exists $current $pin]} {
      lappend values {*}[dict get $current $pin]
    }
  }
  return [worst $values]
}

# A trial of one clock edit: move the input iterm to the net named, time it with estimates for the two nets that it
# changes, and return each named register's offset as the arithmetic has it (current) plus what the trial changed
# against the arrivals last measured (measured), and those timed arrivals. The edit stays; undo_trial takes it back,
# and a kept trial's timed arrivals become the ones measured for the next.
proc ::port_leaves::trial {iterm net names current measured} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  reload [concat $::stale [list [$old getName] [$net getName]]]
  lassign [measure] corners means arrivals timed
  set values {}
  set raw {}
  foreach name $names {
    dict set values $name [lmap value [dict get $current $name] now [dict get $timed $name] then \
      [dict get $measured $name] {expr {$value + $now - $then}}]
    dict set raw $name [dict get $timed $name]
  }
  return [list $old $values $raw]
}

# The port registers not among the names.
proc ::port_leaves::others {ports names} {
  set skip {}
  foreach name $names {
    dict set skip $name 1
  }
  set others {}
  foreach pin $ports {
    if {![dict exists $skip $pin]} {
      lappend others $pin
    }
  }
  return $others
}

proc ::port_leaves::undo_trial {iterm old} {
  $iterm disconnect
  $iterm connect $old
  reload $::stale
}

set splits 0
set stale {}
if {![info exists ::env(PORT_LEAVES_DRY)]} {
  lassign [::port_leaves::measure] corners means arrivals current
  set slow [lsearch -exact $corners slow]
  if {$slow < 0} {
    error "port_leaves: no corner named slow among $corners"
  }
  set port_pins {}
  set port_iterms {}
  foreach name [dict keys $port_registers] {
    set clock [[$block findInst $name] findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set pin [::port_leaves::pin_name $clock]
    if {[dict exists $current $pin]} {
      lappend port_pins $pin
      dict set port_iterms $pin $clock
    }
  }
  set seen {}
  foreach pin [lsort $port_pins] {
    if {[tcl::mathfunc::max {*}[dict get $current $pin]] <= $::port_leaves::window} continue
    set leaf [::port_leaves::driver [[dict get $port_iterms $pin] getNet]]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    set first_net [[$leaf findITerm A] getNet]
    if {$first_net eq "NULL" || [dict exists $seen [$first_net getName]]} continue
    dict set seen [$first_net getName] 1
    set first [::port_leaves::driver $first_net]
    if {$first eq "" || ![string match BUF* [[$first getMaster] getName]]} continue
    set ahead [[$first findITerm A] getNet]
    if {$ahead eq "NULL"} continue

    # The loads on the first-level net by their input arrival at SS.
    set loads {}
    set buffers 0
    foreach iterm [$first_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set times [::clock_arrival::at_vertex [lindex [[get_pins [::port_leaves::pin_name $iterm]] vertices] 0] rise]
      if {![dict exists $times clk]} continue
      lappend loads [list $iterm [sta::time_sta_ui [dict get $times clk slow]]]
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
    }
    set times [lmap load $loads {lindex $load 1}]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    if {$buffers < $::port_leaves::split_least || $spread < $::port_leaves::split_spread} {
      puts [format "port_leaves: %s stays whole, %d leaf buffers with inputs over %.1f ps at SS" \
        [$first_net getName] $buffers $spread]
      continue
    }
    set middle [expr {([tcl::mathfunc::max {*}$times] + [tcl::mathfunc::min {*}$times]) / 2.0}]
    set far {}
    foreach load $loads {
      if {[lindex $load 1] > $middle} {
        lappend far [lindex $load 0]
      }
    }

    # The registers below the net before the split, port registers among them.
    set below [::port_leaves::below $first_net $current]
    set below_ports {}
    foreach name $below {
      if {[dict exists $port_iterms $name]} {
        lappend below_ports $name
      }
    }
    set before_local [::port_leaves::ports_worst $current $below_ports]
    set before_all [::port_leaves::ports_worst $current $port_pins]

    set xs [lmap iterm $far {lindex [::port_leaves::centre [$iterm getInst]] 0}]
    set ys [lmap iterm $far {lindex [::port_leaves::centre [$iterm getInst]] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set serial [::port_leaves::free_serial $block clk_first]
    set net [odb::dbNet_create $block clk_first_net_$serial]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$first getMaster] clk_first_$serial]
    [$buffer findITerm A] connect $ahead
    [$buffer findITerm Y] connect $net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    ::port_leaves::reload [concat $stale [list [$ahead getName] [$first_net getName] [$net getName]]]
    lassign [::port_leaves::measure] corners means arrivals after
    set after_local [::port_leaves::ports_worst $after $below_ports]
    set after_all [::port_leaves::ports_worst $after $port_pins]
    set far_after {}
    foreach iterm $far {
      set times [::clock_arrival::at_vertex [lindex [[get_pins [::port_leaves::pin_name $iterm]] vertices] 0] rise]
      lappend far_after [sta::time_sta_ui [dict get $times clk slow]]
    }
    if {[info exists ::env(PORT_LEAVES_DEBUG)]} {
      report_net -digits 4 [$ahead getName]
      report_net -digits 4 [$net getName]
      foreach name [list [$buffer getName]/A [$buffer getName]/Y] {
        puts "port_leaves: $name [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]"
      }
    }
    set far_before [lmap load $loads {expr {[lindex $load 1] > $middle ? [lindex $load 1] : [continue]}}]
    puts [format "port_leaves: the moved loads' inputs at SS from %.1f to %.1f ps before the split, %.1f to %.1f ps\
      after it (estimates)" [tcl::mathfunc::min {*}$far_before] [tcl::mathfunc::max {*}$far_before] \
      [tcl::mathfunc::min {*}$far_after] [tcl::mathfunc::max {*}$far_after]]
    set spans {}
    foreach values [list $current $after] {
      lappend spans [join [lmap corner $corners index [lsearch -all $corners *] {
        format "%s at %s" [::port_leaves::span [lmap pin $below_ports {lindex [dict get $values $pin] $index}]] $corner
      }] {, }]
    }
    set summary [format "%d of its %d loads (%.1f ps of spread at SS) to %s at (%.1f, %.1f), fed from %s: its %d port\
      registers from %.1f ps (%s) to %.1f ps (%s), all port registers from %.1f to %.1f ps" [llength $far] \
      [llength $loads] $spread [$buffer getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$ahead getName] \
      [llength $below_ports] $before_local [lindex $spans 0] $after_local [lindex $spans 1] $before_all $after_all]
    set others [::port_leaves::others $port_pins $below_ports]
    set others_now [::port_leaves::ports_worst $current $others]
    set others_then [::port_leaves::ports_worst $after $others]
    if {$after_local < $before_local
        && $others_then <= max($others_now + $::port_leaves::others_slack, $::port_leaves::window)} {
      puts "port_leaves: [$first_net getName] split, $summary"
      set current $after
      lappend stale [$ahead getName] [$first_net getName] [$net getName]
      incr splits
      continue
    }
    puts "port_leaves: [$first_net getName] kept whole, since splitting it would move $summary"
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $first_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    ::port_leaves::reload $stale
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  utl::info FLW 945 "port_leaves: $splits first-level clock nets split"
}

lassign [::port_leaves::measure] corners means arrivals current
set measured $current
puts "port_leaves: [llength $arrivals] clk register pins, mean [join [lmap corner $corners mean $means {
  format {%.1f ps at %s} $mean $corner}] {, }]"

# PAD DELAY
# What one pad adds at each corner, from the padding buffers that the tree already has: the median of their delays.
set delays [lmap corner $corners {list}]
foreach inst [$block getInsts] {
  if {![string match clk_pad_* [$inst getName]]} continue
  set times {}
  foreach pin {A Y} {
    lappend times [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/$pin] vertices] 0] rise]
  }
  lassign $times in out
  if {![dict exists $in clk] || ![dict exists $out clk]} continue
  foreach corner $corners index [lsearch -all $corners *] {
    lset delays $index end+1 [sta::time_sta_ui [expr {[dict get $out clk $corner] - [dict get $in clk $corner]}]]
  }
}
if {![llength [lindex $delays 0]]} {
  error "port_leaves: no padding buffer of clk to measure a pad's delay on"
}
set steps [lmap values $delays {lindex [lsort -real $values] [expr {[llength $values] / 2}]}]
puts "port_leaves: a pad adds [join [lmap corner $corners step $steps {format {%.1f ps at %s} $step $corner}] {, }]\
  (median of [llength [lindex $delays 0]] padding buffers)"

# PORT REGISTERS BY LEAF
set leaves {}
set clock_iterms {}
foreach name [lsort [dict keys $port_registers]] {
  set clock [[$block findInst $name] findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set pin [::port_leaves::pin_name $clock]
  if {![dict exists $current $pin]} continue
  dict lappend leaves [[$clock getNet] getName] $pin
  dict set clock_iterms $pin $clock
}
set ports [dict keys $clock_iterms]
foreach corner $corners index [lsearch -all $corners *] {
  puts "port_leaves: [llength $ports] port registers of clk,\
    [::port_leaves::span [lmap pin $ports {lindex [dict get $current $pin] $index}]] from the mean at $corner"
}

# EARLY LEAVES
# A pad ahead of a leaf buffer delays every register below it, far buffers included. A leaf takes the number of pads,
# up to pad_limit, that brings the port registers below it nearest the mean, so long as none then lies more than the
# window late. The earliest leaves come first, until the pads reach pad_budget, since the top has few cells to spare.
set ranked {}
dict for {net_name pins} $leaves {
  lappend ranked [list [tcl::mathfunc::min {*}[concat {*}[lmap pin $pins {dict get $current $pin}]]] $net_name]
}
set pads {}
foreach entry [lsort -real -index 0 $ranked] {
  set net [$block findNet [lindex $entry 1]]
  set leaf [::port_leaves::driver $net]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
  set under [::port_leaves::below $net $current]
  set under_ports {}
  foreach pin $under {
    if {[dict exists $clock_iterms $pin]} {
      lappend under_ports $pin
    }
  }
  set now [::port_leaves::worst [concat {*}[lmap pin $under_ports {dict get $current $pin}]]]
  if {$now <= $::port_leaves::window} continue
  set chosen 0
  set best $now
  for {set count 1} {$count <= $::port_leaves::pad_limit} {incr count} {
    set moved [concat {*}[lmap pin $under_ports {::port_leaves::plus [dict get $current $pin] $steps $count}]]
    if {[tcl::mathfunc::max {*}$moved] > $::port_leaves::window} break
    if {[::port_leaves::worst $moved] < $best} {
      set chosen $count
      set best [::port_leaves::worst $moved]
    }
  }
  if {!$chosen || [tcl::mathop::+ $chosen {*}[dict values $pads]] > $::port_leaves::pad_budget} continue
  dict set pads [$leaf getName] $chosen
  foreach pin $under {
    dict set current $pin [::port_leaves::plus [dict get $current $pin] $steps $chosen]
  }
  puts [format "port_leaves: leaf %s, %d port registers of %d registers below it within %.1f ps, %d pads, then\
    %.1f ps" [$leaf getName] [llength $under_ports] [llength $under] $now $chosen $best]
}

# NEARBY LEAVES
# A leaf here is a buffer's clock net with clk registers on it, and the arrival that it offers is its registers'
# mean, pads included. A port register that is still off the mean takes the nearest leaf of its own gate within
# reach whose arrival lies inside the window less 5 ps at every corner. A padded leaf neither gives nor takes one,
# and a leaf takes at most move_limit, so that its own arrival stays about where it was.
set padded_nets {}
dict for {name count} $pads {
  dict set padded_nets [[[[$block findInst $name] findITerm Y] getNet] getName] 1
}
set offers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [dict exists $padded_nets [$net getName]]} continue
  set leaf [::port_leaves::driver $net]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
  set sums [lmap corner $corners {expr 0.0}]
  set places {}
  foreach iterm [$net getITerms] {
    set pin [::port_leaves::pin_name $iterm]
    if {![$iterm isInputSignal] || ![dict exists $current $pin]} continue
    set sums [lmap sum $sums value [dict get $current $pin] {expr {$sum + $value}}]
    lappend places [::port_leaves::centre [$iterm getInst]]
  }
  if {![llength $places]} continue
  set arrival [lmap sum $sums {expr {$sum / [llength $places]}}]
  if {[::port_leaves::worst $arrival] > $::port_leaves::window - 5.0} continue
  dict lappend offers [::port_leaves::gate $net] [list $net $arrival $places]
}

set moves {}
set targets {}
foreach pin $ports {
  set values [dict get $current $pin]
  if {[::port_leaves::worst $values] <= $::port_leaves::window} continue
  set iterm [dict get $clock_iterms $pin]
  set own [$iterm getNet]
  if {[dict exists $padded_nets [$own getName]]} continue
  set place [::port_leaves::centre [$iterm getInst]]
  set chosen ""
  set nearest $::port_leaves::reach
  foreach offer [expr {[dict exists $offers [::port_leaves::gate $own]] ? [dict get $offers [::port_leaves::gate $own]] : {}}] {
    lassign $offer net arrival places
    if {[$net getName] eq [$own getName]} continue
    if {[dict exists $targets [$net getName]] && [dict get $targets [$net getName]] >= $::port_leaves::move_limit} continue
    foreach other $places {
      set distance [::port_leaves::distance $place $other]
      if {$distance < $nearest} {
        set nearest $distance
        set chosen [list $net $arrival]
      }
    }
  }
  if {$chosen eq ""} {
    puts "port_leaves: $pin stays at [join [lmap value $values {format %+.1f $value}] /] ps ([join $corners /]), no leaf\
      of its gate within $::port_leaves::reach um lies near the mean"
    continue
  }
  lassign $chosen net arrival
  lappend moves [list $iterm $net]
  dict incr targets [$net getName]
  dict set current $pin $arrival
  puts [format "port_leaves: %s from %s (%s ps) to %s (%s ps, %s), %.1f um away" $pin [$own getName] \
    [join [lmap value $values {format %+.1f $value}] /] [$net getName] \
    [join [lmap value $arrival {format %+.1f $value}] /] [join $corners /] $nearest]
}

# LATE LEAVES
# A late port register that found no leaf mostly sits under a far buffer (clk_leaf_*) of cts_repair.tcl, or under a
# repeater of the first ECO (clk_split_*). Its leaf buffer takes its input one level up the tree, ahead of the buffer
# that drives it, which saves at least that buffer's delay, if its registers then lie nearer the mean and none too
# early. The edit is made and timed at once, with estimates for the two nets that it changes, and taken back if it
# fails that or takes another port register outside the window, or more than others_slack further outside (the mean
# moves with every edit): the net ahead carries other branches, whose arrivals its new load and its estimate move too
# (on the closing ECO's database, three scan pipeline registers under clk_split_net_1 came 12 ps later than the
# arithmetic had them). Under PORT_LEAVES_DRY, which edits nothing, none may lie too early even with no wire to the
# leaf buffer, a bound that refused every late leaf of the first ECO's round 0. A leaf whose net takes a moved
# register keeps its input.
set moving {}
foreach move $moves {
  dict set moving [::port_leaves::pin_name [lindex $move 0]] 1
}
set retaps {}
set tried {}
foreach pin $ports {
  if {[tcl::mathfunc::max {*}[dict get $current $pin]] <= $::port_leaves::window} continue
  set net [[dict get $clock_iterms $pin] getNet]
  set far [::port_leaves::driver $net]
  if {$far eq "" || ![string match BUF* [[$far getMaster] getName]]} continue
  if {[dict exists $tried [$far getName]] || [dict exists $targets [$net getName]]
      || [dict exists $padded_nets [$net getName]]} continue
  dict set tried [$far getName] 1
  set parent [::port_leaves::driver [[$far findITerm A] getNet]]
  if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} continue
  set times {}
  foreach pin [list [$parent getName]/A [$parent getName]/Y [$far getName]/A] {
    lappend times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  }
  lassign $times in out far_in
  set saving [lmap corner $corners {
    sta::time_sta_ui [expr {[dict get $out clk $corner] - [dict get $in clk $corner]}]
  }]
  # The new wire from the net ahead to the far buffer is not known before the reroute. With none at all, the far
  # buffer would gain its whole input path from that net, and even then none of its registers may lie too early.
  set bound [lmap corner $corners {
    sta::time_sta_ui [expr {[dict get $far_in clk $corner] - [dict get $in clk $corner]}]
  }]
  set under {}
  foreach name [::port_leaves::below $net $current] {
    if {![dict exists $moving $name]} {
      lappend under $name
    }
  }
  set old [concat {*}[lmap name $under {dict get $current $name}]]
  set new [concat {*}[lmap name $under {::port_leaves::plus [dict get $current $name] $saving -1}]]
  set earliest [concat {*}[lmap name $under {::port_leaves::plus [dict get $current $name] $bound -1}]]
  if {$::port_leaves::timed && [::port_leaves::worst $new] < [::port_leaves::worst $old]} {
    set input [$far findITerm A]
    set ahead_net [[$parent findITerm A] getNet]
    set others [::port_leaves::others $ports $under]
    lassign [::port_leaves::trial $input $ahead_net [concat $under $others] $current $measured] was values raw
    set timed [concat {*}[lmap name $under {dict get $values $name}]]
    set others_now [::port_leaves::ports_worst $current $others]
    set others_then [::port_leaves::ports_worst $values $others]
    if {[::port_leaves::worst $timed] >= [::port_leaves::worst $old]
        || [tcl::mathfunc::min {*}$timed] < -$::port_leaves::window
        || $others_then > max($others_now + $::port_leaves::others_slack, $::port_leaves::window)} {
      puts [format "port_leaves: leaf buffer %s keeps its input, ahead of %s its registers would lie from %.1f to\
        %+.1f ps (timed with estimates), against %.1f ps now, and the other port registers within %.1f ps, against\
        %.1f ps now" [$far getName] [$parent getName] [tcl::mathfunc::min {*}$timed] [tcl::mathfunc::max {*}$timed] \
        [::port_leaves::worst $old] $others_then $others_now]
      ::port_leaves::undo_trial $input $was
      continue
    }
    lappend ::stale [$was getName] [$ahead_net getName]
    dict for {name value} $values {
      dict set current $name $value
      dict set measured $name [dict get $raw $name]
    }
    dict set retaps [$far getName] $ahead_net
    puts [format "port_leaves: leaf buffer %s takes its input ahead of %s, its %d registers from %.1f to %.1f ps\
      (timed with estimates)" [$far getName] [$parent getName] [llength $under] [::port_leaves::worst $old] \
      [::port_leaves::worst $timed]]
    continue
  }
  if {[::port_leaves::worst $new] >= [::port_leaves::worst $old]
      || [tcl::mathfunc::min {*}$earliest] < -$::port_leaves::window} {
    puts [format "port_leaves: leaf buffer %s keeps its input, ahead of %s its registers would lie within %.1f ps,\
      and with no new wire as early as %.1f ps" [$far getName] [$parent getName] [::port_leaves::worst $new] \
      [tcl::mathfunc::min {*}$earliest]]
    continue
  }
  dict set retaps [$far getName] [[$parent findITerm A] getNet]
  foreach name $under {
    dict set current $name [::port_leaves::plus [dict get $current $name] $saving -1]
  }
  puts [format "port_leaves: leaf buffer %s takes its input ahead of %s, its %d registers from %.1f to %.1f ps" \
    [$far getName] [$parent getName] [llength $under] [::port_leaves::worst $old] [::port_leaves::worst $new]]
}

# LATE REGISTERS
# A port register still late after the above, under a leaf buffer that keeps its input, takes its clock from that
# buffer's input net itself, which saves it the buffer's delay and leaves the buffer's other registers where they
# are. The move is made and timed at once, as above, and kept if the register comes nearer the mean and none on the
# leaf lies too early; under PORT_LEAVES_DRY the register may not lie too early even at the net driver's output.
set retapped_nets {}
dict for {name net} $retaps {
  dict set retapped_nets [[[[$block findInst $name] findITerm Y] getNet] getName] 1
}
set lifted 0
foreach pin $ports {
  set values [dict get $current $pin]
  if {[tcl::mathfunc::max {*}$values] <= $::port_leaves::window || [dict exists $moving $pin]} continue
  set iterm [dict get $clock_iterms $pin]
  set net [$iterm getNet]
  if {[dict exists $padded_nets [$net getName]] || [dict exists $retapped_nets [$net getName]]} continue
  set leaf [::port_leaves::driver $net]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
  set ahead [[$leaf findITerm A] getNet]
  if {$ahead eq "NULL"} continue
  set source ""
  foreach member [$ahead getITerms] {
    if {[$member isOutputSignal]} {
      set source [::port_leaves::pin_name $member]
    }
  }
  if {$source eq ""} continue
  set times {}
  foreach name [list [$leaf getName]/A [$leaf getName]/Y $source] {
    lappend times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  }
  lassign $times in out driver_arrival
  set saving [lmap corner $corners {sta::time_sta_ui [expr {[dict get $out clk $corner] - [dict get $in clk $corner]}]}]
  set bound [lmap corner $corners mean $means {
    expr {[sta::time_sta_ui [dict get $driver_arrival clk $corner]] - $mean}
  }]
  set new [::port_leaves::plus $values $saving -1]
  if {$::port_leaves::timed && [::port_leaves::worst $new] < [::port_leaves::worst $values]} {
    set names [lsort -unique [concat [list $pin] [::port_leaves::below $net $current]]]
    set names [lmap name $names {expr {[dict exists $moving $name] && $name ne $pin ? [continue] : $name}}]
    set others [::port_leaves::others $ports $names]
    lassign [::port_leaves::trial $iterm $ahead [concat $names $others] $current $measured] was timed raw
    set own [dict get $timed $pin]
    set all [concat {*}[lmap name $names {dict get $timed $name}]]
    set others_now [::port_leaves::ports_worst $current $others]
    set others_then [::port_leaves::ports_worst $timed $others]
    if {[::port_leaves::worst $own] >= [::port_leaves::worst $values]
        || [tcl::mathfunc::min {*}$all] < -$::port_leaves::window
        || $others_then > max($others_now + $::port_leaves::others_slack, $::port_leaves::window)} {
      puts [format "port_leaves: %s stays under %s, ahead of it at %s ps (%s, timed with estimates), its leaf's\
        registers then from %.1f to %+.1f ps, the other port registers within %.1f ps, against %.1f ps now" $pin \
        [$leaf getName] [join [lmap value $own {format %+.1f $value}] /] [join $corners /] \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $others_then $others_now]
      ::port_leaves::undo_trial $iterm $was
      continue
    }
    lappend ::stale [$was getName] [$ahead getName]
    dict for {name value} $timed {
      dict set current $name $value
      dict set measured $name [dict get $raw $name]
    }
    lappend moves [list $iterm $ahead]
    dict set moving $pin 1
    incr lifted
    puts [format "port_leaves: %s takes its clock ahead of %s (%s ps, %s, timed with estimates), from %.1f to %.1f ps" \
      $pin [$leaf getName] [join [lmap value $own {format %+.1f $value}] /] [join $corners /] \
      [::port_leaves::worst $values] [::port_leaves::worst $own]]
    continue
  }
  if {[::port_leaves::worst $new] >= [::port_leaves::worst $values]
      || [tcl::mathfunc::min {*}$bound] < -$::port_leaves::window} {
    puts [format "port_leaves: %s stays under %s, ahead of it within %.1f ps, and with no new wire as early as %.1f\
      ps" $pin [$leaf getName] [::port_leaves::worst $new] [tcl::mathfunc::min {*}$bound]]
    continue
  }
  lappend moves [list $iterm $ahead]
  dict set moving $pin 1
  dict set current $pin $new
  incr lifted
  puts [format "port_leaves: %s takes its clock ahead of %s (%s ps, %s), from %.1f to %.1f ps" $pin [$leaf getName] \
    [join [lmap value $new {format %+.1f $value}] /] [join $corners /] [::port_leaves::worst $values] \
    [::port_leaves::worst $new]]
}

if {$::port_leaves::timed} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# PREDICTION
# The mean moves with every register that moves, the non-port ones included.
set count [llength $arrivals]
set drift [lmap corner $corners {expr 0.0}]
foreach entry $arrivals {
  lassign $entry pin values
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq "" || ![dict exists $current [::port_leaves::pin_name $iterm]]} continue
  set now [dict get $current [::port_leaves::pin_name $iterm]]
  set drift [lmap sum $drift value $values mean $means shifted $now {
    expr {$sum + ($shifted - ($value - $mean)) / $count}
  }]
}
foreach corner $corners index [lsearch -all $corners *] {
  puts "port_leaves: predicted [::port_leaves::span [lmap pin $ports {
    expr {[lindex [dict get $current $pin] $index] - [lindex $drift $index]}}]] from the mean at $corner\
    (the mean moves [format %+.2f [lindex $drift $index]] ps)"
}
utl::info FLW 943 "port_leaves: [dict size $pads] leaves to pad with [tcl::mathop::+ 0 {*}[dict values $pads]] pads,\
  [llength $moves] port registers to move to another leaf ($lifted of them to the net ahead of their own leaf\
  buffer), [dict size $retaps] leaf buffers to take their input one level up"

# EDITS
# PORT_LEAVES_DRY stops here, after the report.
if {![info exists ::env(PORT_LEAVES_DRY)]} {
  # A pad goes beside its leaf buffer, and the ECO legalizes it.
  set master [[ord::get_db] findMaster $::port_leaves::pad_master]
  dict for {name count} $pads {
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    lassign [$leaf getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set serial [::port_leaves::free_serial $block clk_leaf_pad]
      set net [odb::dbNet_create $block clk_leaf_pad_net_$serial]
      $net setSigType CLOCK
      set pad [odb::dbInst_create $block $master clk_leaf_pad_$serial]
      [$pad findITerm A] connect [$input getNet]
      [$pad findITerm Y] connect $net
      $input disconnect
      $input connect $net
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
    }
  }

  # A leaf buffer that a move leaves without loads goes too.
  set emptied {}
  foreach move $moves {
    lassign $move iterm net
    dict set emptied [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $net
  }
  dict for {name net} $retaps {
    set input [[$block findInst $name] findITerm A]
    $input disconnect
    $input connect $net
  }
  set removed 0
  foreach name [dict keys $emptied] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
    set leaf [::port_leaves::driver $net]
    if {$leaf eq ""} continue
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
    incr removed
  }
  global_connect
  utl::info FLW 944 "port_leaves: [tcl::mathop::+ 0 {*}[dict values $pads]] pads added, [llength $moves] port registers\
    moved, [dict size $retaps] leaf buffers moved up, $removed emptied leaf buffers removed"
}
