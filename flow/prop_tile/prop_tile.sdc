source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "prop_tile.sdc: unknown mode $mode"
}

# CLOCK
if {$mode eq "func"} {
  create_clock -name clk -period 1000 [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN ENABLE
# Without SIGNOFF_MODE (in the flow and for the views) scan_en is left free, so that the shift paths are timed and
# their hold is repaired along with the functional paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  if {$mode eq "func"} {
    # Functional mode holds shift off, so the flops take D and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # Shift mode holds the scan flops' SE pins at 1, so the flops take SI. scan_en itself stays free: a constant on a
    # clock gate's test enable stops the gate's rising edge in the timer and would leave every register behind the
    # gate untimed, so the gates' test enable is timed as an input instead.
    set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  }
}

# PORT DRIVERS AND LOADS
# The timing views are written without the driving cell, because write_timing_model would add its delay to every arc
# and the top counts its own drivers.
if {![info exists ::env(TILE_VIEW_CORNER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# FEEDER INPUTS
set feeds [get_ports {rst_n in_adv in_valid in_oen in_zst[*] in_yst[*] in_mdl[*] in_prv[*] cfg_grad_thr[*]}]
set outside [at_mean_arrival clk]
if {$mode eq "func"} {
  set_input_delay {*}$outside -max 650 $feeds
} else {
  set_input_delay {*}$outside -max 3000 $feeds
}
set_input_delay {*}$outside -min 0 $feeds

# RESULT OUTPUTS
set results [get_ports {out_valid out_u[*]}]
if {$mode eq "func"} {
  set_output_delay {*}$outside -max 700 $results
} else {
  set_output_delay {*}$outside -max 3000 $results
}
set_output_delay {*}$outside -min 0 $results

# SCAN PORTS
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$mode eq "func"} {
  set_input_delay {*}$outside -max 650 $scan_inputs
  set_output_delay {*}$outside -max 700 $scan_outputs
} else {
  set_input_delay {*}$outside -max 3000 $scan_inputs
  set_output_delay {*}$outside -max 3000 $scan_outputs
}
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -min 0 $scan_outputs

# scan_en is static in both modes, where sign-off holds it by case analysis. The flow leaves it free but times none
# of its paths, which at 1 ns would ask for a tree of a few buffers across all 4,694 flops in 350 ps.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -from [get_ports scan_en]
}
