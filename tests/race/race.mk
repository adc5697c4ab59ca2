# RESET RACES BETWEEN HCLK AND CLK
# The register block runs with a synchronizer model whose first flop may resolve a cycle late and whose input path
# may take up to 1.0 ns, both drawn per instance and per change from +sync_seed. The bench steps each reset through
# the configuration and status transfers, and drops ahb_hresetn inside the setup window of the START's launch edge.
# CI takes the default SEEDS, and the recorded run took SEEDS=400.
SEEDS ?= 24
RACE_JOBS ?= 4
RACE_CASES := tests/cases/race_cut_hold.txt tests/cases/race_direct_hresetn.txt

.PHONY: test-race test-race-fails test-race-top
# The case lines are also run on the design as it is.
test-race:
	tests/race/run_race.sh --seeds $(SEEDS) --cases "$(RACE_CASES)" --plusargs +cut_hold=0 --jobs $(RACE_JOBS)

# Each case line must fail: the clk side of the handshakes clears its toggles and leaves its block one cycle early
# (+cut_hold=1) or on the first edge of the reset (+cut_hold=2), or the hclk logic takes ahb_hresetn straight
# from the pin, so that a fall inside the setup window of a launch edge splits the launch (+direct_hresetn).
# The RTL's own synchronizer passes all three.
test-race-fails:
	tests/race/run_race.sh --cases "$(RACE_CASES)" --expect-fail --jobs $(RACE_JOBS)

# The top bench's two reset tests on the same model. Its Verilator build takes about six minutes, so this stays
# outside CI. The clk chain of rst_n keeps the RTL's timing there, because that bench holds the stream ports to the
# third clk edge after rst_n falls, which a late capture of the pin moves to the fourth.
TOP_SEEDS ?= 20
test-race-top:
	tests/race/run_race.sh --top --seeds $(TOP_SEEDS) --jobs $(RACE_JOBS)
