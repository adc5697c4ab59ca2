# ONE-LINE FAULTS OF THE TOP
# Each fault of tests/cases/bench_faults.txt must fail the top bench run that the line names, and that run must pass
# on the design as it stands. The bench's Verilator build takes about two minutes for each fault and once for the
# design, so these targets stay outside CI; a build is reused while the sources' content is unchanged.
FAULT_CASES := tests/cases/bench_faults.txt

.PHONY: test-faults test-faults-fails
test-faults:
	python3 tests/faults/run_faults.py $(FAULT_CASES)

# The fault with a run that cannot show it must be reported as not caught, and the check must fail.
test-faults-fails:
	mkdir -p build/faults
	! python3 tests/faults/run_faults.py tests/cases/bench_faults_uncaught.txt | tee build/faults/uncaught.log
	grep -q "^NOT CAUGHT rtl/prop_top_wf_fill.v:136" build/faults/uncaught.log
	grep -q "^0 caught, 1 not caught, 0 without a verdict, of 1 runs" build/faults/uncaught.log
