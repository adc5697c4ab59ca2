# SCAN SHIFT AT THE TOP
# The top's signed-off netlist is simulated with the tile's in each of the eight tile instances. The names top-scan
# and top-scan-fails are taken by the flow's scan swap stage, and this file must be read after flow/prop_top/top.mk.
SCAN_TOP_NETLIST ?= $(TOP_SIGNED)/6_final.v
SCAN_TILE_NETLIST ?= $(TILE_ECO)/6_final.v
SCAN_WORK ?= build/top_scan_shift

.PHONY: top-scan-shift top-scan-shift-fails
top-scan-shift: $(TOP_SIGNED_DONE) $(TILE)/eco.done
	python3 tests/scan/top_scan_shift.py $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) --work $(SCAN_WORK)

# The shift test must fail on a top netlist in which two scan flops have exchanged their SI nets.
top-scan-shift-fails: $(TOP_SIGNED_DONE) $(TILE)/eco.done
	mkdir -p $(SCAN_WORK)
	python3 tests/cases/scan_swap.py $(SCAN_TOP_NETLIST) $(SCAN_WORK)/swapped.v
	! python3 tests/scan/top_scan_shift.py $(SCAN_WORK)/swapped.v $(SCAN_TILE_NETLIST) --work $(SCAN_WORK)/swapped \
	  | tee $(SCAN_WORK)/swapped.log
	grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$$" $(SCAN_WORK)/swapped.log
