source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/top_place.rpt w]

# CELLS
# Logic cells leave out macros, tiles, taps and fill; SLVT is counted among them.
set counts [dict create logic 0 slvt 0 buffer 0 scan_flop 0 plain_flop 0 tap 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[string match TAPCELL* $name] || [string match FILLER* $name]} {
    dict incr counts tap
    continue
  }
  dict incr counts logic
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL $name]} { dict incr counts slvt }
  if {[regexp {^(BUF|INV|HB)} $name]} { dict incr counts buffer }
  if {[string match SDFH* $name]} { dict incr counts scan_flop }
  if {[string match DFFHQN* $name]} { dict incr counts plain_flop }
}
puts $report "cells [dict get $counts logic] (buffers and inverters [dict get $counts buffer], SLVT [dict get $counts slvt],\
  [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts logic]}]]%)"
puts $report "flops: [dict get $counts scan_flop] SDFH, [dict get $counts plain_flop] unscanned; taps [dict get $counts tap]"
puts $report [format "logic cell area %.0f um2" $area]

set core [$block getCoreArea]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "core %.1f x %.1f um, macros and tiles %.0f um2, utilization %.1f%%" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $macro_area \
  [expr {100.0 * ($area + $macro_area) / $core_area}]]

# TIMING AT THE SLOW CORNER
puts $report [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Worst setup slack, its total over failing endpoints and the worst hold slack, by interface and stage.
proc group_slacks {args} {
  set worst ""
  set total 0.0
  set ends 0
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
    incr ends
  }
  set hold ""
  foreach path [find_timing_paths {*}$args -path_delay min -group_path_count 1] {
    set hold [sta::time_sta_ui [$path slack]]
  }
  if {$worst eq ""} { return [format "%8s %10s %8s %6d" - - - 0] }
  return [format "%8.1f %10.1f %8s %6d" $worst $total [expr {$hold eq "" ? "-" : [format %.1f $hold]}] $ends]
}
set plane_srams [get_cells -filter "ref_name == fakeram7_256x256" *]
set side_srams [get_cells -filter "ref_name == fakeram7_64x256 || ref_name == fakeram_256x128" *]
set tiles [get_cells -filter "ref_name == prop_tile" *]
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input && name !~ scan_* && name != clk"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output && name !~ scan_*"]
set stream_inputs [get_ports {s_wf_t* s_mdl_t* s_prv_t* m_res_tready}]
set stream_outputs [get_ports {s_wf_tready s_mdl_tready s_prv_tready m_res_tdata* m_res_tvalid m_res_tlast}]
puts $report [format "%-42s %8s %10s %8s %6s" group "WNS ps" "TNS ps" "hold ps" ends]
foreach {title filter} [list \
    "plane SRAM read to mux register" [list -from $plane_srams] \
    "model and previous SRAM read" [list -from $side_srams] \
    "into the mux register, any start" [list -to [get_cells u_mux.mux_*]] \
    "into a tile input (mux register, flags)" [list -to $tile_inputs] \
    "tile output to result collection" [list -through $tile_outputs] \
    "stream inputs" [list -from $stream_inputs] \
    "stream outputs" [list -to $stream_outputs] \
    "AHB-Lite inputs" [list -from [get_ports ahb_*]] \
    "AHB-Lite outputs" [list -to [get_ports ahb_*]] \
    "scan inputs" [list -from [get_ports scan_in*]] \
    "scan outputs" [list -to [get_ports scan_out*]] \
    "all clk paths" [list -to [get_clocks clk]] \
    "all hclk paths" [list -to [get_clocks hclk]]] {
  puts $report [format "%-42s %s" $title [group_slacks {*}$filter]]
}
close $report

# WORST PATHS
proc worst {title args} {
  puts "\n==== $title"
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 {*}$args
}
set model_srams [get_cells -filter "ref_name == fakeram7_64x256" *]
set previous_srams [get_cells -filter "ref_name == fakeram_256x128" *]

set paths [open $::env(REPORTS_DIR)/top_place_paths.rpt w]
sta::redirect_file_begin $::env(REPORTS_DIR)/top_place_paths.rpt
worst "worst path"
worst "plane SRAM read to rotation mux register" -from $plane_srams
worst "model SRAM read" -from $model_srams
worst "previous-wavefield SRAM read" -from $previous_srams
worst "rotation mux register to a tile input" -from [get_cells u_mux.mux_*] -to $tiles
worst "into a tile input" -to $tiles
worst "out of a tile" -from $tiles
worst "into an SRAM" -to [concat $plane_srams $model_srams $previous_srams]
worst "from an input port" -from [all_inputs]
worst "to an output port" -to [all_outputs]
puts "\n==== endpoints"
report_checks -path_delay max -group_path_count 20 -format end
sta::redirect_file_end
close $paths

# PICTURE
source $::env(TOP_FLOW)/boxes.tcl
write_top_boxes $::env(REPORTS_DIR)/top_place_boxes.txt
exec $::env(PYTHON_EXE) $::env(TOP_FLOW)/placement_image.py $::env(REPORTS_DIR)/top_place_boxes.txt \
  $::env(REPORTS_DIR)/top_place.png

source $::env(TOP_FLOW)/bumps.tcl
