# Slew at the tiles' first cells, in the flat top: both levels' final netlists with their parasitics, in functional
# mode at one corner. Sign-off's electrical check at the top stops at the tile's pins, whose views give no slew limit,
# and the tile's own sign-off drives its inputs from a BUFx4, so the slew that the top's wires bring to the cells
# behind each tile input pin is judged here. Every pin of the flat design is held to its Liberty limit (the kit's
# max_transition, 320 ps); the figures name the first cells behind the tile inputs apart.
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
foreach variable {FLAT_CORNER FLAT_REPORT_DIR} {
  if {![info exists ::env($variable)]} {
    lappend missing $variable
  }
}
if {[llength $missing]} {
  puts "flat_slew: FAIL, missing input: [join $missing {, }]"
  exit 1
}
set corner $::env(FLAT_CORNER)
file mkdir $::env(FLAT_REPORT_DIR)
# The kit's limit (default_max_transition and each pin's max_transition in its Liberty, ps).
set limit_ps 320.0

# LIBRARIES, NETLISTS, CONSTRAINTS AND PARASITICS
# As for flat timing: the tile as its own netlist of kit cells, the SDC before the parasitics.
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design prop_top
set tiles [get_cells -filter "ref_name == prop_tile" *]
if {[llength $tiles] != 8} {
  puts "flat_slew: FAIL, [llength $tiles] instances of prop_tile at the top, not 8"
  exit 1
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}
source [file join [file dirname [info script]] annotation.tcl]
set unannotated [missing_parasitics]
if {[llength $unannotated]} {
  puts "flat_slew: FAIL, [llength $unannotated] drivers with loads lack parasitics:\
    [join [lrange $unannotated 0 4] {, }]"
  exit 1
}

# FIRST CELLS
# The leaf pins that each tile input pin reaches without a cell between, with their slew.
set inputs 0
set first {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    incr inputs
    set loads [get_fanout -from $pin -levels 1 -flat]
    foreach load $loads {
      if {[get_full_name $load] eq [get_full_name $pin]} continue
      set slew [get_property $load slew_max]
      if {![string is double -strict $slew]} {
        puts "flat_slew: FAIL, no slew at [get_full_name $load] ('$slew')"
        exit 1
      }
      lappend first [list $slew [get_full_name $load] [get_full_name $pin]]
    }
  }
}
if {![llength $first]} {
  puts "flat_slew: FAIL, no cell behind the $inputs tile input pins"
  exit 1
}
set first [lsort -real -decreasing -index 0 $first]
set over 0
set over_pins {}
foreach entry $first {
  lassign $entry slew load pin
  if {$slew > $limit_ps} {
    incr over
    dict set over_pins $pin 1
  }
}
lassign [lindex $first 0] worst worst_load worst_pin
puts [format "flat_slew: %s, %d tile input pins reach %d first-cell pins; %d of those over %.0f ps, behind %d tile\
  pins; worst %.1f ps at %s behind %s" $corner $inputs [llength $first] $over $limit_ps [dict size $over_pins] \
  $worst $worst_load $worst_pin]
puts [format "FIGURE flat_slew_first_cells_%s_ps %.1f" $corner $worst]
puts [format "FIGURE flat_slew_first_cells_over_%s %d" $corner $over]
set table [open $::env(FLAT_REPORT_DIR)/first_cells.tsv w]
puts $table "slew_ps\tfirst_cell_pin\ttile_pin"
foreach entry $first {
  puts $table [join [list [format %.1f [lindex $entry 0]] {*}[lrange $entry 1 2]] \t]
}
close $table

# EVERY PIN
set violations [sta::max_slew_violation_count]
puts "flat_slew: $corner, $violations pins of the flat design over their slew limit"
puts "FIGURE flat_slew_violations_$corner $violations"
report_check_types -max_slew -violators > $::env(FLAT_REPORT_DIR)/max_slew.rpt

set failures {}
if {$over} {
  lappend failures "$over first-cell pins over $limit_ps ps"
}
if {$violations} {
  lappend failures "$violations pins over their limit"
}
if {[llength $failures]} {
  puts "flat_slew: FAIL, $corner: [join $failures {, }]"
  exit 1
}
puts "flat_slew: PASS, $corner"
