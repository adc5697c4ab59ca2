#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/race/run_race.sh [--top] [--seeds N] [--cases 'FILE ...'] [--plusargs ARGS] [--expect-fail] [--jobs N]" >&2
  exit 2
}

top=0
seeds=0
cases=""
plusargs=""
expect_fail=0
jobs=4
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=1 ;;
    --seeds) seeds=$2; shift ;;
    --cases) cases=$2; shift ;;
    --plusargs) plusargs=$2; shift ;;
    --expect-fail) expect_fail=1 ;;
    --jobs) jobs=$2; shift ;;
    *) usage ;;
  esac
  shift
done

# Each kind of run has its own folder, so that make -j can run them together.
OUT=build/race/seeds
if [ $top -eq 1 ]; then
  OUT=build/race/top
elif [ $expect_fail -eq 1 ]; then
  OUT=build/race/fails
fi
mkdir -p $OUT/logs
rm -f $OUT/logs/*.log

# TOOLS AND SOURCES
tools="timeout xargs python3"
if [ $top -eq 1 ]; then
  tools="$tools verilator make"
else
  tools="$tools iverilog vvp"
fi
for tool in $tools; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

HOST_RTL="rtl/prop_host.v rtl/prop_host_regs.v rtl/prop_host_hclk_side.v rtl/prop_host_clk_side.v rtl/prop_top_sweep.v"
for file in $HOST_RTL tb/race/prop_sync_random.v tb/race/prop_host_race_tb.v tb/race/prop_host_race_direct.v \
            tb/race/clock_gate_model.v design.json ${cases:+$cases}; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file not found"
    exit 1
  fi
done

# BUILD
# The synchronizer model takes the place of rtl/prop_sync.v and nothing else changes.
if [ $top -eq 1 ]; then
  top_files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(f for f in d["files"] + d["bench"]["files"] if not f.endswith("/prop_sync.v")))')
  # Optimization is kept low, because the C++ compile of the full top at the default takes several times longer.
  if ! timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
        --Mdir $OUT/obj --top-module prop_top_tb -o prop_top_tb \
        tb/race/prop_sync_random.v tb/race/clock_gate_model.v $top_files > $OUT/build.log 2>&1; then
    tail -20 $OUT/build.log
    echo "FAIL: the top bench did not build (see $OUT/build.log)"
    exit 1
  fi
else
  # The failing runs may also cut the reset register of the hclk logic (+direct_hresetn).
  cut=""
  if [ $expect_fail -eq 1 ]; then
    cut="-s prop_host_race_direct tb/race/prop_host_race_direct.v"
  fi
  if ! timeout 300 iverilog -g2012 -o $OUT/race.vvp -s prop_host_race_tb $cut tb/race/prop_host_race_tb.v \
        tb/race/prop_sync_random.v $HOST_RTL > $OUT/build.log 2>&1; then
    cat $OUT/build.log
    echo "FAIL: the race bench did not build"
    exit 1
  fi
fi

# RUNS
# One line of plusargs a run. Seed N runs with input paths of up to 1.0 ns
# when N is even. The top bench runs its two reset tests for every line.
runs=$OUT/runs.txt
: > $runs
for seed in $(seq 1 $seeds); do
  if [ $((seed % 2)) -eq 0 ]; then
    echo "+seed=$seed +sync_seed=$seed +sync_path_ps=1000" >> $runs
  else
    echo "+seed=$seed +sync_seed=$seed" >> $runs
  fi
done
if [ -n "$cases" ]; then
  grep -hv '^\s*\(#\|$\)' $cases | sed 's/\s*$//' >> $runs
fi
if [ ! -s $runs ]; then
  echo "FAIL: no runs given"
  exit 1
fi

run_one() {
  local number=$1
  shift
  # A plusarg given first wins, so --plusargs overrides the case lines.
  local args="$plusargs $*"
  local log status
  if [ $top -eq 1 ]; then
    local test
    for test in resets reset_sweep; do
      log=$OUT/logs/$number.$test.log
      echo "$args +test=$test" > $log
      timeout 600 $OUT/obj/prop_top_tb $args +test=$test +sync_plain=u_sync_rst_clk +period_ns=1.0 >> $log 2>&1
      status=$?
      if [ $status -eq 0 ] && grep -q '^BENCH PASS' $log && ! grep -q 'BENCH FAIL' $log; then
        echo "PASS $args +test=$test"
      else
        echo "FAIL $args +test=$test: $(grep -m1 'BENCH FAIL' $log || echo "exit $status, no verdict")"
      fi
    done
  else
    log=$OUT/logs/$number.log
    echo "$args" > $log
    timeout 300 vvp -n $OUT/race.vvp $args >> $log 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^RACE PASS' $log && ! grep -q 'RACE FAIL' $log; then
      echo "PASS $args"
    elif grep -q '^RACE FAIL' $log; then
      echo "FAIL $args: $(grep -m1 '^RACE FAIL' $log)"
    else
      echo "CRASH $args: exit $status, no verdict (see $log)"
    fi
  fi
}
export -f run_one
export OUT top plusargs

nl -ba -w1 -s' ' $runs | xargs -P $jobs -L 1 bash -c 'run_one "$@"' _ | sort -V > $OUT/results.txt

# SUMMARY
passed=$(grep -c '^PASS' $OUT/results.txt)
failed=$(grep -c '^FAIL' $OUT/results.txt)
crashed=$(grep -c '^CRASH' $OUT/results.txt)
grep -v '^PASS' $OUT/results.txt | head -20

if [ $top -eq 0 ]; then
  # coverage summed over the runs
  cat $OUT/logs/*.log | awk '/^COVER [a-z_]+ / && $2 != "start_transfer_cycles" {
      key = $2; for (i = 3; i <= NF; i++) { if ($i ~ /^[0-9]+$/) sum[key, i] += $i; else name[key, i] = $i; last[key] = NF } }
    END { for (key in last) { line = "COVER " key; for (i = 3; i <= last[key]; i++)
      line = line " " ((key, i) in name ? name[key, i] : sum[key, i]); print line } }' | sort
  grep -h '^COVER start_transfer_cycles' $OUT/logs/*.log | awk '{ if (min == "" || $3 < min) min = $3; if ($4 > max) max = $4 }
    END { if (min != "") print "COVER start_transfer_cycles " min " " max }'
  grep -h '^race seed' $OUT/logs/*.log | awk '{ steps += $4; starts += $6; lost += $10 }
    END { print NR " runs, " steps " reset steps, " starts " STARTs, " lost " lost to ahb_hresetn" }'
  grep -h '^SYNC' $OUT/logs/*.log | grep -v '\.u_shadow\.' | sed 's/^SYNC [a-z_]*\.\(.*\): \([0-9]*\) changes, \([0-9]*\) edges late.*/\1 \2 \3/' \
    | awk '{ changes[$1] += $2; late[$1] += $3 } END { for (n in changes) print "SYNC " n ": " changes[n] " changes, " late[n] " captured late" }' | sort
fi

total=$((passed + failed + crashed))
if [ $expect_fail -eq 1 ]; then
  echo "$failed of $total runs failed as expected, $passed passed, $crashed ended without a verdict"
  [ $failed -eq $total ] && [ $total -gt 0 ]
else
  echo "$passed passed, $failed failed, $crashed ended without a verdict"
  [ $passed -eq $total ] && [ $total -gt 0 ]
fi
