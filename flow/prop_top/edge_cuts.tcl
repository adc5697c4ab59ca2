# Via keep-outs beside the upright edges of the blocks, and the wires of the nets that the last detailed route left
# with markers: in the first ECO, part of round 0's edits (ECO_GRID_TCL) and of each repair round (ECO_REPAIR_TCL);
# in the closing ECO, part of each repair round (closing_repair.tcl).
#
# The fourth top ECO of top-route-5 ended each detailed route with M2 spacing markers at the upright edges of blocks:
# 3, 6 and 9 after its rounds 1, 2 and 3, all at u_mdl_b1.u_ram's west edge (x 13.068 um) and u_tile1's east edge
# (x 341.982 um), and the router's 60 later iterations did not clear them. Each is a VIA23 on the first M3 track
# outside the edge, 27 nm from it: the via's M2 enclosure reaches 14 nm from its centre along M2, so it ends 13 nm from
# the block's M2 obstruction, where M2 wants 18 nm, and 25 nm at a line end (technology LEF: M2 SPACING and its
# end-of-line rule, VIA23). A via on the next track, 63 nm out, is clear. A V2 obstruction of the cut's own size on
# every track whose via would reach that close bars the router from it, and it leaves the cut spacing (18 nm) to a via
# on the next track. No other via of the design stands on those tracks without a marker, so nothing else is rerouted.
# The obstructions stay in the database. The top and bottom edges, where the same would hold for M3 enclosures of
# vias on the first M2 track, showed no marker and get none.
namespace eval ::edge_cuts {}

proc ::edge_cuts::keepouts {block} {
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set v2 [$tech findLayer V2]
  set grid [$block findTrackGrid [$tech findLayer M3]]
  set half_cut [expr {round(0.009 * $dbu)}]
  # A via's M2 enclosure reaches 14 nm from the cut's centre; M2's end-of-line spacing is 25 nm.
  set reach [expr {round((0.014 + 0.025) * $dbu)}]
  set existing {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $v2} {
      dict set existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }
  set added 0
  set blocks 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr blocks
    set box [$inst getBBox]
    foreach edge [list [$box xMin] [$box xMax]] side {-1 1} {
      foreach x [$grid getGridX] {
        set distance [expr {($x - $edge) * $side}]
        if {$distance <= 0 || $distance >= $reach} continue
        set rect [list [expr {$x - $half_cut}] [$box yMin] [expr {$x + $half_cut}] [$box yMax]]
        if {[dict exists $existing $rect]} continue
        odb::dbObstruction_create $block $v2 {*}$rect
        dict set existing $rect 1
        incr added
      }
    }
  }
  utl::info FLW 930 "edge_cuts: $added V2 keep-outs added beside the upright edges of $blocks blocks"
}

# The nets that a detailed route report names lose their wires and are routed again (the report of the stage before
# in the first round, of this run's round before after it).
proc ::edge_cuts::reroute_marked {block report} {
  if {![file readable $report]} {
    error "edge_cuts: no detailed route report at $report"
  }
  set stream [open $report]
  set named {}
  set markers 0
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
    if {![string match "srcs:*" [string trim $line]]} continue
    # The line is split on white space, not read as a Tcl list, which would drop the backslashes of an escaped bus
    # name (net:tile_mdl\[334\]); the database holds the name with them.
    foreach {source name} [regexp -all -inline {(?:^|\s)net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "edge_cuts: $report names net $name, which the database does not hold"
      }
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set named [$net getName] $net
      }
    }
  }
  close $stream
  dict for {name net} $named {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 931 "edge_cuts: $markers markers in $report, [dict size $named] nets lose their wires:\
    [join [dict keys $named] {, }]"
}

::edge_cuts::keepouts [ord::get_db_block]
if {[info exists round] && $round > 1} {
  ::edge_cuts::reroute_marked [ord::get_db_block] $::env(REPORTS_DIR)/6_0_eco_drc.rpt
} elseif {[info exists ::env(ECO_DRC_REPORT)] && $::env(ECO_DRC_REPORT) ne ""} {
  ::edge_cuts::reroute_marked [ord::get_db_block] $::env(ECO_DRC_REPORT)
}
