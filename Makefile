SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow

.PHONY: FORCE
FORCE:

# PROP_TILE
TILE := $(BUILD)/prop_tile
TILE_RESULTS := $(TILE)/results/asap7/prop_tile/base
# The tile's sources are the list that its sign-off design file names.
TILE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/prop_tile.json"))["files"]))')
TILE_FLOORPLAN_SCRIPTS := $(addprefix flow/prop_tile/,floorplan.tcl pins.tcl scan.tcl pdn.tcl slices.tcl stages.tcl) \
	flow/common/outline.tcl flow/common/scan.tcl
TILE_PLACE_SCRIPTS := flow/prop_tile/stitch.tcl flow/common/scan.tcl

# DFFHQx4 has no scan twin, and the platform's config overwrites DONT_USE_CELLS, so it is given here.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
TILE_SETTINGS := DONT_USE_CELLS='$(TILE_DONT_USE)' VERILOG_FILES='$(abspath $(TILE_RTL))'
TILE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/prop_tile/config.mk WORK_HOME=$(CURDIR)/$(TILE) $(TILE_SETTINGS)
TILE_INPUTS := flow/prop_tile/config.mk flow/prop_tile/prop_tile.sdc

# Each stage runs again only when the sha256 of its inputs changes (stamp.sh).
$(TILE)/rtl.sha256: FORCE
	echo "$(TILE_SETTINGS)" | flow/common/stamp.sh $@ - $(TILE_RTL) $(TILE_INPUTS)

$(TILE)/canonical.done: $(TILE)/rtl.sha256
	$(TILE_ORFS) do-yosys-canonicalize
	touch $@

$(TILE)/synth.sha256: $(TILE)/canonical.done FORCE
	echo "$(TILE_SETTINGS)" | flow/common/stamp.sh $@ - $(TILE_RESULTS)/1_1_yosys_canonicalize.rtlil $(TILE_INPUTS)

$(TILE)/synth.done: $(TILE)/synth.sha256
	$(TILE_ORFS) do-yosys do-1_synth
	awk '/ cells$$/ { print "synthesis:", $$1, "cells,", $$2, "um2"; exit }' $(TILE)/reports/asap7/prop_tile/base/synth_stat.txt
	touch $@

$(TILE)/floorplan.sha256: $(TILE)/synth.done FORCE
	echo "$(TILE_SETTINGS)" | flow/common/stamp.sh $@ - $(TILE_RESULTS)/1_2_yosys.v $(TILE_INPUTS) $(TILE_FLOORPLAN_SCRIPTS)

$(TILE)/floorplan.done: $(TILE)/floorplan.sha256
	$(TILE_ORFS) do-floorplan
	touch $@

$(TILE)/place.sha256: $(TILE)/floorplan.done FORCE
	echo "$(TILE_SETTINGS)" | flow/common/stamp.sh $@ - $(TILE_RESULTS)/2_floorplan.odb $(TILE_INPUTS) $(TILE_PLACE_SCRIPTS)

$(TILE)/place.done: $(TILE)/place.sha256
	$(TILE_ORFS) do-place
	touch $@

TILE_CTS_SCRIPTS := $(addprefix flow/prop_tile/,cts_wires.tcl cts_repair.tcl)
$(TILE)/cts.sha256: $(TILE)/place.done FORCE
	echo "$(TILE_SETTINGS)" | flow/common/stamp.sh $@ - $(TILE_RESULTS)/3_place.odb $(TILE_INPUTS) $(TILE_CTS_SCRIPTS)

$(TILE)/cts.done: $(TILE)/cts.sha256
	$(TILE_ORFS) do-cts
	touch $@

$(TILE)/grt.sha256: $(TILE)/cts.done FORCE
	echo "$(TILE_SETTINGS)" | flow/common/stamp.sh $@ - $(TILE_RESULTS)/4_cts.odb $(TILE_INPUTS)

$(TILE)/grt.done: $(TILE)/grt.sha256
	$(TILE_ORFS) do-5_1_grt
	grep -A3 "Final congestion report" $(TILE)/logs/asap7/prop_tile/base/5_1_grt.log | tail -1 || true
	touch $@

# Detailed routing may take up to 8 threads when the machine is idle: make tile-route TILE_ROUTE_CORES=8.
TILE_ROUTE_CORES ?= 4
$(TILE)/route.sha256: $(TILE)/grt.done FORCE
	echo "$(TILE_SETTINGS)" | flow/common/stamp.sh $@ - $(TILE_RESULTS)/5_1_grt.odb $(TILE_INPUTS)

$(TILE)/route.done: $(TILE)/route.sha256
	$(TILE_ORFS) NUM_CORES=$(TILE_ROUTE_CORES) do-5_2_route
	$(TILE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(TILE)/final.sha256: $(TILE)/route.done FORCE
	echo "$(TILE_SETTINGS)" | flow/common/stamp.sh $@ - $(TILE_RESULTS)/5_route.odb $(TILE_INPUTS) \
		flow/prop_tile/final_corners.tcl

$(TILE)/final.done: $(TILE)/final.sha256
	$(TILE_ORFS) do-finish do-gds
	cat $(TILE)/reports/asap7/prop_tile/base/6_corners.rpt | head -4
	touch $@

# ECO
# The routed tile is timed by sign-off with its own parasitics, and eco.tcl repairs what fails into the eco variant,
# whose 6_final database is the one that sign-off judges. With nothing to repair it is the routed tile unchanged.
TILE_ECO := $(TILE)/results/asap7/prop_tile/eco
TILE_ECO_ORFS := $(TILE_ORFS) FLOW_VARIANT=eco
TILE_ROUTED_SIGNOFF := $(TILE)/signoff_routed
$(TILE)/eco.sha256: $(TILE)/final.done FORCE
	echo "$(TILE_SETTINGS)" | flow/common/stamp.sh $@ - $(TILE_RESULTS)/6_final.odb $(TILE_INPUTS) \
		flow/prop_tile/eco.tcl flow/prop_tile/final_corners.tcl

$(TILE)/eco.done: $(TILE)/eco.sha256
	signoff run signoff/prop_tile.toml -D stage=base -j 4 --only parasitics --out $(TILE_ROUTED_SIGNOFF) | tail -3
	ECO_SOURCE=$(CURDIR)/$(TILE_RESULTS) ECO_PARASITICS=$(CURDIR)/$(TILE_ROUTED_SIGNOFF)/parasitics \
	  $(TILE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/prop_tile/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(TILE_ECO_ORFS) do-6_report do-gds
	cat $(TILE)/reports/asap7/prop_tile/eco/6_corners.rpt | head -4
	touch $@

# VIEWS
# One openroad session a corner, because with several loaded write_timing_model gives each view the slow corner's
# clock-to-output.
TILE_VIEWS := $(TILE)/views
$(TILE)/views.done: $(TILE)/eco.done flow/prop_tile/views.tcl
	mkdir -p $(TILE_VIEWS)
	for corner in slow fast typical; do \
	  TILE_VIEW_CORNER=$$corner TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS) \
	    $(TILE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/prop_tile/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	ls -l $(TILE_VIEWS)
	touch $@

# COMMITTED ABSTRACTS
# The tile's abstract LEF and its SS, TT and FF views are kept in the checkout: the top's flow and sign-off read them
# (flow/prop_top/top.mk). The views stage's files are staged here with a first line that names their source, the
# tile's sign-off compares the staged files with the committed ones ([[rebuilt]] in signoff/prop_tile.toml), and make
# tile-abstracts copies them into the checkout.
TILE_ABSTRACTS := flow/prop_tile/abstract
TILE_STAGED := $(TILE)/abstract
$(TILE)/abstract.done: $(TILE)/views.done
	mkdir -p $(TILE_STAGED)
	odb_sum=$$(sha256sum $(TILE_ECO)/6_final.odb | cut -c1-16); \
	source="make tile-views (flow/prop_tile/views.tcl) from $(TILE_ECO)/6_final.odb (sha256 $$odb_sum)"; \
	for corner in slow fast typical; do \
	  { echo "/* Written by $$source, and copied here by make tile-abstracts. */"; \
	    cat $(TILE_VIEWS)/prop_tile_$$corner.lib; } > $(TILE_STAGED)/prop_tile_$$corner.lib || exit 1; \
	done; \
	{ echo "# Written by $$source, and copied here by make tile-abstracts."; \
	  cat $(TILE_VIEWS)/prop_tile.lef; } > $(TILE_STAGED)/prop_tile.lef
	touch $@

.PHONY: tile-abstracts
tile-abstracts: $(TILE)/abstract.done
	mkdir -p $(TILE_ABSTRACTS)
	cp $(addprefix $(TILE_STAGED)/,prop_tile.lef prop_tile_slow.lib prop_tile_fast.lib prop_tile_typical.lib) \
	  $(TILE_ABSTRACTS)/
	ls -l $(TILE_ABSTRACTS)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-eco tile-views tile-signoff
tile-synth: $(TILE)/synth.done
tile-floorplan: $(TILE)/floorplan.done
tile-place: $(TILE)/place.done
tile-cts: $(TILE)/cts.done
tile-grt: $(TILE)/grt.done
tile-route: $(TILE)/route.done
tile-final: $(TILE)/final.done
tile-eco: $(TILE)/eco.done
tile-views: $(TILE)/views.done

# Sign-off compares the committed abstract with the staged one ([[rebuilt]]), so the views come first.
tile-signoff: $(TILE)/abstract.done
	signoff run signoff/prop_tile.toml -j 4 --out build/signoff/prop_tile_full

# TILE REPORTS AND CHECKS
.PHONY: tile-record tile-record-final tile-slices tile-slices-placed tile-slices-fails check-floorplan check-floorplan-fails \
	tile-scan tile-scan-fails tile-slices-moved-fails
tile-record: $(TILE)/place.done
	RECORD_STAGE=3_place RECORD_DIR=$(CURDIR)/$(TILE)/record \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/record.tcl RUN_LOG_NAME_STEM=record
	cat $(TILE)/record/figures.txt

# Figures of the signed-off database, timed with its extracted parasitics at each corner, and its picture.
tile-record-final: $(TILE)/eco.done
	RECORD_STAGE=6_final RECORD_DIR=$(CURDIR)/$(TILE)/record_final RECORD_SPEF=$(CURDIR)/$(TILE_ECO)/6_final.spef \
	  $(TILE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/record.tcl RUN_LOG_NAME_STEM=record
	cat $(TILE)/record_final/figures.txt

# The slice report counts on the database that sign-off judges.
tile-slices: $(TILE)/eco.done
	SLICE_ODB=$(TILE_ECO)/6_final.odb SLICE_SITES=$(TILE)/slice_sites.tsv \
	  openroad -no_init -no_splash -exit flow/common/slice_report.tcl

tile-slices-placed: $(TILE)/place.done
	SLICE_ODB=$(TILE_RESULTS)/3_place.odb SLICE_SITES=$(TILE)/slice_sites.tsv \
	  openroad -no_init -no_splash -exit flow/common/slice_report.tcl

# The slice report must fail on the floorplan before the slice script, where no register has its site yet.
tile-slices-fails: $(TILE)/floorplan.done
	! SLICE_ODB=$(TILE_RESULTS)/2_3_floorplan_tapcell.odb SLICE_SITES=$(TILE)/slice_sites.tsv \
	  openroad -no_init -no_splash -exit flow/common/slice_report.tcl

# It must also fail on the final tile with every register of stage s04 (13% of them) moved 2 um east.
tile-slices-moved-fails: $(TILE)/eco.done
	mkdir -p $(BUILD)/check
	SLICE_ODB=$(TILE_ECO)/6_final.odb SLICE_STAGE=04 BAD_ODB=$(BUILD)/check/slices_moved.odb \
	  openroad -no_init -no_splash -exit tests/cases/slices_stage_moved.tcl
	! SLICE_ODB=$(BUILD)/check/slices_moved.odb SLICE_SITES=$(TILE)/slice_sites.tsv \
	  openroad -no_init -no_splash -exit flow/common/slice_report.tcl | tee $(BUILD)/check/slices_moved.log
	grep -Eq "^  s04 +0 +[0-9]+ +2\.000$$" $(BUILD)/check/slices_moved.log
	grep -q "slice report: FAIL" $(BUILD)/check/slices_moved.log

TILE_CHECK := CHECK_FLOORPLAN_ODB=$(CURDIR)/$(TILE_RESULTS)/2_floorplan.odb
check-floorplan: $(TILE)/place.done
	$(TILE_CHECK) CHECK_PLACED_ODB=$(CURDIR)/$(TILE_RESULTS)/3_place.odb \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# The check must fail on a tile with an output on the north edge, and on one with a broken scan chain.
check-floorplan-fails: $(TILE)/place.done check-floorplan-chain-fails
	mkdir -p $(BUILD)/check
	CHECK_PLACED_ODB=$(TILE_RESULTS)/3_place.odb BAD_ODB=$(BUILD)/check/pin_north.odb \
	  openroad -no_init -no_splash -exit tests/cases/floorplan_pin_north.tcl
	! $(TILE_CHECK) CHECK_PLACED_ODB=$(CURDIR)/$(BUILD)/check/pin_north.odb \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_fails \
	  | tee $(BUILD)/check/pin_north.log
	grep -q "FAIL pins: out_valid not on the east edge" $(BUILD)/check/pin_north.log

.PHONY: check-floorplan-chain-fails
check-floorplan-chain-fails: $(TILE)/place.done
	mkdir -p $(BUILD)/check
	CHECK_PLACED_ODB=$(TILE_RESULTS)/3_place.odb BAD_ODB=$(BUILD)/check/scan_loop.odb \
	  openroad -no_init -no_splash -exit tests/cases/floorplan_scan_swap.tcl
	! $(TILE_CHECK) CHECK_PLACED_ODB=$(CURDIR)/$(BUILD)/check/scan_loop.odb \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_chain_fails \
	  | tee $(BUILD)/check/scan_loop.log
	grep -q "FAIL scan_membership: 100 scan flops on no chain" $(BUILD)/check/scan_loop.log

include flow/common/checks.mk

# SCAN SHIFT
tile-scan: $(TILE)/eco.done
	python3 tests/scan/scan_shift.py $(TILE_ECO)/6_final.v

# The shift test must fail on a netlist in which two scan flops have exchanged their SI nets.
tile-scan-fails: $(TILE)/eco.done
	mkdir -p $(BUILD)/check
	python3 tests/cases/scan_swap.py $(TILE_ECO)/6_final.v $(BUILD)/check/scan_swapped.v
	! python3 tests/scan/scan_shift.py $(BUILD)/check/scan_swapped.v --work $(BUILD)/check/scan_swapped \
	  | tee $(BUILD)/check/scan_swapped.log
	grep -Eq "^[0-3] passed, [1-4] failed" $(BUILD)/check/scan_swapped.log

include flow/prop_top/top.mk
include tests/scan/scan.mk
include tests/race/race.mk
include tests/faults/faults.mk

# TESTS
# CI runs 'make test' on a clean checkout: model, benches, coverage and mutants at both levels, the tile flow through
# placement with its floorplan and slice checks, the top's synthesis, and the early sign-off of both levels.
# The benches share no files with the rest, so they run in a make of their own beside it, with their output kept in
# build/test-bench.log and shown when they end; the test fails if either half fails.
SIGNOFF_JOBS ?= 4

.PHONY: test test-model test-bench test-flow test-early test-xcheck
test:
	mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory test-bench > build/test-bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory test-model test-xcheck test-race test-race-fails test-flow test-early || status=1; \
	wait $$bench || { echo "make test: the benches failed"; status=1; }; \
	cat build/test-bench.log; \
	exit $$status

test-model:
	python3 -m pytest -q tests

test-bench:
	signoff run signoff/prop_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/prop_tile.ci
	signoff run signoff/prop_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/prop_top.ci

test-xcheck:
	scripts/xcheck.sh

test-flow: check-floorplan check-floorplan-fails tile-slices-placed tile-slices-fails

test-early: $(TILE)/place.done top-synth
	signoff run signoff/prop_tile.toml --early $(TILE_RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/prop_tile.early
	signoff run signoff/prop_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_JOBS) --out build/signoff/prop_top.early

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of each level's signed-off database.
HANDOFF := build/handoff
.PHONY: handoff
handoff: $(TILE)/views.done $(TOP)/views.done
	for level in prop_tile prop_top; do mkdir -p $(HANDOFF)/$$level; done
	cp $(addprefix $(TILE_ECO)/6_final.,gds v spef) $(TILE_VIEWS)/prop_tile.lef $(TILE_VIEWS)/prop_tile_*.lib \
	  $(TILE_VIEWS)/prop_tile.sdc $(HANDOFF)/prop_tile/
	cp $(addprefix $(TOP_SIGNED)/6_final.,gds v spef) $(TOP_VIEWS)/prop_top.lef $(TOP_VIEWS)/prop_top_*.lib \
	  $(TOP_VIEWS)/prop_top.sdc $(HANDOFF)/prop_top/
	ls -l $(HANDOFF)/*

# SIGN-OFF
# 'make -k signoff' rebuilds both levels from a clean checkout to GDS, ECOs included, and runs signoff and the
# project's own scripts on them. It takes hours, so it runs outside CI. The top reads the tile's committed abstract,
# and its final stage joins the tile's GDS, so the tile's half runs first, in a make of its own.
.PHONY: signoff signoff-tile signoff-top
signoff:
	status=0; \
	$(MAKE) -k signoff-tile tile-slices tile-scan tile-scan-fails tile-slices-moved-fails test-xcheck test-faults \
	  test-faults-fails || status=1; \
	$(MAKE) -k signoff-top top-image top-scan-shift top-scan-shift-fails checks checks-fails || status=1; \
	exit $$status
signoff-tile: tile-signoff
signoff-top: handoff
	signoff run signoff/prop_top.toml -j 4 --out build/signoff/prop_top_full
