# Report (not a check): how much of the clock path the launch and the capture clock share on the SRAM-to-mux and
# mux-to-tile paths of the top, at one corner. OCV derates every clock buffer and wire below the point where the two
# clock paths part, so the share of the latency above that point is the part that OCV spares.
#
# For each of the worst setup paths of a group, both clock pins are traced up the clock tree through its buffers,
# inverters and gates to the clock port. The common part ends at the last net on both traces; its latency is the
# arrival at that net's driver's output. The report gives the common latency's share of the mean of the launch and the
# capture clock pin's latency, as minimum, median and maximum over the paths, and the worst path's figures. Times are
# in the SDC's unit (ps). A tile's clock pin is its capture clock pin here, so the tile's own insertion delay, which
# OCV derates too, is not in the mux-to-tile figures.
set missing {}
foreach variable {COMMON_ODB COMMON_SPEF COMMON_SDC} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    lappend missing "$variable '[expr {[info exists ::env($variable)] ? $::env($variable) : {}}]'"
  }
}
if {![info exists ::env(COMMON_LIBS)] || ![llength $::env(COMMON_LIBS)]} {
  lappend missing "COMMON_LIBS"
} else {
  foreach library $::env(COMMON_LIBS) {
    if {![file isfile $library]} {
      lappend missing "Liberty '$library'"
    }
  }
}
if {[llength $missing]} {
  puts "common_clock: ERROR, missing input: [join $missing {, }]"
  exit 1
}
set paths_per_group [expr {[info exists ::env(COMMON_PATHS)] ? $::env(COMMON_PATHS) : 200}]

foreach library $::env(COMMON_LIBS) {
  read_liberty $library
}
read_db $::env(COMMON_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(COMMON_SDC)
read_spef $::env(COMMON_SPEF)
source [file join [file dirname [info script]] annotation.tcl]
set unannotated [missing_parasitics]
if {[llength $unannotated]} {
  puts "common_clock: ERROR, [llength $unannotated] drivers with loads lack parasitics"
  exit 1
}
set block [ord::get_db_block]

# The clock input of a tree cell: A of a buffer or inverter, CLK of a gate.
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# The nets from a clock pin up to the clock port, nearest first.
proc trace {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    if {[llength $nets] > 64} {
      error "common_clock: the clock tree above [[$iterm getInst] getName] has no end"
    }
    if {[llength [$net getBTerms]]} {
      return $nets
    }
    set driver ""
    foreach member [$net getITerms] {
      if {[$member isOutputSignal]} {
        set driver [$member getInst]
      }
    }
    if {$driver eq ""} {
      error "common_clock: clock net [$net getName] has no driver"
    }
    set input [clock_input $driver]
    if {$input eq ""} {
      error "common_clock: [$driver getName] on the clock tree has no clock input"
    }
    set net [$input getNet]
  }
  return $nets
}

# The rising arrival in the SDC's time unit, midway between the early and the late one, as the port-register check
# takes it, so that the derates of the two cancel.
proc arrival {pin} {
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "common_clock: no clock arrival at $pin ('$early', '$late')"
  }
  return [expr {($early + $late) / 2.0}]
}

# The clock pin of the instance that a path starts or ends at.
proc clock_pin {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "common_clock: [$inst getName] has no clock pin"
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc group {name from to} {
  global paths_per_group
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count $paths_per_group \
    -endpoint_path_count 1]
  if {![llength $ends]} {
    puts "common_clock: ERROR, no path in group $name"
    exit 1
  }
  # Path ends stay valid only until the next timing query, so their pins and slacks are read first.
  set rows {}
  foreach end $ends {
    lappend rows [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      [get_property $end slack]]
  }
  set shares {}
  set first ""
  foreach row $rows {
    lassign $row start_name end_name slack
    set launch [clock_pin [get_pins $start_name]]
    set capture [clock_pin [get_pins $end_name]]
    set launch_nets [lreverse [trace $launch]]
    set capture_nets [lreverse [trace $capture]]
    set common ""
    foreach a $launch_nets b $capture_nets {
      if {$a eq "" || $b eq "" || [$a getName] ne [$b getName]} break
      set common $a
    }
    if {$common eq ""} {
      error "common_clock: [$launch getInst] and [$capture getInst] share no clock net"
    }
    set driver ""
    foreach member [$common getITerms] {
      if {[$member isOutputSignal]} {
        set driver "[[$member getInst] getName]/[[$member getMTerm] getName]"
      }
    }
    set common_ps [expr {$driver eq "" ? 0.0 : [arrival $driver]}]
    set capture_name "[[$capture getInst] getName]/[[$capture getMTerm] getName]"
    set launch_name "[[$launch getInst] getName]/[[$launch getMTerm] getName]"
    set capture_ps [arrival $capture_name]
    set launch_ps [arrival $launch_name]
    lappend shares [expr {200.0 * $common_ps / ($launch_ps + $capture_ps)}]
    if {$first eq ""} {
      set first [format "worst path %s to %s, slack %.1f ps: launch clock %.1f ps, capture clock %.1f ps, common %.1f\
        ps up to %s (%s)" $start_name $end_name $slack $launch_ps $capture_ps $common_ps [$common getName] $driver]
    }
  }
  puts [format "common_clock: %s, %d paths: common share of the clock latency %.1f%% to %.1f%%, median\
    %.1f%%" $name [llength $ends] [tcl::mathfunc::min {*}$shares] [tcl::mathfunc::max {*}$shares] [median $shares]]
  puts "common_clock: $name, $first"
}

set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set muxes [get_cells -quiet u_mux.*]
set tiles [get_cells -quiet -filter "ref_name == prop_tile" *]
puts "common_clock: [llength $srams] SRAMs, [llength $muxes] mux cells, [llength $tiles] tiles"
if {![llength $srams] || ![llength $muxes] || ![llength $tiles]} {
  puts "common_clock: ERROR, a group has no instances"
  exit 1
}
group "SRAM to mux" $srams $muxes
group "mux to tile" $muxes $tiles
