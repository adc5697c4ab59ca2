# The top's floorplan targets (Caruaru-PROP specification, Floorplans): streams enter on the west edge, results leave
# on the east edge and AHB-Lite is on the north edge, and the channels between the tiles are at most 10 um wide.
set channel_limit_um 10.0
set sides {s_ west m_res_ east ahb_ north}

if {![info exists ::env(FLOORPLAN_ODB)] || ![file isfile $::env(FLOORPLAN_ODB)]} {
  puts "top_floorplan: FAIL, no database at '[expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : {}}]'\
    (FLOORPLAN_ODB)"
  exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(FLOORPLAN_ODB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

# PIN SIDES
# A pin's side is the die edge nearest its shapes.
proc side {bterm die} {
  set best ""
  set nearest ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set gaps [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
      foreach {edge gap} $gaps {
        if {$nearest eq "" || $gap < $nearest} {
          set nearest $gap
          set best $edge
        }
      }
    }
  }
  return $best
}

foreach {prefix edge} $sides {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![string match $prefix* [$bterm getName]]} continue
    incr count
    set found [side $bterm $die]
    if {$found ne $edge} {
      lappend wrong "[$bterm getName] ([expr {$found eq {} ? {no shape} : $found}])"
    }
  }
  if {!$count} {
    lappend failures "no port named $prefix*"
  } elseif {[llength $wrong]} {
    lappend failures "[llength $wrong] of $count $prefix* pins off the $edge edge: [join [lrange $wrong 0 4] {, }]"
  } else {
    puts "top_floorplan: pass, $count $prefix* pins on the $edge edge"
  }
}

# CHANNELS
# The tiles stand in one column from south to north. FLOORPLAN_MOVE names a tile and a distance in um by which it is
# moved north in this session only, the check's failure case.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "prop_tile"} {
    lappend tiles $inst
  }
}
if {[info exists ::env(FLOORPLAN_MOVE)]} {
  lassign $::env(FLOORPLAN_MOVE) name distance
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "top_floorplan: FAIL, FLOORPLAN_MOVE names no instance '$name'"
    exit 1
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + round($distance * $dbu)}]
  puts "top_floorplan: $name moved north by $distance um in this session"
}
if {[llength $tiles] != 8} {
  lappend failures "[llength $tiles] prop_tile instances, where the column holds 8"
} else {
  set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $tiles]
  set widest 0.0
  for {set index 1} {$index < 8} {incr index} {
    set below [[lindex $tiles [expr {$index - 1}]] getBBox]
    set above [[lindex $tiles $index] getBBox]
    set channel [expr {double([$above yMin] - [$below yMax]) / $dbu}]
    set overlap [expr {min([$above xMax], [$below xMax]) - max([$above xMin], [$below xMin])}]
    puts [format "top_floorplan: channel %s to %s, %.2f um" [[lindex $tiles [expr {$index - 1}]] getName] \
      [[lindex $tiles $index] getName] $channel]
    if {$overlap <= 0} {
      lappend failures "[[lindex $tiles $index] getName] does not stand above [[lindex $tiles [expr {$index - 1}]] getName]"
    }
    if {$channel < 0 || $channel > $channel_limit_um} {
      lappend failures [format "the channel below %s is %.2f um, outside 0 to %.0f um" \
        [[lindex $tiles $index] getName] $channel $channel_limit_um]
    }
    set widest [expr {max($widest, $channel)}]
  }
  puts [format "FIGURE tile_channel_max_um %.2f" $widest]
}

if {[llength $failures]} {
  puts "top_floorplan: FAIL, [join $failures {, and }]"
  exit 1
}
puts "top_floorplan: PASS"
