# Repair of a routed block, timed with sign-off's parasitics. With nothing to repair the database is written as it
# was read. ECO_CLOCK_TCL may name a script of clock edits, which runs in a round of its own (round 0) with its
# reroute and extraction, so that the repair rounds after it time the edited tree on its routed wires; ECO_SETUP_MARGIN
# (ps) and ECO_SLEW_MARGIN (percent) leave room for the reroute, which the repair cannot see. Each round ends in
# extraction and timing, and another repair round follows while failures remain, up to ECO_ROUNDS (default 1).
# ECO_GRID_TCL may name edits of the power grid, made in round 0 too. ECO_REPAIR_TCL may name the block's own
# repairs, sourced in each repair round ahead of the flow's. Each of the three may name several scripts, sourced in
# order. ECO_DRT_END_ITER (default 64, the router's own) bounds the passes of each round's detailed route. ECO_SDC names
# one or more SDC files, read in order. With ECO_SDC_AFTER_PARASITICS = 1 they are read after the parasitics, so that the SDC picks its port reference
# on the extracted clock tree, as sign-off and the top's views do; the parasitics are then read again, since a load
# that the SDC sets after them is timed wrongly until they are. With ECO_MARKERS = 1 the markers of the last detailed
# route (ECO_DRC_REPORT before the first round, the round's own report after it) count among the failures, so that
# markers alone start a round and keep the rounds going.
# With ECO_CHECKPOINT_DIR set, each round that ends leaves its database, constraints, extraction and route report
# there, with a record of the round and of ECO_CHECKPOINT_KEY (the sha256 of the stage's inputs). A run that finds a
# record with its own key starts from that round's end instead of from ECO_SOURCE, so that a stage that was stopped
# repeats only the round that it was in. A record with another key is removed.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_resume_round -1
set eco_checkpoint_dir [expr {[info exists ::env(ECO_CHECKPOINT_DIR)] ? $::env(ECO_CHECKPOINT_DIR) : ""}]
if {$eco_checkpoint_dir ne ""} {
  if {![info exists ::env(ECO_CHECKPOINT_KEY)] || [string length $::env(ECO_CHECKPOINT_KEY)] < 16} {
    error "eco: ECO_CHECKPOINT_DIR is set without an ECO_CHECKPOINT_KEY"
  }
  set eco_checkpoint_record $eco_checkpoint_dir/round.txt
  if {[file readable $eco_checkpoint_record]} {
    set stream [open $eco_checkpoint_record]
    set record [read $stream]
    close $stream
    if {[llength $record] != 4 || [lindex $record 0] ne "key" || [lindex $record 2] ne "round"
        || ![string is integer -strict [lindex $record 3]]} {
      error "eco: cannot read the round record $eco_checkpoint_record"
    }
    if {[lindex $record 1] eq $::env(ECO_CHECKPOINT_KEY)} {
      set eco_resume_round [lindex $record 3]
      utl::info FLW 920 "eco: resuming after round $eco_resume_round from $eco_checkpoint_dir"
    } else {
      utl::info FLW 921 "eco: the round record in $eco_checkpoint_dir is of other inputs and is removed"
      file delete -force $eco_checkpoint_dir
    }
  }
}
if {$eco_resume_round >= 0} {
  read_db $eco_checkpoint_dir/6_1_fill.odb
  file copy -force $eco_checkpoint_dir/6_0_eco_drc.rpt $::env(REPORTS_DIR)/6_0_eco_drc.rpt
} else {
  read_db $::env(ECO_SOURCE)/6_final.odb
}
set ::clock_tree_built 1
set sdc_after_parasitics [expr {[info exists ::env(ECO_SDC_AFTER_PARASITICS)] && $::env(ECO_SDC_AFTER_PARASITICS)}]
if {!$sdc_after_parasitics} {
  foreach sdc $::env(ECO_SDC) {
    read_sdc $sdc
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
# PARASITICS
# Read with extraction alone, a net that the repair makes has no parasitics until the next extraction, so the repair
# takes it for a wire of no length and sizes its driver for the pins alone: in the third top ECO, round 1's
# repair_design drove 21 fF with a BUFx2 and its hold repair drove 30 fF with an HB2xp67 (591 ps of slew once routed,
# setup -367.1 ps). A placement estimate for every net, with the extraction read over it, leaves each extracted net
# as it was and gives the nets that the repair makes, or whose driver it changes, an estimate. The estimate then
# follows every edit of the database, and the repair commands stop (EST-0104, inconsistent parasitics state) on edits
# made outside them, such as the sizing of ECO_REPAIR_TCL, so the parasitics are read again ahead of the repair.
proc eco_read_parasitics {slow fast} {
  set ::eco_spef [list $slow $fast]
  estimate_parasitics -placement
  read_spef -corner slow $slow
  read_spef -corner fast $fast
}
if {$eco_resume_round >= 0} {
  eco_read_parasitics $eco_checkpoint_dir/6_0_eco.spef $eco_checkpoint_dir/6_0_eco.spef
} else {
  eco_read_parasitics $::env(ECO_PARASITICS)/SS.spef $::env(ECO_PARASITICS)/FF.spef
}
if {$sdc_after_parasitics} {
  foreach sdc $::env(ECO_SDC) {
    read_sdc $sdc
  }
  eco_read_parasitics {*}$::eco_spef
}

# WHAT FAILS
# ECO_HOLD_MARGIN (ps, default 0) asks for hold slack beyond sign-off's.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set ::eco_markers [expr {[info exists ::env(ECO_MARKERS)] && $::env(ECO_MARKERS)}]
# The markers in a detailed route report; a report that cannot be read fails the stage.
proc eco_marker_count {report} {
  if {![file readable $report]} {
    error "eco: no detailed route report at $report"
  }
  set stream [open $report]
  set markers 0
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $stream
  return $markers
}
proc eco_failures {hold_margin {report ""}} {
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set failures [list \
    setup [sta::endpoint_violation_count max] \
    hold [expr {$hold < $hold_margin ? max(1, [sta::endpoint_violation_count min]) : 0}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
  if {$::eco_markers} {
    lappend failures markers [expr {$report eq "" ? 0 : [eco_marker_count $report]}]
  }
  return $failures
}
proc eco_count {failures} {
  set total 0
  foreach {kind count} $failures {
    incr total $count
  }
  return $total
}
proc eco_summary {when failures} {
  utl::info FLW 910 [format "eco: %s, %s; worst setup %.1f ps, hold %.1f ps" $when \
    [join [lmap {kind count} $failures { list $kind $count }] {, }] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
if {$eco_resume_round >= 0} {
  set failures [eco_failures $hold_margin $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
  eco_summary "round $eco_resume_round, extracted, read back" $failures
} else {
  set failures [eco_failures $hold_margin \
    [expr {[info exists ::env(ECO_DRC_REPORT)] ? $::env(ECO_DRC_REPORT) : ""}]]
  eco_summary before $failures
}
set clock_edits [expr {[info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""}]
set grid_edits [expr {[info exists ::env(ECO_GRID_TCL)] && $::env(ECO_GRID_TCL) ne ""}]

if {$eco_resume_round < 0 && ![eco_count $failures] && !$clock_edits && !$grid_edits} {
  utl::info FLW 911 "eco: nothing to repair, the routed database is written unchanged"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  # A later stage reads this stage's route report, which then is the one the database came with.
  if {[info exists ::env(ECO_DRC_REPORT)] && $::env(ECO_DRC_REPORT) ne ""} {
    file copy -force $::env(ECO_DRC_REPORT) $::env(REPORTS_DIR)/6_0_eco_drc.rpt
  } else {
    close [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt w]
  }
  exit
}

# REPAIR SETTINGS
set block [ord::get_db_block]
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  return [lsort [concat $pins [lmap term [$net getBTerms] { $term getName }]]]
}

# Detailed routing of an ECO can stop with DRT-1231 (a pin without access point) on a net that was not touched.
# The nets that the message names lose their wires too, and routing runs again, at most three times. The error that
# detailed_route raises carries the code alone ("DRT-1231" in the leaf ECO's first run, whose router named
# u_mux.mux_zst_q[345]/SE only in its log), so the pins are read back from the stage's log, after a second for the log
# to catch up.
proc eco_access_pins {} {
  set pins {}
  if {![info exists ::env(LOG_DIR)] || ![info exists ::env(RUN_LOG_NAME_STEM)]} {
    return $pins
  }
  set path $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  if {![file readable $path]} {
    return $pins
  }
  after 1000
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return [lsort -unique $pins]
}

proc eco_named_nets {block message} {
  set named {}
  foreach token [regexp -all -inline {[^\s,;:'"()]+} $message] {
    set net [$block findNet $token]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $token]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set named [$net getName] $net
    }
  }
  return $named
}

source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
# The delay cells serve hold repair alone. Left free for repair_design, they became long-wire buffers: an HB1xp67
# drove 27 fF at 522 ps of slew into scan_pipe_in_q[23] (top-route-5 ECO, setup -226.6 ps).
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
set eco_end_iter [expr {[info exists ::env(ECO_DRT_END_ITER)] ? $::env(ECO_DRT_END_ITER) : 64}]

# repair_timing -hold leaves a few endpoints in every round (RSZ-0064): after the second top ECO, hold missed by 12.8 ps
# at 10 input registers whose paths kept 214 ps of setup slack. A delay cell ahead of each such data pin mends it,
# where the pin keeps setup_room (ps) of setup slack; the cell is the smallest whose delay at the slow corner covers
# the miss (the LVT SS Liberty gives HB1xp67 21 ps, HB2xp67 31 ps and HB3xp67 42 ps rising, at 10 ps of input slew
# and 1 fF). At most 200 pins a round: more means a cause that a delay cell should not hide, and they are left to the
# report.
proc eco_hold_leftovers {hold_margin setup_room prefix} {
  set block [ord::get_db_block]
  # The path ends go stale once the netlist changes, so the pins and their slack are taken first.
  set misses [lmap path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 \
    -endpoint_path_count 1] { list [$path_end pin] [sta::time_sta_ui [$path_end slack]] }]
  set mended 0
  set serial 0
  foreach miss $misses {
    lassign $miss pin hold
    set cells [get_cells -quiet -of_objects $pin]
    if {![llength $cells]} continue
    set setup [get_property $pin slack_max]
    set need [expr {$hold_margin - $hold}]
    if {![string is double -strict $setup] || $setup - $need < $setup_room} {
      utl::info FLW 916 [format "eco: hold %.1f ps at %s left, setup slack %s ps" $hold [get_full_name $pin] $setup]
      continue
    }
    # The cell is put in by odb (insert_buffer -load_pins crashed here, signal 11): it takes the data pin onto a net
    # of its own, beside the register.
    set cell [expr {$need <= 15 ? "HB1xp67_ASAP7_75t_L" : $need <= 25 ? "HB2xp67_ASAP7_75t_L" : "HB3xp67_ASAP7_75t_L"}]
    set inst [sta::sta_to_db_inst [lindex $cells 0]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    # A name that an earlier ECO stage gave is skipped: the closing ECO's database holds eco_hold_r1_1 to
    # eco_hold_r1_10, eco_hold_r2_1 to eco_hold_r2_3 and eco_hold_r3_1 from the fourth ECO.
    set name ${prefix}_[incr serial]
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
      set name ${prefix}_[incr serial]
    }
    incr mended
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set load_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $load_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $load_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    utl::info FLW 918 [format "eco: %s before %s, hold %.1f ps, setup slack %.1f ps" $cell [get_full_name $pin] $hold $setup]
  }
  utl::info FLW 917 "eco: [llength $misses] hold endpoints under the margin after repair, $mended given a delay cell"
}

# The platform's rules hold one process corner, so a single extraction is read at slow and at fast, and only the
# libraries tell the corners apart. Sign-off's SS and FF files are that same extraction.
define_process_corner -ext_model_index 0 X
set extracted $::env(OBJECTS_DIR)/6_0_eco.spef

# REPAIR ROUNDS
# The rounds run at the top level rather than in a proc, so that ECO_CLOCK_TCL is sourced in global scope as before.
# A resumed run starts after its recorded round, and runs none when that round was the last or left nothing to repair.
set eco_first_round [expr {$eco_resume_round >= 0 ? $eco_resume_round + 1 : $clock_edits || $grid_edits ? 0 : 1}]
if {$eco_resume_round >= 0} {
  set round $eco_resume_round
  if {![eco_count $failures]} {
    set eco_first_round [expr {$rounds + 1}]
  }
}
for {set round $eco_first_round} {$round <= $rounds} {incr round} {
  set start [clock seconds]

  # Cells that were there before keep their places: they are LOCKED around legalization, so only new and resized
  # cells move. A net whose pins changed, or which reaches a cell that moved, loses its wires and is routed again.
  # The edit scripts run in this scope, so the round's own variables carry the eco_ prefix: in the first run of the
  # grid edits' strap ends, a loop variable of theirs took the name of the list of cells from before, every cell
  # counted as moved, and round 0 rerouted 40,303 nets instead of about 60.
  set eco_kept {}
  foreach inst [$block getInsts] {
    dict set eco_kept [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set eco_wiring {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set eco_wiring [$net getName] [net_pins $net]
    }
  }

  remove_fillers
  global_route -start_incremental
  if {$round == 0} {
    if {$clock_edits} {
      foreach eco_script $::env(ECO_CLOCK_TCL) {
        source $eco_script
      }
    }
    if {$grid_edits} {
      foreach eco_script $::env(ECO_GRID_TCL) {
        source $eco_script
      }
    }
  } else {
    if {[info exists ::env(ECO_REPAIR_TCL)]} {
      foreach eco_script $::env(ECO_REPAIR_TCL) {
        source $eco_script
      }
    }
    eco_read_parasitics {*}$::eco_spef
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin [expr {$hold_margin + 2}]
    eco_hold_leftovers [expr {$hold_margin + 2}] [expr {$setup_margin + 60}] eco_hold_r$round
    set_dont_use $delay_cells
  }

  # LEGALIZATION
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_kept $name] && [lindex [dict get $eco_kept $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set eco_moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_kept $name]} {
      lassign [dict get $eco_kept $name] master location status
      $inst setPlacementStatus $status
      if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
        lappend eco_moved $inst
      }
    } else {
      lappend eco_moved $inst
    }
  }
  # An ECO round changes a few per cent of the cells at most; more means that the record of the cells before was lost.
  if {[llength $eco_moved] > [dict size $eco_kept] / 4} {
    error "eco: round $round would move [llength $eco_moved] of [dict size $eco_kept] cells and route them again"
  }

  # NETS TO ROUTE AGAIN
  set eco_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![dict exists $eco_wiring $name] || [dict get $eco_wiring $name] ne [net_pins $net]} {
      dict set eco_nets $name $net
    }
  }
  foreach inst $eco_moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set eco_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $eco_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 912 "eco: round $round, [llength $eco_moved] cells added, resized or moved, [dict size $eco_nets] nets to\
    route again"
  global_route -end_incremental

  # DETAILED ROUTING
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter $eco_end_iter \
        -verbose 1} message]} {
      break
    }
    if {$attempt > 3 || ![string match "*DRT-1231*" $message]} {
      error $message
    }
    set named [eco_named_nets $block "$message [join [eco_access_pins] { }]"]
    if {![dict size $named]} {
      error "eco: DRT-1231 names no net of the design: $message"
    }
    utl::warn FLW 913 "eco: DRT-1231 on [join [dict keys $named] {, }]; their wires go too, routing again"
    global_route -start_incremental
    dict for {name net} $named {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }

  # OUTPUT
  # extract_parasitics drops the router's patches from the wires: written after it, the database of the second top
  # ECO failed sign-off's routing check with 23,425 M2 min-area markers. So each round writes its database, filled,
  # before extraction, as ORFS writes 6_final before its own; the last round's is the one that stays, and the timing
  # after it is that database's. The parasitics of the round before are dropped first, as ORFS writes none.
  filler_placement $::env(FILL_CELLS)
  global_connect
  foreach net [$block getNets] {
    $net destroyParasitics
  }
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

  # EXTRACTION AND TIMING
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $extracted
  eco_read_parasitics $extracted $extracted
  set previous [eco_count $failures]
  set failures [eco_failures $hold_margin $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
  eco_summary "round $round, extracted" $failures
  utl::info FLW 914 "eco: round $round took [expr {[clock seconds] - $start}] s"

  # ROUND RECORD
  # The record is removed first and written last, so that a run stopped while copying finds none.
  if {$eco_checkpoint_dir ne ""} {
    file delete -force $eco_checkpoint_record
    file mkdir $eco_checkpoint_dir
    file copy -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc $extracted \
      $::env(REPORTS_DIR)/6_0_eco_drc.rpt $eco_checkpoint_dir
    set stream [open $eco_checkpoint_record.tmp w]
    puts $stream [list key $::env(ECO_CHECKPOINT_KEY) round $round]
    close $stream
    file rename -force $eco_checkpoint_record.tmp $eco_checkpoint_record
    utl::info FLW 922 "eco: round $round recorded in $eco_checkpoint_dir"
  }

  if {![eco_count $failures]} break
  # The clock edits of round 0 are judged by the repair rounds after them, not by their own count.
  if {$round >= 1 && [eco_count $failures] >= $previous} {
    utl::warn FLW 915 "eco: round $round did not reduce the failures ($previous to [eco_count $failures]),\
      not converging, so no further round runs"
    break
  }
}

# A resumed run with no round left writes the recorded round's database as the stage's.
if {$eco_resume_round >= 0 && $eco_first_round > $rounds} {
  file copy -force $eco_checkpoint_dir/6_1_fill.odb $eco_checkpoint_dir/6_1_fill.sdc $::env(RESULTS_DIR)
  set round $eco_resume_round
}
# The database of the last round was written ahead of its extraction.
eco_summary "written after round [expr {min($round, $rounds)}], extracted" $failures
