# The top's SDC for flat timing, with the port budgets' reference registers resolved on the top with the tile as its
# block view, after the top's parasitics. The SDC picks, when it is read, the register nearest the mean clock arrival
# as the reference of every port budget. Read in the flat session itself, before the parasitics and with the tiles'
# registers among the rest, it picked a register 70.7 ps ahead of the top's registers' mean at SS (closing ECO of
# top-route-5), against which the stream inputs' hold missed by 13.5 ps while sign-off passed them. This session
# writes the SDC with the reference pins named, which the flat session then reads. Under sta the SDC's helper cannot
# tell the macros, so the clock pins of the 20 SRAMs and of the 8 tiles' views count in its mean here, unlike in
# sign-off (464.4 against 464.9 ps at SS on that database).
set missing {}
foreach variable {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_VIEW FLAT_SDC} {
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
foreach variable {SIGNOFF_MODE FLAT_RESOLVED_SDC} {
  if {![info exists ::env($variable)]} {
    lappend missing $variable
  }
}
if {[llength $missing]} {
  puts "port_reference: FAIL, missing input: [join $missing {, }]"
  exit 1
}

foreach library [concat $::env(FLAT_LIBS) [list $::env(FLAT_TILE_VIEW)]] {
  read_liberty $library
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design prop_top
if {[llength [get_cells -filter "ref_name == prop_tile" *]] != 8} {
  puts "port_reference: FAIL, the tile's view does not stand for 8 instances"
  exit 1
}

# The SDC's port loads change the parasitics' reduction, so the parasitics are read again after it.
read_spef $::env(FLAT_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
read_spef $::env(FLAT_TOP_SPEF)

write_sdc -no_timestamp $::env(FLAT_RESOLVED_SDC)

# REFERENCES AS WRITTEN
set stream [open $::env(FLAT_RESOLVED_SDC)]
set text [read $stream]
close $stream
set references {}
foreach {line clock pin} [regexp -all -inline -line -- \
    {-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $references $name]} {
    puts "port_reference: FAIL, the written SDC gives clock $name no reference pin"
    exit 1
  }
  set pin [get_pins [dict get $references $name]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts [format "port_reference: %s, mean %.1f ps, reference %s at %.1f ps" $name [mean_clock_arrival $name] \
    [get_full_name $pin] [expr {($early + $late) / 2}]]
}
puts "port_reference: written $::env(FLAT_RESOLVED_SDC)"
