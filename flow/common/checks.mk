# PROJECT CHECKS
# These targets only read the flow's results, so a missing file fails the check instead of starting a build.
CHECKS_BUILD ?= build/checks
CHECKS_TILE_BASE ?= build/flow/prop_tile/results/asap7/prop_tile/base
CHECKS_TILE_FINAL ?= build/flow/prop_tile/results/asap7/prop_tile/eco
CHECKS_TILE_VIEWS ?= build/flow/prop_tile/views
CHECKS_TOP_BASE ?= build/top_flow/results/asap7/prop_top/base
CHECKS_TOP_FINAL ?= build/top_flow/results/asap7/prop_top/eco2
CHECKS_OPENROAD := openroad -no_init -no_splash -exit
CHECKS_STA := sta -no_init -no_splash -exit

# LIBERTY BY CORNER
# The kit's LVT and SLVT cells with the RVT sequential and buffer views, as the two flows load them, and the SRAMs'
# typical views, which the top's SDC derates by 10%.
CHECKS_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_CELL_GROUPS := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
	SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
checks_kit_libs = \
	$(foreach vt,LVT SLVT,$(addprefix $(CHECKS_NLDM)/asap7sc7p5t_,$(subst %,$(vt)_$(1),$(CHECKS_CELL_GROUPS)))) \
	$(CHECKS_NLDM)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib $(CHECKS_NLDM)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
CHECKS_SRAM_LIBS := $(foreach sram,fakeram7_256x256 fakeram_256x128 fakeram7_64x256,$(CHECKS_NLDM)/$(sram).lib)
CHECKS_KIT_slow := $(call checks_kit_libs,SS)
CHECKS_KIT_fast := $(call checks_kit_libs,FF)
CHECKS_TILE_VIEW_slow := $(CHECKS_TILE_VIEWS)/prop_tile_slow.lib
CHECKS_TILE_VIEW_fast := $(CHECKS_TILE_VIEWS)/prop_tile_fast.lib
CHECKS_CORNERS := slow fast

.PHONY: checks checks-fails report-common-clock check-slvt check-slvt-tile check-slvt-top check-slvt-fails \
	check-utilization check-utilization-tile check-utilization-top check-utilization-fails \
	check-port-clocks check-port-clocks-tile check-port-clocks-top check-port-clocks-fails \
	check-flat-timing check-flat-timing-fails check-flat-slew check-flat-slew-fails check-ir-top check-ir-top-fails \
	check-top-floorplan check-top-floorplan-fails
checks: check-slvt check-utilization check-top-floorplan check-port-clocks check-flat-timing check-flat-slew check-ir-top
checks-fails: check-slvt-fails check-utilization-fails check-top-floorplan-fails check-port-clocks-fails \
	check-flat-timing-fails check-flat-slew-fails check-ir-top-fails

# SLVT SHARE
check-slvt: check-slvt-tile check-slvt-top

check-slvt-tile:
	mkdir -p $(CHECKS_BUILD)
	SLVT_ODB=$(CHECKS_TILE_FINAL)/6_final.odb $(CHECKS_OPENROAD) scripts/slvt_share.tcl | tee $(CHECKS_BUILD)/slvt_tile.log

check-slvt-top:
	mkdir -p $(CHECKS_BUILD)
	SLVT_ODB=$(CHECKS_TOP_FINAL)/6_final.odb $(CHECKS_OPENROAD) scripts/slvt_share.tcl | tee $(CHECKS_BUILD)/slvt_top.log

# The share must fail on the final tile with every third LVT cell swapped to SLVT.
check-slvt-fails:
	mkdir -p $(CHECKS_BUILD)
	SLVT_ODB=$(CHECKS_TILE_FINAL)/6_final.odb BAD_ODB=$(CHECKS_BUILD)/slvt_swapped.odb \
	  $(CHECKS_OPENROAD) tests/cases/slvt_swap.tcl
	! SLVT_ODB=$(CHECKS_BUILD)/slvt_swapped.odb $(CHECKS_OPENROAD) scripts/slvt_share.tcl \
	  | tee $(CHECKS_BUILD)/slvt_swapped.log
	grep -q "^slvt_share: FAIL, above 28%" $(CHECKS_BUILD)/slvt_swapped.log

# UTILIZATION
check-utilization: check-utilization-tile check-utilization-top

check-utilization-tile:
	mkdir -p $(CHECKS_BUILD)
	UTIL_FLOORPLAN_ODB=$(CHECKS_TILE_BASE)/2_floorplan.odb UTIL_FINAL_ODB=$(CHECKS_TILE_FINAL)/6_final.odb \
	  $(CHECKS_OPENROAD) scripts/utilization.tcl | tee $(CHECKS_BUILD)/utilization_tile.log

check-utilization-top:
	mkdir -p $(CHECKS_BUILD)
	UTIL_FLOORPLAN_ODB=$(CHECKS_TOP_BASE)/2_floorplan.odb UTIL_FINAL_ODB=$(CHECKS_TOP_FINAL)/6_final.odb \
	  $(CHECKS_OPENROAD) scripts/utilization.tcl | tee $(CHECKS_BUILD)/utilization_top.log

# The figure must fail on the tile's floorplan with every tenth cell removed.
check-utilization-fails:
	mkdir -p $(CHECKS_BUILD)
	UTIL_FLOORPLAN_ODB=$(CHECKS_TILE_BASE)/2_floorplan.odb BAD_ODB=$(CHECKS_BUILD)/utilization_thinned.odb \
	  $(CHECKS_OPENROAD) tests/cases/utilization_thinned.tcl
	! UTIL_FLOORPLAN_ODB=$(CHECKS_BUILD)/utilization_thinned.odb UTIL_FINAL_ODB=$(CHECKS_TILE_FINAL)/6_final.odb \
	  $(CHECKS_OPENROAD) scripts/utilization.tcl | tee $(CHECKS_BUILD)/utilization_thinned.log
	grep -q "^utilization: FAIL, .* at the floorplan does not round to 58%" $(CHECKS_BUILD)/utilization_thinned.log

# TOP FLOORPLAN
# Pin sides by interface and the channels between the tiles, on the final top.
check-top-floorplan:
	mkdir -p $(CHECKS_BUILD)
	FLOORPLAN_ODB=$(CHECKS_TOP_FINAL)/6_final.odb $(CHECKS_OPENROAD) scripts/top_floorplan.tcl \
	  | tee $(CHECKS_BUILD)/top_floorplan.log

# The check must fail with u_tile4 moved 3 um north, which widens the channel below it past 10 um.
check-top-floorplan-fails:
	mkdir -p $(CHECKS_BUILD)
	! FLOORPLAN_ODB=$(CHECKS_TOP_FINAL)/6_final.odb FLOORPLAN_MOVE="u_tile4 3" $(CHECKS_OPENROAD) \
	  scripts/top_floorplan.tcl | tee $(CHECKS_BUILD)/top_floorplan_moved.log
	grep -q "^top_floorplan: FAIL, the channel below u_tile4 is" $(CHECKS_BUILD)/top_floorplan_moved.log

# PORT REGISTER CLOCKS
# One session a corner, in functional mode.
check-port-clocks: check-port-clocks-tile check-port-clocks-top
check-port-clocks-tile: $(addprefix check-port-clocks-tile-,$(CHECKS_CORNERS))
check-port-clocks-top: $(addprefix check-port-clocks-top-,$(CHECKS_CORNERS))

$(addprefix check-port-clocks-tile-,$(CHECKS_CORNERS)): check-port-clocks-tile-%:
	mkdir -p $(CHECKS_BUILD)
	PORT_ODB=$(CHECKS_TILE_FINAL)/6_final.odb PORT_SPEF=$(CHECKS_TILE_FINAL)/6_final.spef \
	  PORT_SDC=flow/prop_tile/prop_tile.sdc PORT_CORNER=$* PORT_LIBS='$(CHECKS_KIT_$*)' \
	  $(CHECKS_OPENROAD) scripts/port_clocks.tcl | tee $(CHECKS_BUILD)/port_clocks_tile_$*.log

$(addprefix check-port-clocks-top-,$(CHECKS_CORNERS)): check-port-clocks-top-%:
	mkdir -p $(CHECKS_BUILD)
	PORT_ODB=$(CHECKS_TOP_FINAL)/6_final.odb PORT_SPEF=$(CHECKS_TOP_FINAL)/6_final.spef \
	  PORT_SDC=flow/prop_top/prop_top.sdc PORT_CORNER=$* \
	  PORT_LIBS='$(CHECKS_KIT_$*) $(CHECKS_SRAM_LIBS) $(CHECKS_TILE_VIEW_$*)' \
	  $(CHECKS_OPENROAD) scripts/port_clocks.tcl | tee $(CHECKS_BUILD)/port_clocks_top_$*.log

# COMMON CLOCK PATH (a report, not a check): the share of the clock latency that launch and capture share on the
# top's SRAM-to-mux and mux-to-tile paths, at SS on the final top.
report-common-clock:
	mkdir -p $(CHECKS_BUILD)
	COMMON_ODB=$(CHECKS_TOP_FINAL)/6_final.odb COMMON_SPEF=$(CHECKS_TOP_FINAL)/6_final.spef \
	  COMMON_SDC=flow/prop_top/prop_top.sdc COMMON_LIBS='$(CHECKS_KIT_slow) $(CHECKS_SRAM_LIBS) $(CHECKS_TILE_VIEW_slow)' \
	  $(CHECKS_OPENROAD) scripts/common_clock.tcl | tee $(CHECKS_BUILD)/common_clock.log

# The check must fail on the final tile with the two clock buffers nearest to adv_q swapped to slow hold buffers.
check-port-clocks-fails:
	mkdir -p $(CHECKS_BUILD)
	PORT_ODB=$(CHECKS_TILE_FINAL)/6_final.odb BAD_ODB=$(CHECKS_BUILD)/port_clock_slow.odb \
	  $(CHECKS_OPENROAD) tests/cases/port_clock_slow.tcl
	! PORT_ODB=$(CHECKS_BUILD)/port_clock_slow.odb PORT_SPEF=$(CHECKS_TILE_FINAL)/6_final.spef \
	  PORT_SDC=flow/prop_tile/prop_tile.sdc PORT_CORNER=slow PORT_LIBS='$(CHECKS_KIT_slow)' \
	  $(CHECKS_OPENROAD) scripts/port_clocks.tcl | tee $(CHECKS_BUILD)/port_clock_slow.log
	grep -q "^port_clocks: FAIL, clk: [0-9]* of [0-9]* port registers lie more than 30 ps from the mean" \
	  $(CHECKS_BUILD)/port_clock_slow.log

# FLAT TIMING
# Both levels' final netlists with their parasitics, the tile's read once for each of its eight instances, in one
# sta session for each mode and corner. A session before it resolves the SDC's port references on the top with the
# tile's view and the top's parasitics (scripts/port_reference.tcl), and the flat session reads the SDC it writes.
CHECKS_FLAT_SCENES := $(foreach mode,func shift,$(addprefix $(mode)-,$(CHECKS_CORNERS)))
CHECKS_FLAT_TILE_SPEF ?= $(CHECKS_TILE_FINAL)/6_final.spef
flat_inputs = FLAT_TOP_NETLIST=$(CHECKS_TOP_FINAL)/6_final.v FLAT_TOP_SPEF=$(CHECKS_TOP_FINAL)/6_final.spef \
	SIGNOFF_MODE=$(word 1,$(subst -, ,$(1))) FLAT_CORNER=$(word 2,$(subst -, ,$(1))) \
	FLAT_LIBS='$(CHECKS_KIT_$(word 2,$(subst -, ,$(1)))) $(CHECKS_SRAM_LIBS)'
flat_timing = ( mkdir -p $(3) && \
	$(call flat_inputs,$(1)) FLAT_TILE_VIEW=$(CHECKS_TILE_VIEW_$(word 2,$(subst -, ,$(1)))) \
	  FLAT_SDC=flow/prop_top/prop_top.sdc FLAT_RESOLVED_SDC=$(3)/resolved.sdc $(CHECKS_STA) scripts/port_reference.tcl && \
	$(call flat_inputs,$(1)) FLAT_TILE_NETLIST=$(CHECKS_TILE_FINAL)/6_final.v FLAT_TILE_SPEF=$(2) \
	  FLAT_SDC=$(3)/resolved.sdc FLAT_REPORT_DIR=$(3) $(CHECKS_STA) scripts/flat_timing.tcl )

check-flat-timing: $(addprefix check-flat-timing-,$(CHECKS_FLAT_SCENES))

$(addprefix check-flat-timing-,$(CHECKS_FLAT_SCENES)): check-flat-timing-%:
	mkdir -p $(CHECKS_BUILD)
	$(call flat_timing,$*,$(CHECKS_FLAT_TILE_SPEF),$(CHECKS_BUILD)/flat_$*) | tee $(CHECKS_BUILD)/flat_$*.log

# Flat setup must fail at SS with every resistance and capacitance in the tile's SPEF five times its value, and the
# reference session must fail without the tile's view.
check-flat-timing-fails:
	mkdir -p $(CHECKS_BUILD)
	python3 tests/cases/spef_scale.py $(CHECKS_FLAT_TILE_SPEF) $(CHECKS_BUILD)/tile_scaled.spef 5
	! $(call flat_timing,func-slow,$(CHECKS_BUILD)/tile_scaled.spef,$(CHECKS_BUILD)/flat_scaled) \
	  | tee $(CHECKS_BUILD)/flat_scaled.log
	grep -q "^flat_timing: FAIL, func slow: setup slack -" $(CHECKS_BUILD)/flat_scaled.log
	! $(call flat_inputs,func-slow) FLAT_TILE_VIEW=$(CHECKS_BUILD)/no_tile_view.lib FLAT_SDC=flow/prop_top/prop_top.sdc \
	  FLAT_RESOLVED_SDC=$(CHECKS_BUILD)/no_tile_view.sdc $(CHECKS_STA) scripts/port_reference.tcl \
	  | tee $(CHECKS_BUILD)/port_reference_missing.log
	grep -q "^port_reference: FAIL, missing input: FLAT_TILE_VIEW" $(CHECKS_BUILD)/port_reference_missing.log

# FLAT SLEW
# The slew at the tiles' first cells, which neither level's sign-off judges, in the flat top at SS (scripts/flat_slew.tcl).
flat_slew = ( $(call flat_inputs,func-slow) FLAT_TILE_NETLIST=$(CHECKS_TILE_FINAL)/6_final.v \
	FLAT_TILE_SPEF=$(CHECKS_FLAT_TILE_SPEF) FLAT_SDC=flow/prop_top/prop_top.sdc FLAT_REPORT_DIR=$(2) \
	$(if $(1),FLAT_TOP_SPEF=$(1)) $(CHECKS_STA) scripts/flat_slew.tcl )

check-flat-slew:
	mkdir -p $(CHECKS_BUILD)
	$(call flat_slew,,$(CHECKS_BUILD)/flat_slew) | tee $(CHECKS_BUILD)/flat_slew.log

# The check must fail with every resistance and capacitance in the top's SPEF three times its value.
check-flat-slew-fails:
	mkdir -p $(CHECKS_BUILD)
	python3 tests/cases/spef_scale.py $(CHECKS_TOP_FINAL)/6_final.spef $(CHECKS_BUILD)/top_scaled.spef 3
	! $(call flat_slew,$(CHECKS_BUILD)/top_scaled.spef,$(CHECKS_BUILD)/flat_slew_scaled) \
	  | tee $(CHECKS_BUILD)/flat_slew_scaled.log
	grep -q "^flat_slew: FAIL, slow: [0-9]* first-cell pins over 320.0 ps" $(CHECKS_BUILD)/flat_slew_scaled.log

# ABSTRACT ACCURACY
# The top with the tile's committed Liberty views against the flat top, both on the top's sign-off parasitics, in
# functional mode. One sta session for each view and corner, and the flat one compares the tile pins with the
# abstract one's table. It measures and has no limit, so it fails only when it cannot run.
CHECKS_TILE_ABSTRACTS ?= flow/prop_tile/abstract
CHECKS_TOP_SIGNOFF_SPEF_slow ?= $(CHECKS_TOP_SIGNOFF)/parasitics/SS.spef
CHECKS_TOP_SIGNOFF_SPEF_fast ?= $(CHECKS_TOP_SIGNOFF)/parasitics/FF.spef
CHECKS_ACCURACY := $(CHECKS_BUILD)/abstract_accuracy
abstract_accuracy = SIGNOFF_MODE=func ACCURACY_VIEW=$(1) ACCURACY_CORNER=$(2) \
	ACCURACY_LIBS='$(CHECKS_KIT_$(2)) $(CHECKS_SRAM_LIBS)' ACCURACY_TILE_LIB=$(CHECKS_TILE_ABSTRACTS)/prop_tile_$(2).lib \
	ACCURACY_TILE_NETLIST=$(CHECKS_TILE_FINAL)/6_final.v ACCURACY_TILE_SPEF=$(CHECKS_FLAT_TILE_SPEF) \
	ACCURACY_TOP_NETLIST=$(CHECKS_TOP_FINAL)/6_final.v ACCURACY_TOP_SPEF=$(CHECKS_TOP_SIGNOFF_SPEF_$(2)) \
	ACCURACY_SDC=flow/prop_top/prop_top.sdc ACCURACY_ABSTRACT_TABLE=$(CHECKS_ACCURACY)/abstract_$(2).tsv \
	ACCURACY_TABLE=$(CHECKS_ACCURACY)/$(1)_$(2).tsv $(CHECKS_STA) scripts/abstract_accuracy.tcl \
	| tee $(CHECKS_ACCURACY)/$(1)_$(2).log

.PHONY: abstract-accuracy
abstract-accuracy:
	mkdir -p $(CHECKS_ACCURACY)
	$(foreach corner,$(CHECKS_CORNERS),$(foreach view,abstract flat,$(call abstract_accuracy,$(view),$(corner)) &&)) true

# STATIC DROP WITH THE TILES' CURRENT SPREAD
# Stands in for sign-off's drop figure at the tiles, which draws each tile's current at one node (signoff/pending).
# It reads the power report and feed points of the top's full sign-off run and the tile's power from the tile's own.
CHECKS_TOP_SIGNOFF ?= build/signoff/prop_top_full
CHECKS_TILE_SIGNOFF ?= build/signoff/prop_tile_full
checks_ir = IR_ODB=$(CHECKS_TOP_FINAL)/6_final.odb IR_POWER=$(CHECKS_TOP_SIGNOFF)/power/instances.tsv \
	IR_TILE_MW=$$(python3 -c "import json; print(json.load(open('$(CHECKS_TILE_SIGNOFF)/report.json'))['checks']['power']['figures']['power_mw']['value'])") \
	IR_SOURCES=signoff/prop_top.bumps.toml IR_LIMITS=signoff/prop_top.limits.toml IR_VOLTS=0.7
check-ir-top:
	mkdir -p $(CHECKS_BUILD)/ir_top
	$(checks_ir) IR_OUT=$(CHECKS_BUILD)/ir_top $(CHECKS_OPENROAD) scripts/ir_top.tcl | tee $(CHECKS_BUILD)/ir_top.log
# The failure case: every power tripled, which takes the tiles past the limit too.
check-ir-top-fails:
	mkdir -p $(CHECKS_BUILD)/ir_top_tripled
	! $(checks_ir) IR_SCALE=3 IR_OUT=$(CHECKS_BUILD)/ir_top_tripled $(CHECKS_OPENROAD) scripts/ir_top.tcl \
	  | tee $(CHECKS_BUILD)/ir_top_tripled.log
	grep -q "ir_top: FAIL VDD at the tiles" $(CHECKS_BUILD)/ir_top_tripled.log
