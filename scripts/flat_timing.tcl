set missing {}
foreach variable {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SDC} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    lappend missing "$variable '[expr {[info exists ::env($variable)] ? $::env($variable) : {}}]'"
  }
}
if {![info exists ::env(FLAT_LIBS)] || ![llength $::env(FLAT_LIBS)]} {
  lappend missing "FLAT_LIBS"
} else {
  foreach library $::env(FLAT_LIBS) {
    if {![file isfile $library]} {
      lappend missing "Liberty '$library'"
    }
  }
}
foreach variable {FLAT_CORNER SIGNOFF_MODE FLAT_REPORT_DIR} {
  if {![info exists ::env($variable)]} {
    lappend missing $variable
  }
}
if {[llength $missing]} {
  puts "flat_timing: FAIL, missing input: [join $missing {, }]"
  exit 1
}
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set scene "$mode $corner"
file mkdir $::env(FLAT_REPORT_DIR)

# LIBRARIES AND NETLISTS
# The tile is read as its own netlist of kit cells, not as its abstract, so that paths run through it.
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design prop_top

set tiles [get_cells -filter "ref_name == prop_tile" *]
if {[llength $tiles] != 8} {
  puts "flat_timing: FAIL, [llength $tiles] instances of prop_tile at the top, not 8"
  exit 1
}
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked]} {
  puts "flat_timing: FAIL, [llength $unlinked] cells without a Liberty model: [join [lrange $unlinked 0 4] {, }]"
  exit 1
}

# CONSTRAINTS AND PARASITICS
# The top's SDC sets the derates, 5% on cells and nets and 10% on the SRAMs. The parasitics follow it, because a
# load set after them is timed wrongly until they are read again.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

source [file join [file dirname [info script]] annotation.tcl]
set unannotated [missing_parasitics]
if {[llength $unannotated]} {
  puts "flat_timing: FAIL, [llength $unannotated] drivers with loads lack parasitics:\
    [join [lrange $unannotated 0 4] {, }]"
  exit 1
}

# CLOCKED REGISTERS
# A register whose active edge has no arrival is not timed at all. A constant on a clock gate's test enable does this
# to every register behind the gate, because the timer then drops the gate's unconditional clock arcs, and the ASAP7
# gate has a conditional arc for the falling edge only.
set registers [all_registers -clock_pins]
set clocked {}
set stopped 0
foreach clock [all_clocks] {
  foreach {edge property} {rise_clock arrival_max_rise fall_clock arrival_max_fall} {
    foreach pin [all_registers -$edge $clock -clock_pins] {
      dict set clocked [get_full_name $pin] 1
      set arrival [get_property $pin $property]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr stopped
      }
    }
  }
}
set ideal {}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual] && ![get_property $clock is_propagated]} {
    lappend ideal [get_name $clock]
  }
}
if {[llength $ideal]} {
  puts "flat_timing: FAIL, ideal clocks after the SDC: [join $ideal {, }]"
  exit 1
}
set untimed [expr {[llength $registers] - [dict size $clocked] + $stopped}]
puts [format "flat_timing: %s, %d registers, %d of them without a clock edge" $scene [llength $registers] $untimed]
set failures {}
if {$untimed} {
  lappend failures "$untimed registers without a clock edge"
}

# SLACK
# Worst setup and hold over every path group, and the worst hold between two registers of one tile. The tile's own
# sign-off times the tile against its port budgets, never on the top's clock tree.
proc worst {side args} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

set tile_registers {}
foreach cell [all_registers -cells] {
  if {[string match u_tile*/* [get_full_name $cell]]} {
    lappend tile_registers $cell
  }
}
set results [dict create setup [worst max] hold [worst min] \
  tile_hold [worst min -from $tile_registers -to $tile_registers]]

foreach {check title} {setup "setup" hold "hold" tile_hold "hold inside a tile"} {
  set result [dict get $results $check]
  if {![llength $result]} {
    lappend failures "no $title path"
    continue
  }
  lassign $result slack from to
  if {![string is double -strict $slack]} {
    lappend failures "$title slack '$slack' is not a number"
    continue
  }
  puts [format "flat_timing: %s, worst %s slack %+.1f ps, %s to %s" $scene $title $slack $from $to]
  puts [format "FIGURE flat_%s_%s_%s_ps %.1f" $check $mode $corner $slack]
  if {$slack < 0} {
    lappend failures [format "%s slack %+.1f ps" $title $slack]
  }
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $::env(FLAT_REPORT_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $::env(FLAT_REPORT_DIR)/hold.rpt
report_checks -path_delay min -from $tile_registers -to $tile_registers -group_path_count 10 -fields {slew cap} \
  > $::env(FLAT_REPORT_DIR)/tile_hold.rpt

if {[llength $failures]} {
  puts "flat_timing: FAIL, $scene: [join $failures {, }]"
  exit 1
}
puts "flat_timing: PASS, $scene"
