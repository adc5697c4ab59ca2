# PROP_TOP
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP := $(TOP_ROOT)/build/top_flow
TOP_RESULTS := $(TOP)/results/asap7/prop_top/base
# The hooks of floorplan and placement, with the shared scripts that they source.
TOP_SCRIPTS := $(addprefix $(TOP_ROOT)/flow/prop_top/,outline.tcl columns.tcl pins.tcl macros.tcl pdn.tcl plane_straps.tcl \
	stitch.tcl clocks.tcl) \
	$(addprefix $(TOP_ROOT)/flow/common/,outline.tcl scan.tcl)
TOP_INPUTS := $(TOP_ROOT)/flow/prop_top/config.mk $(TOP_ROOT)/flow/prop_top/prop_top.sdc
TOP_STAMP := $(TOP_ROOT)/flow/common/stamp.sh

# The tile is a hardened block here: its RTL stays out, and synthesis takes prop_tile from its Liberty.
TOP_RTL ?= $(wildcard $(addprefix $(TOP_ROOT)/rtl/,prop_top*.v prop_sram_*.v prop_host*.v prop_sync.v prop_clock_gate.v))

# The tile's abstract: its LEF and its Liberty views at SS, TT and FF, written by make tile-views from the tile's
# final database and committed by make tile-abstracts, so that the top's flow starts without a tile run ahead of it.
# The tile's sign-off compares them with the views just built ([[rebuilt]] in signoff/prop_tile.toml).
TOP_TILE_ABSTRACT := $(TOP_ROOT)/flow/prop_tile/abstract
TOP_TILE_LEF ?= $(TOP_TILE_ABSTRACT)/prop_tile.lef
TOP_TILE_LIB_SLOW ?= $(TOP_TILE_ABSTRACT)/prop_tile_slow.lib
TOP_TILE_LIB_FAST ?= $(TOP_TILE_ABSTRACT)/prop_tile_fast.lib
TOP_TILE_LIB_TYPICAL ?= $(TOP_TILE_ABSTRACT)/prop_tile_typical.lib
TOP_TILE_VIEWS := $(TOP_TILE_LEF) $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST)
# Floorplan, tree and ECOs read the tile's views too, and a new view can leave the netlist as it was, so every stage's
# stamp holds their content.
TOP_INPUTS += $(TOP_TILE_VIEWS)

# DFFHQx4 has no scan twin, and the platform's config overwrites DONT_USE_CELLS, so it is given here.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
TOP_SETTINGS := DONT_USE_CELLS='$(TOP_DONT_USE)' VERILOG_FILES='$(TOP_RTL)' \
	TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_LIB_SLOW=$(TOP_TILE_LIB_SLOW) TOP_TILE_LIB_FAST=$(TOP_TILE_LIB_FAST) \
	TOP_TILE_LIB_TYPICAL=$(TOP_TILE_LIB_TYPICAL)
TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_ROOT)/flow/prop_top/config.mk WORK_HOME=$(TOP) $(TOP_SETTINGS)

# Each stage runs again only when the sha256 of its inputs changes (stamp.sh).
$(TOP)/synth.sha256: $(TOP_TILE_VIEWS) FORCE
	echo "$(TOP_SETTINGS)" | $(TOP_STAMP) $@ - $(TOP_RTL) $(TOP_INPUTS)

$(TOP)/synth.done: $(TOP)/synth.sha256
	$(TOP_ORFS) do-yosys-canonicalize
	$(TOP_ORFS) do-yosys
	grep -E "cells$$|Chip area" $(TOP)/reports/asap7/prop_top/base/synth_stat.txt | tail -2
	touch $@

# The database is made from the netlist and swapped to scan flops in one stage, and the floorplan then reads the
# constraints by name on the scanned flops.
$(TOP)/scan.sha256: $(TOP)/synth.done FORCE
	echo "$(TOP_SETTINGS)" | $(TOP_STAMP) $@ - $(TOP_RESULTS)/1_2_yosys.v $(TOP_INPUTS) \
		$(TOP_ROOT)/flow/prop_top/scan.tcl $(TOP_ROOT)/flow/common/scan.tcl

$(TOP)/scan.done: $(TOP)/scan.sha256
	$(TOP_ORFS) do-1_synth
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/prop_top/scan.tcl RUN_LOG_NAME_STEM=1_3_scan
	touch $@

$(TOP)/floorplan.sha256: $(TOP)/scan.done FORCE
	echo "$(TOP_SETTINGS)" | $(TOP_STAMP) $@ - $(TOP_RESULTS)/1_2_yosys.v $(TOP_INPUTS) $(TOP_SCRIPTS)

$(TOP)/floorplan.done: $(TOP)/floorplan.sha256
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP)/place.sha256: $(TOP)/floorplan.done FORCE
	echo "$(TOP_SETTINGS)" | $(TOP_STAMP) $@ - $(TOP_RESULTS)/2_floorplan.odb $(TOP_INPUTS) $(TOP_SCRIPTS)

$(TOP)/place.done: $(TOP)/place.sha256
	$(TOP_ORFS) do-place
	touch $@

$(TOP)/place_report.done: $(TOP)/place.done $(addprefix $(TOP_ROOT)/flow/prop_top/,report.tcl bumps.tcl placement_image.py)
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/prop_top/report.tcl RUN_LOG_NAME_STEM=3_6_report
	cat $(TOP)/reports/asap7/prop_top/base/top_place.rpt
	touch $@

TOP_CTS_SCRIPTS := $(addprefix $(TOP_ROOT)/flow/prop_top/,clock_trunk.tcl cts_repair.tcl clocks.tcl columns.tcl)
$(TOP)/cts.sha256: $(TOP)/place.done FORCE
	echo "$(TOP_SETTINGS)" | $(TOP_STAMP) $@ - $(TOP_RESULTS)/3_place.odb $(TOP_INPUTS) $(TOP_CTS_SCRIPTS)

$(TOP)/cts.done: $(TOP)/cts.sha256
	$(TOP_ORFS) do-cts
	grep -E "FLW-092[0-2]" $(TOP)/logs/asap7/prop_top/base/4_1_cts.log
	touch $@

# With the platform's layer adjustments, global routing left 70 to 100 overflows of one or two tracks where the model
# SRAMs' read data meets their pins (x 12 to 19 um, y 300 to 400 um), and the incremental route after the stage's
# repair stopped on them (GRT-0232, run top-route-4). grt_layers.tcl gives M6 and M7 more of their capacity. The first
# pass still reports and lets overflows stand, so that the congestion report is written; the incremental routes after
# the stage's repairs allow none and stop the stage (GRT-0232).
TOP_GRT_SETTINGS := GLOBAL_ROUTE_ARGS='-congestion_iterations 20 -congestion_report_iter_step 5 -verbose -allow_congestion'
$(TOP)/grt.sha256: $(TOP)/cts.done FORCE
	echo "$(TOP_SETTINGS) $(TOP_GRT_SETTINGS)" | $(TOP_STAMP) $@ - $(TOP_RESULTS)/4_cts.odb $(TOP_INPUTS) \
		$(TOP_ROOT)/flow/prop_top/grt_layers.tcl

$(TOP)/grt.done: $(TOP)/grt.sha256
	$(TOP_ORFS) $(TOP_GRT_SETTINGS) do-5_1_grt
	grep -A3 "Final congestion report" $(TOP)/logs/asap7/prop_top/base/5_1_grt.log | tail -1 || true
	touch $@

# Detailed routing may take up to 8 threads when the machine is idle: make top-route TOP_ROUTE_CORES=8.
TOP_ROUTE_CORES ?= 4
$(TOP)/route.sha256: $(TOP)/grt.done FORCE
	echo "$(TOP_SETTINGS)" | $(TOP_STAMP) $@ - $(TOP_RESULTS)/5_1_grt.odb $(TOP_INPUTS) \
		$(TOP_ROOT)/flow/prop_top/route_ndr.tcl

$(TOP)/route.done: $(TOP)/route.sha256
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) PRE_DETAIL_ROUTE_TCL=$(TOP_ROOT)/flow/prop_top/route_ndr.tcl do-5_2_route
	touch $@

# FILL
# The clock buffers, flops and clock gates are RVT, and the filler placer fills beside them with RVT cells only
# (DPL-0050), so the fill list holds all three Vt sets. It is given from here on, so that the stages before keep
# their stamps.
TOP_FILL := FILL_CELLS='$(foreach vt,L SL R,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
	DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))'
# The tile's layout joins the top's GDS from the final stage on.
TOP_TILE_GDS ?= $(TOP_ROOT)/build/flow/prop_tile/results/asap7/prop_tile/eco/6_final.gds
TOP_GDS := ADDITIONAL_GDS='$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds $(TOP_TILE_GDS)'
TOP_FILL_ORFS := $(TOP_ORFS) $(TOP_FILL)
$(TOP)/fill.sha256: $(TOP)/route.done FORCE
	echo "$(TOP_SETTINGS) $(TOP_FILL)" | $(TOP_STAMP) $@ - $(TOP_RESULTS)/5_2_route.odb $(TOP_INPUTS)

$(TOP)/fill.done: $(TOP)/fill.sha256
	$(TOP_FILL_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

TOP_FINAL_SCRIPTS := $(addprefix $(TOP_ROOT)/flow/prop_top/,final_layers.tcl final_corners.tcl)
# The tile's GDS is written by the tile's ECO stage.
$(TOP_TILE_GDS): $(TILE)/eco.done ;
$(TOP)/final.sha256: $(TOP)/fill.done $(TOP_TILE_GDS) FORCE
	echo "$(TOP_SETTINGS) $(TOP_FILL) $(TOP_GDS)" | $(TOP_STAMP) $@ - $(TOP_RESULTS)/5_route.odb $(TOP_INPUTS) \
		$(TOP_FINAL_SCRIPTS) $(TOP_TILE_GDS)

$(TOP)/final.done: $(TOP)/final.sha256
	$(TOP_FILL_ORFS) $(TOP_GDS) do-finish do-gds
	head -4 $(TOP)/reports/asap7/prop_top/base/6_corners.rpt
	touch $@

# ECO
# As at the tile: sign-off's parasitics of the routed top, and eco.tcl's repair into the eco variant, whose
# 6_final database is the one that sign-off judges.
TOP_ECO := $(TOP)/results/asap7/prop_top/eco
TOP_ECO_ORFS := $(TOP_FILL_ORFS) $(TOP_GDS) FLOW_VARIANT=eco
TOP_ROUTED_SIGNOFF := $(TOP)/signoff_routed
# The repair leaves margins for its own reroute, which it cannot see: in top-route-3 the reroute undid slew and setup
# fixes made without them.
# A round of its own first balances the clock branches on the routed wires (clock_balance.tcl), adds the via stacks
# that the grid left out (grid_stacks.tcl) and bars the vias beside the blocks' upright edges (edge_cuts.tcl), and
# each repair round resizes the cells on the input ports' paths for hold (port_hold.tcl) before the flow's repair.
# From the second repair round on, edge_cuts.tcl also takes the wires of the nets that the round before left with
# markers, and the markers count among the failures. In top-route-6's fifth start, round 1's detailed route still held
# 4 markers after about three and a half hours of later passes, so each detailed route stops after 40 passes and
# what it leaves goes to the next round. Each round that ends is recorded under eco_rounds (ECO_CHECKPOINT_DIR), and
# a stage that was stopped starts again after its last recorded round, as long as its inputs are the same.
TOP_ECO_SETTINGS := ECO_SETUP_MARGIN=20 ECO_SLEW_MARGIN=15 ECO_HOLD_MARGIN=3 ECO_ROUNDS=3 ECO_MARKERS=1 \
	ECO_DRT_END_ITER=40 ECO_CLOCK_TCL=$(TOP_ROOT)/flow/prop_top/clock_balance.tcl \
	ECO_GRID_TCL='$(TOP_ROOT)/flow/prop_top/grid_stacks.tcl $(TOP_ROOT)/flow/prop_top/edge_cuts.tcl' \
	ECO_REPAIR_TCL='$(TOP_ROOT)/flow/prop_top/port_hold.tcl $(TOP_ROOT)/flow/prop_top/edge_cuts.tcl'
$(TOP)/eco.sha256: $(TOP)/final.done FORCE
	echo "$(TOP_SETTINGS) $(TOP_FILL) $(TOP_GDS) $(TOP_ECO_SETTINGS)" | $(TOP_STAMP) $@ - $(TOP_RESULTS)/6_final.odb \
		$(TOP_INPUTS) $(TOP_ROOT)/flow/common/eco.tcl $(TOP_FINAL_SCRIPTS) \
		$(addprefix $(TOP_ROOT)/flow/prop_top/,clock_balance.tcl grid_stacks.tcl port_hold.tcl clocks.tcl edge_cuts.tcl)

$(TOP)/eco.done: $(TOP)/eco.sha256
	cd $(TOP_ROOT) && signoff run signoff/prop_top.toml -D stage=base -j 4 --only parasitics --out $(TOP_ROUTED_SIGNOFF) | tail -3
	$(TOP_ECO_SETTINGS) ECO_SOURCE=$(TOP_RESULTS) ECO_PARASITICS=$(TOP_ROUTED_SIGNOFF)/parasitics \
	  ECO_SDC=$(TOP_ROOT)/flow/prop_top/prop_top.sdc \
	  ECO_CHECKPOINT_DIR=$(TOP)/eco_rounds/eco ECO_CHECKPOINT_KEY=$$(sha256sum < $(TOP)/eco.sha256 | cut -c1-64) \
	  $(TOP_ECO_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(TOP_ECO_ORFS) do-6_report do-gds
	head -4 $(TOP)/reports/asap7/prop_top/eco/6_corners.rpt
	touch $@

# CLOSING ECO
# eco.tcl again, on the ECO's database and with sign-off's parasitics of it, into the eco2 variant, whose 6_final
# database is the one that sign-off judges. Its repair rounds run closing_repair.tcl ahead of the flow's repair: the
# ports' hold chains (port_hold.tcl), V2 keep-outs beside the blocks' upright edges with the reroute of the nets that
# the ECO's last detailed route left with markers (edge_cuts.tcl), and repeaters half-way along the routes that go
# round a block (detours.tcl). There are no clock or grid edits. The markers count among the failures, those that the
# ECO's last detailed route left included, and each detailed route stops after 40 passes, as in the ECO.
TOP_ECO2 := $(TOP)/results/asap7/prop_top/eco2
TOP_ECO2_ORFS := $(TOP_FILL_ORFS) $(TOP_GDS) FLOW_VARIANT=eco2
TOP_ECO_SIGNOFF := $(TOP)/signoff_eco
TOP_ECO_DRC := $(TOP)/reports/asap7/prop_top/eco/6_0_eco_drc.rpt
TOP_ECO2_SETTINGS := ECO_SETUP_MARGIN=20 ECO_SLEW_MARGIN=15 ECO_HOLD_MARGIN=3 ECO_ROUNDS=2 ECO_MARKERS=1 \
	ECO_DRT_END_ITER=40 ECO_REPAIR_TCL=$(TOP_ROOT)/flow/prop_top/closing_repair.tcl
$(TOP)/eco2.sha256: $(TOP)/eco.done FORCE
	echo "$(TOP_SETTINGS) $(TOP_FILL) $(TOP_GDS) $(TOP_ECO2_SETTINGS)" | $(TOP_STAMP) $@ - $(TOP_ECO)/6_final.odb \
		$(TOP_ECO_DRC) $(TOP_INPUTS) $(TOP_ROOT)/flow/common/eco.tcl $(TOP_FINAL_SCRIPTS) \
		$(addprefix $(TOP_ROOT)/flow/prop_top/,closing_repair.tcl port_hold.tcl edge_cuts.tcl detours.tcl)

$(TOP)/eco2.done: $(TOP)/eco2.sha256
	cd $(TOP_ROOT) && signoff run signoff/prop_top.toml -D stage=eco -j 4 --only parasitics --out $(TOP_ECO_SIGNOFF) | tail -3
	$(TOP_ECO2_SETTINGS) ECO_SOURCE=$(TOP_ECO) ECO_PARASITICS=$(TOP_ECO_SIGNOFF)/parasitics ECO_DRC_REPORT=$(TOP_ECO_DRC) \
	  ECO_SDC=$(TOP_ROOT)/flow/prop_top/prop_top.sdc \
	  ECO_CHECKPOINT_DIR=$(TOP)/eco_rounds/eco2 ECO_CHECKPOINT_KEY=$$(sha256sum < $(TOP)/eco2.sha256 | cut -c1-64) \
	  $(TOP_ECO2_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(TOP_ECO2_ORFS) do-6_report do-gds
	head -4 $(TOP)/reports/asap7/prop_top/eco2/6_corners.rpt
	touch $@

# TILE-PIN ECO
# eco.tcl again, on the closing ECO's database and with sign-off's parasitics of it, into the eco3 variant. A limit of
# 315 ps on the whole design (tile_pins.sdc) gives the tiles' input pins about the limit of the cells behind them, so
# the flow's repair buffers the top's long wires into the tiles, with no slew margin (at the ECO's 15% a probe on
# placement estimates needed 1,259 buffers, over the cell limit; at none, 783). The SDC is read after the parasitics,
# so that its port reference is picked on the extracted tree, and route markers count among the failures. The repair
# rounds run closing_repair.tcl as the closing ECO did.
TOP_ECO3 := $(TOP)/results/asap7/prop_top/eco3
TOP_ECO3_ORFS := $(TOP_FILL_ORFS) $(TOP_GDS) FLOW_VARIANT=eco3
TOP_ECO2_SIGNOFF := $(TOP)/signoff_eco2
TOP_ECO2_DRC := $(TOP)/reports/asap7/prop_top/eco2/6_0_eco_drc.rpt
TOP_ECO3_SETTINGS := ECO_SETUP_MARGIN=20 ECO_SLEW_MARGIN=0 ECO_HOLD_MARGIN=3 ECO_ROUNDS=3 ECO_MARKERS=1 \
	ECO_SDC_AFTER_PARASITICS=1 ECO_REPAIR_TCL=$(TOP_ROOT)/flow/prop_top/closing_repair.tcl
$(TOP)/eco3.sha256: $(TOP)/eco2.done FORCE
	echo "$(TOP_SETTINGS) $(TOP_FILL) $(TOP_GDS) $(TOP_ECO3_SETTINGS)" | $(TOP_STAMP) $@ - $(TOP_ECO2)/6_final.odb \
		$(TOP_ECO2_DRC) $(TOP_INPUTS) $(TOP_ROOT)/flow/common/eco.tcl $(TOP_FINAL_SCRIPTS) \
		$(addprefix $(TOP_ROOT)/flow/prop_top/,tile_pins.sdc closing_repair.tcl port_hold.tcl edge_cuts.tcl detours.tcl)

$(TOP)/eco3.done: $(TOP)/eco3.sha256
	cd $(TOP_ROOT) && signoff run signoff/prop_top.toml -D stage=eco2 -j 4 --only parasitics --out $(TOP_ECO2_SIGNOFF) | tail -3
	$(TOP_ECO3_SETTINGS) ECO_SOURCE=$(TOP_ECO2) ECO_PARASITICS=$(TOP_ECO2_SIGNOFF)/parasitics ECO_DRC_REPORT=$(TOP_ECO2_DRC) \
	  ECO_SDC="$(TOP_ROOT)/flow/prop_top/prop_top.sdc $(TOP_ROOT)/flow/prop_top/tile_pins.sdc" \
	  $(TOP_ECO3_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(TOP_ECO3_ORFS) do-6_report do-gds
	head -4 $(TOP)/reports/asap7/prop_top/eco3/6_corners.rpt
	touch $@

# LEAF ECO
# eco.tcl once more, on the tile-pin ECO's database and with sign-off's parasitics of it, into the eco4 variant. Its
# round 0 moves the port registers' clocks towards the registers' mean (port_leaves.tcl): a split of a long first-level
# clock net above late port registers, timed at once on estimates and kept only if it helps, pads ahead of the leaves
# that hold early port registers, and nearby leaves of the same gate for the rest. Up to two repair rounds follow
# with the tile-pin ECO's settings, which also take the slew misses that the tile-pin ECO's last reroute left (in its
# sign-off one cell pin at SS, 324.4 ps against 320 ps, and two of the tiles' first-cell pins in the flat top), within
# the cells that the top's limit leaves.
TOP_ECO4 := $(TOP)/results/asap7/prop_top/eco4
TOP_ECO4_ORFS := $(TOP_FILL_ORFS) $(TOP_GDS) FLOW_VARIANT=eco4
TOP_ECO3_SIGNOFF := $(TOP)/signoff_eco3
TOP_ECO3_DRC := $(TOP)/reports/asap7/prop_top/eco3/6_0_eco_drc.rpt
TOP_ECO4_SETTINGS := ECO_SETUP_MARGIN=20 ECO_SLEW_MARGIN=0 ECO_HOLD_MARGIN=3 ECO_ROUNDS=2 ECO_MARKERS=1 \
	ECO_SDC_AFTER_PARASITICS=1 ECO_REPAIR_TCL=$(TOP_ROOT)/flow/prop_top/closing_repair.tcl \
	ECO_CLOCK_TCL=$(TOP_ROOT)/flow/prop_top/port_leaves.tcl
$(TOP)/eco4.sha256: $(TOP)/eco3.done FORCE
	echo "$(TOP_SETTINGS) $(TOP_FILL) $(TOP_GDS) $(TOP_ECO4_SETTINGS)" | $(TOP_STAMP) $@ - $(TOP_ECO3)/6_final.odb \
		$(TOP_ECO3_DRC) $(TOP_INPUTS) $(TOP_ROOT)/flow/common/eco.tcl $(TOP_FINAL_SCRIPTS) \
		$(addprefix $(TOP_ROOT)/flow/prop_top/,tile_pins.sdc closing_repair.tcl port_hold.tcl edge_cuts.tcl detours.tcl \
		port_leaves.tcl)

$(TOP)/eco4.done: $(TOP)/eco4.sha256
	cd $(TOP_ROOT) && signoff run signoff/prop_top.toml -D stage=eco3 -j 4 --only parasitics --out $(TOP_ECO3_SIGNOFF) | tail -3
	$(TOP_ECO4_SETTINGS) ECO_SOURCE=$(TOP_ECO3) ECO_PARASITICS=$(TOP_ECO3_SIGNOFF)/parasitics ECO_DRC_REPORT=$(TOP_ECO3_DRC) \
	  ECO_SDC="$(TOP_ROOT)/flow/prop_top/prop_top.sdc $(TOP_ROOT)/flow/prop_top/tile_pins.sdc" \
	  $(TOP_ECO4_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(TOP_ECO4_ORFS) do-6_report do-gds
	head -4 $(TOP)/reports/asap7/prop_top/eco4/6_corners.rpt
	touch $@

# The signed-off database and the stage that writes it.
TOP_SIGNED := $(TOP_ECO2)
TOP_SIGNED_ORFS := $(TOP_ECO2_ORFS)
TOP_SIGNED_DONE := $(TOP)/eco2.done

# VIEWS
# One openroad session a corner, as at the tile.
TOP_VIEWS := $(TOP)/views
$(TOP)/views.done: $(TOP_SIGNED_DONE) $(TOP_ROOT)/flow/prop_top/views.tcl
	mkdir -p $(TOP_VIEWS)
	for corner in slow fast typical; do \
	  TOP_VIEW_CORNER=$$corner TOP_VIEWS=$(TOP_VIEWS) \
	    $(TOP_SIGNED_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/prop_top/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	ls -l $(TOP_VIEWS)
	touch $@

# The routed picture, from the signed-off database; runs/prop_top/routed.png is a copy.
$(TOP)/image.done: $(TOP_SIGNED_DONE) $(addprefix $(TOP_ROOT)/flow/prop_top/,routed_image.tcl boxes.tcl placement_image.py)
	$(TOP_SIGNED_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/prop_top/routed_image.tcl RUN_LOG_NAME_STEM=6_image
	touch $@

# Sign-off's feed points, from the placed grid. The file is committed, so that sign-off reads the same bumps on a
# clean checkout; make top-bumps writes it again.
.PHONY: top-bumps
top-bumps: $(TOP)/place_report.done
	( echo "# Generated by flow/prop_top/bumps.tcl from the placed top (make top-bumps); do not edit."; \
	  echo "[power]"; cat $(TOP)/reports/asap7/prop_top/base/power_sources.toml ) > $(TOP_ROOT)/signoff/prop_top.bumps.toml

.PHONY: top-synth top-scan top-floorplan top-place top-report top-cts top-grt top-route top-final top-eco top-eco2 top-eco3 top-eco4 top-views \
	top-image top-signoff
top-cts: $(TOP)/cts.done
top-grt: $(TOP)/grt.done
top-route: $(TOP)/route.done
top-final: $(TOP)/final.done
top-eco: $(TOP)/eco.done
top-eco2: $(TOP)/eco2.done
top-eco3: $(TOP)/eco3.done
top-eco4: $(TOP)/eco4.done
top-views: $(TOP)/views.done
top-image: $(TOP)/image.done

top-signoff: $(TOP_SIGNED_DONE)
	cd $(TOP_ROOT) && signoff run signoff/prop_top.toml -j 4 --out build/signoff/prop_top_full

top-synth: $(TOP)/synth.done
top-scan: $(TOP)/scan.done
top-floorplan: $(TOP)/floorplan.done
top-place: $(TOP)/place.done
top-report: $(TOP)/place_report.done
