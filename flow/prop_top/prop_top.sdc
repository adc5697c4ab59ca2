source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow leaves SIGNOFF_MODE unset and times func with scan_en free, so that
# shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "prop_top.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "func"} {
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name hclk -period 2500 [get_ports hclk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name hclk -period 10000 [get_ports hclk]
}
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their own delays get twice the margin.
foreach sram {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# SCAN ENABLE
if {[info exists ::env(SIGNOFF_MODE)]} {
  if {$mode eq "func"} {
    # Functional mode holds shift off, so flops take D and clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # Shift mode holds the scan flops' SE pins at 1, so flops take SI. scan_en itself stays free: a constant on a
    # clock gate's test enable stops the gate's rising edge in the timer and would leave every register behind the
    # gate untimed, so the gates' test enable is timed as an input instead.
    # The synthesized netlist has no scan flops yet, and its flops take D in either mode.
    set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
    if {[llength $scan_flops]} {
      set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    }
  }
}

# PORT DRIVERS AND LOADS
# The hand-off timing views are written without the driving cell, because write_timing_model would add its delay to
# every arc.
if {![info exists ::env(TOP_VIEW_CORNER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set at_clk [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]

# CLK STREAM INPUTS
set stream_inputs [get_ports {s_wf_tdata[*] s_wf_tvalid s_wf_tlast s_mdl_tdata[*] s_mdl_tvalid s_mdl_tlast
                              s_prv_tdata[*] s_prv_tvalid s_prv_tlast m_res_tready}]
if {$mode eq "func"} {
  set_input_delay {*}$at_clk -max 550 $stream_inputs
} else {
  set_input_delay {*}$at_clk -max 3000 $stream_inputs
}
set_input_delay {*}$at_clk -min 0 $stream_inputs

# CLK STREAM OUTPUTS
set stream_outputs [get_ports {s_wf_tready s_mdl_tready s_prv_tready m_res_tdata[*] m_res_tvalid m_res_tlast}]
if {$mode eq "func"} {
  set_output_delay {*}$at_clk -max 450 $stream_outputs
} else {
  set_output_delay {*}$at_clk -max 3000 $stream_outputs
}
set_output_delay {*}$at_clk -min 0 $stream_outputs

# CLK RESET
# rst_n is asynchronous at the pin and reaches only the first stages of its two synchronizers. The bound keeps
# its skew to both domains within one clk cycle, and a hold check has no meaning for an asynchronous edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# AHB-LITE
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*]
                           ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
if {$mode eq "func"} {
  set ahb_budget 1000
} else {
  set ahb_budget 3000
}
set_input_delay {*}$at_hclk -max $ahb_budget $ahb_inputs
set_input_delay {*}$at_hclk -min 0 $ahb_inputs
set_output_delay {*}$at_hclk -max $ahb_budget $ahb_outputs
set_output_delay {*}$at_hclk -min 0 $ahb_outputs

# SCAN PORTS
# Chains 0 to 35 shift on clk and chain 36 on hclk. In func the chains carry nothing, and their pins get the
# stream budgets, because the test controller sits beside the memory fabric.
set clk_scan_inputs [list scan_en]
set clk_scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set clk_scan_inputs [get_ports $clk_scan_inputs]
set clk_scan_outputs [get_ports $clk_scan_outputs]
if {$mode eq "func"} {
  set scan_in_budget 550
  set scan_out_budget 450
} else {
  set scan_in_budget 3000
  set scan_out_budget 3000
}
set_input_delay {*}$at_clk -max $scan_in_budget $clk_scan_inputs
set_input_delay {*}$at_clk -min 0 $clk_scan_inputs
set_output_delay {*}$at_clk -max $scan_out_budget $clk_scan_outputs
set_output_delay {*}$at_clk -min 0 $clk_scan_outputs
if {![info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is static in both modes, where sign-off holds it by case analysis. The flow leaves it free but times
  # none of its paths, as the tile does, because at 1 ns they would ask for a tree across every flop and all eight
  # tiles in 420 ps.
  set_false_path -from [get_ports scan_en]
}
set_input_delay {*}$at_hclk -max $scan_in_budget [get_ports {scan_in[36]}]
set_input_delay {*}$at_hclk -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$at_hclk -max $scan_out_budget [get_ports {scan_out[36]}]
set_output_delay {*}$at_hclk -min 0 [get_ports {scan_out[36]}]

# CROSSINGS
# Each crossing is bounded to one clk period from launch to the far register, with clock latency left out, and
# has no hold check, because the two clocks have no fixed phase.
set hclk_side *u_hclk_side
set clk_side *u_clk_side

# Configuration toggle into its clk synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_cells $hclk_side.toggle_q*] -to [get_cells $clk_side.u_sync_config.stage_q*]
set_false_path -hold -from [get_cells $hclk_side.toggle_q*] -to [get_cells $clk_side.u_sync_config.stage_q*]

# Held configuration, read by clk only once the synchronized toggle shows it stable.
set held_config [get_cells "$hclk_side.held_nplanes_q* $hclk_side.held_thr_q* $hclk_side.held_start_q*"]
set_max_delay 1000 -ignore_clock_latency -from $held_config -to [get_cells "$clk_side.nplanes_q* $clk_side.thr_q* $clk_side.start_q*"]
set_false_path -hold -from $held_config -to [get_cells "$clk_side.nplanes_q* $clk_side.thr_q* $clk_side.start_q*"]

# Status toggle into its hclk synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_cells $clk_side.status_toggle_q*] -to [get_cells $hclk_side.u_sync_status.stage_q*]
set_false_path -hold -from [get_cells $clk_side.status_toggle_q*] -to [get_cells $hclk_side.u_sync_status.stage_q*]

# Held status, read by hclk only once the synchronized toggle shows it stable.
set_max_delay 1000 -ignore_clock_latency -from [get_cells $clk_side.held_q*] -to [get_cells "$hclk_side.taken_q* $hclk_side.busy_q* $hclk_side.count_q*"]
set_false_path -hold -from [get_cells $clk_side.held_q*] -to [get_cells "$hclk_side.taken_q* $hclk_side.busy_q* $hclk_side.count_q*"]

# Status acknowledge into its clk synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_cells $hclk_side.seen_q*] -to [get_cells $clk_side.u_sync_status_ack.stage_q*]
set_false_path -hold -from [get_cells $hclk_side.seen_q*] -to [get_cells $clk_side.u_sync_status_ack.stage_q*]

# ahb_hresetn into its clk synchronizer. The port's AHB-Lite input delay counts in this path, so the bound is
# that delay plus the 1000 ps that every crossing gets on chip.
set_max_delay [expr {$ahb_budget + 1000}] -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_cells *u_sync_hresetn_clk.stage_q*]
set_false_path -hold -from [get_ports ahb_hresetn] -to [get_cells *u_sync_hresetn_clk.stage_q*]
