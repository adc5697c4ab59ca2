# Boxes in microns for placement_image.py: die, logic cells, flops, SRAMs, tiles and signal pins; taps, fill and decap
# left out.
proc write_top_boxes {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [open $path w]
  set microns {{dbu box} {
    format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
  }}
  puts $boxes "die die [apply $microns $dbu [$block getDieArea]]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]]} continue
    if {[$master getName] eq "prop_tile"} {
      set kind tile
    } elseif {[$master isBlock]} {
      set kind sram
    } elseif {[$master isSequential]} {
      set kind flop
    } else {
      set kind cell
    }
    puts $boxes "$kind [$inst getName] [apply $microns $dbu [$inst getBBox]]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set half [expr {round(0.6 * $dbu)}]
        puts $boxes [format "pin %s %.3f %.3f %.3f %.3f" [$bterm getName] [expr {double($x - $half) / $dbu}] \
          [expr {double($y - $half) / $dbu}] [expr {double($x + $half) / $dbu}] [expr {double($y + $half) / $dbu}]]
      }
    }
  }
  close $boxes
}
