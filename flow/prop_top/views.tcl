# Timing and layout views of the finished top for the chip, at the corner that TOP_VIEW_CORNER names. The SDC leaves
# out the ports' driving cell when that variable is set.
set corner $::env(TOP_VIEW_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
# The SDC picks the port budgets' reference register when it is read, so the parasitics come first: read before
# them, the hand-off SDC of the closing ECO of top-route-5 named a register about 20 ps after the mean at SS (own
# probe). The SDC's port loads change the parasitics' reduction, so they are read again after it.
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(TOP_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# write_timing_model would count a source latency into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name prop_top_$corner -cell_name prop_top $::env(TOP_VIEWS)/prop_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/prop_top.lef
  # The hand-off constraints, with the port budgets resolved to the built tree and without the ports' driving cell.
  write_sdc $::env(TOP_VIEWS)/prop_top.sdc
}
