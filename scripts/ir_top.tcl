# Static drop of the top with each tile's current spread over the tile (own check). Sign-off's drop analysis draws a
# hardened block's whole current at one node at the block's centre, so the figure that it gives at a tile is that
# node's spreading resistance through the tile's own M6 pin straps. Here each tile is cut into IR_PARTS (columns
# rows) parts, each with the pieces of the tile's supply pins over it and its share of the tile's power, so that the
# current enters the top's grid where the tile's pins meet it. The drop is judged at every instance: the top's own
# cells and SRAMs, and the tile parts. The specification's share of the drop at the top is 1.6% (Power).
#
# Inputs: IR_ODB (the routed top), IR_POWER (a power report of that top: a TSV with columns instance and total_w),
# IR_TILE_MW (a tile's power), IR_SOURCES (the sign-off configuration that holds sources.VDD and sources.VSS: layer,
# x and y in um), IR_LIMITS (the specification's limits, whose macro_mw.NAME adds to each SRAM as sign-off's power does),
# IR_VOLTS (supply), IR_OUT (a folder for the voltage files); optional IR_PARTS (default "8 4") and IR_SCALE (a factor
# on every power, default 1, for the failure case).
set limit_pct 1.6

proc ir_fail {message} {
  puts "ir_top: FAIL, $message"
  exit 1
}
foreach name {IR_ODB IR_POWER IR_TILE_MW IR_SOURCES IR_LIMITS IR_VOLTS IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    ir_fail "$name is not set"
  }
}
foreach name {IR_ODB IR_POWER IR_SOURCES IR_LIMITS} {
  if {![file isfile $::env($name)]} {
    ir_fail "no file at '$::env($name)' ($name)"
  }
}
set parts [expr {[info exists ::env(IR_PARTS)] ? $::env(IR_PARTS) : "8 4"}]
lassign $parts columns rows
set scale [expr {[info exists ::env(IR_SCALE)] ? double($::env(IR_SCALE)) : 1.0}]
set volts [expr {double($::env(IR_VOLTS))}]
set tile_w [expr {double($::env(IR_TILE_MW)) * 1e-3 * $scale}]
file mkdir $::env(IR_OUT)

read_db $::env(IR_ODB)
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RESISTANCE
# The technology's values as the database holds them. M8 and M9 carry the flow's own values from its final stage
# (0.336 and 0.356 ohm a square); they are raised to M7's, so that the top metals are not taken as better than the
# metal below them.
set m7 [[$tech findLayer M7] getResistance]
foreach name {M8 M9} {
  set layer [$tech findLayer $name]
  if {[$layer getResistance] < $m7} {
    $layer setResistance $m7
  }
}

# POWER
# Every instance of the report, by name; the report's names carry no escapes.
set power {}
set file [open $::env(IR_POWER)]
set header [split [gets $file] \t]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
  ir_fail "no columns instance and total_w in $::env(IR_POWER)"
}
set line_number 1
while {[gets $file line] >= 0} {
  incr line_number
  set fields [split $line \t]
  set value [lindex $fields $power_column]
  if {[llength $fields] != [llength $header] || ![string is double -strict $value]} {
    ir_fail "unread line $line_number of $::env(IR_POWER): $line"
  }
  dict set power [lindex $fields $name_column] [expr {$value * $scale}]
}
close $file
set macro_w {}
foreach {all master mw} [regexp -all -inline -line {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} [read [open $::env(IR_LIMITS)]]] {
  dict set macro_w $master [expr {$mw * 1e-3 * $scale}]
}

# TILES IN PARTS
# A part is a block master of its own with the tile's pin pieces over it, placed where they lie; the tile instance
# itself leaves the database, which is written to IR_OUT and read again in a second session, since the timer of the
# first does not know masters made after it read the database.
if {![info exists ::env(IR_SOLVE)]} {
  set lib [odb::dbLib_create $db ir_parts $tech /]
  set tiles 0
  set part_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "prop_tile"} continue
    if {[$inst getOrient] ne "R0"} {
      ir_fail "[$inst getName] is placed [$inst getOrient]; only R0 is cut into parts"
    }
    lassign [$inst getLocation] ox oy
    set width [$master getWidth]
    set height [$master getHeight]
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict lappend pins [$mterm getName] [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set nets [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set x1 [expr {$column * $width / $columns}]
        set x2 [expr {($column + 1) * $width / $columns}]
        set y1 [expr {$row * $height / $rows}]
        set y2 [expr {($row + 1) * $height / $rows}]
        set part [odb::dbMaster_create $lib ${inst_name}_part_${column}_$row]
        $part setWidth [expr {$x2 - $x1}]
        $part setHeight [expr {$y2 - $y1}]
        $part setType BLOCK
        set any 0
        dict for {net_name boxes} $pins {
          set mterm [odb::dbMTerm_create $part $net_name INOUT [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}]]
          set mpin [odb::dbMPin_create $mterm]
          foreach box $boxes {
            lassign $box layer bx1 by1 bx2 by2
            set cx1 [expr {max($bx1, $x1)}]
            set cx2 [expr {min($bx2, $x2)}]
            set cy1 [expr {max($by1, $y1)}]
            set cy2 [expr {min($by2, $y2)}]
            if {$cx1 >= $cx2 || $cy1 >= $cy2} continue
            odb::dbBox_create $mpin $layer [expr {$cx1 - $x1}] [expr {$cy1 - $y1}] [expr {$cx2 - $x1}] [expr {$cy2 - $y1}]
            incr any
          }
        }
        $part setFrozen
        if {!$any} continue
        set piece [odb::dbInst_create $block $part ${inst_name}_part_${column}_$row]
        $piece setLocation [expr {$ox + $x1}] [expr {$oy + $y1}]
        $piece setPlacementStatus FIRM
        dict for {net_name net} $nets {
          set iterm [$piece findITerm $net_name]
          if {$iterm ne "NULL"} {
            $iterm connect $net
          }
        }
        lappend part_masters $piece
      }
    }
    incr tiles
  }
  if {!$tiles} {
    ir_fail "no prop_tile instance in $::env(IR_ODB)"
  }
  write_db $::env(IR_OUT)/parts.odb
  set ::env(IR_SOLVE) [list $tiles [llength $part_masters]]
  set ::env(IR_ODB) $::env(IR_OUT)/parts.odb
  if {[catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
    exit 1
  }
  exit 0
}
lassign $::env(IR_SOLVE) tiles part_count
set lib [$db findLib ir_parts]
if {$lib eq "NULL"} {
  ir_fail "no tile parts in $::env(IR_ODB)"
}
set part_w [expr {$tile_w * $tiles / $part_count}]

# SOURCES
# The configuration's feed points, each a pin of 1.6 um square on its layer; the net's own pins become plain wires,
# since the solver feeds a net over all of its pins.
set text [read [open $::env(IR_SOURCES)]]
set sources {}
foreach net_name {VDD VSS} {
  if {![regexp "sources\\.$net_name = \\\[(\[^\n\]*)\\\]" $text -> list]} {
    ir_fail "no sources.$net_name in $::env(IR_SOURCES)"
  }
  set points [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $list]
  if {![llength $points]} {
    ir_fail "no feed point read for $net_name in $::env(IR_SOURCES)"
  }
  dict set sources $net_name $points
}

set results {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} {
      set_pdnsim_net_voltage -net [$other getName] -voltage $volts
    } elseif {[$other getSigType] eq "GROUND"} {
      set_pdnsim_net_voltage -net [$other getName] -voltage 0
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set term [lindex [$net getBTerms] 0]
  if {$term eq ""} {
    set term [odb::dbBTerm_create $net ir_source_$net_name]
  }
  set pin [odb::dbBPin_create $term]
  set half [expr {int(0.8 * $dbu)}]
  foreach {all layer x y} [dict get $sources $net_name] {
    set px [expr {int(round($x * $dbu))}]
    set py [expr {int(round($y * $dbu))}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] \
      [expr {$py + $half}]
  }
  $pin setPlacementStatus FIRM

  set placed 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $power $name]} {
      set watts [dict get $power $name]
      set master [[$inst getMaster] getName]
      if {[dict exists $macro_w $master]} {
        set watts [expr {$watts + [dict get $macro_w $master]}]
      }
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
      incr placed
    } elseif {[string match "*_part_*" $name] && [[$inst getMaster] getLib] eq $lib} {
      set_pdnsim_inst_power -inst [$inst getName] -power $part_w
    }
  }
  if {$placed < [dict size $power] / 2} {
    ir_fail "only $placed of the [dict size $power] instances of the power report are in the database"
  }
  set voltages $::env(IR_OUT)/$net_name.voltage.csv
  analyze_power_grid -net $net_name -voltage_file $voltages

  # WORST DROP, over the tile parts and over the rest.
  set worst [dict create tile 0.0 top 0.0]
  set where [dict create tile "" top ""]
  set file [open $voltages]
  gets $file
  set count 0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      ir_fail "unread line of $voltages: $line"
    }
    lassign $fields name terminal layer x y voltage
    set drop [expr {$net_name eq "VSS" ? $voltage : $volts - $voltage}]
    set kind [expr {[string match "*_part_*" $name] && [string match "u_tile*" $name] ? "tile" : "top"}]
    if {$drop > [dict get $worst $kind]} {
      dict set worst $kind $drop
      dict set where $kind "$name ($x, $y)"
    }
    incr count
  }
  close $file
  if {!$count} {
    ir_fail "$voltages holds no instance"
  }
  foreach kind {top tile} {
    set pct [expr {100.0 * [dict get $worst $kind] / $volts}]
    lappend results [list $net_name $kind $pct [dict get $worst $kind] [dict get $where $kind]]
  }
}

set failed 0
puts [format "ir_top: %d tiles in %d parts, %.2f mW a part; power scale %.2f" $tiles $part_count \
  [expr {$part_w * 1e3}] $scale]
foreach result $results {
  lassign $result net_name kind pct drop where
  set verdict [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "ir_top: %s %s %s: %.3f%% (%.1f mV) at %s, limit %.1f%%" $verdict $net_name \
    [expr {$kind eq "tile" ? "at the tiles" : "over the top's cells and SRAMs"}] $pct [expr {$drop * 1e3}] $where $limit_pct]
  puts [format "FIGURE ir_%s_%s_pct %.3f" $net_name $kind $pct]
}
if {$failed} {
  puts "ir_top: FAIL, $failed of [llength $results] figures over the limit"
  exit 1
}
puts "ir_top: PASS"
