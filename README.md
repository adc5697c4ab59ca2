# Caruaru-PROP

Caruaru-PROP advances a tilted-anisotropy pure-qP wavefield by one time step
over a 32 x 32 brick with a four-cell halo, sweeping in depth through a
programmed number of planes. Eight identical tiles (`prop_tile`) each update
one cell per cycle. The top (`prop_top`) holds ten plane buffers, the model
and previous-wavefield ping-pong buffers (20 SRAM macros), the rotation mux
and feeders, the sequencer, four AXI4-Stream interfaces and an AHB-Lite
register block. The target is ASAP7 at 1.0 GHz, with one result plane every
160 cycles.

**Status: not signed off.** `prop_tile` gives SIGNOFF PASS. It was
rebuilt from an empty build directory on a new machine at commit 924cf0c,
and its final database came out byte for byte as the one its committed
abstracts name, with the same sign-off figures as run tile-route-1
(runs/signoff.csv).

`prop_top` is not signed off. Its current design (run top-route-5: the
RTL changed after freeze, the designed clock trunk with a tap per region,
the edge bump columns; flow files of commit 924cf0c) is routed without a
DRC violation. Sign-off on that routed database before its ECO (stage
base, every layout check but drc and lvs; runs/prop_top/closure.rst)
passes size, equivalence, structure, crossings, grid, routing, power,
corners, parasitics and the constraint checks, and leaves open: setup
-30.2 ps at SS on two scan pipeline endpoints, hold -66.9 ps at SS on
813 stream input-port endpoints, 196 slew misses, port skew of 69.3 ps
at SS against 50 ps, clock slew of 73.4 ps at nine scan pipeline
registers, and the drop (1.89% VDD and 2.12% VSS, both at a tile's
single current node, a `tool:` row; over the top's own cells 1.09% and
1.95%, the VSS figure on one row segment). The routed tree runs 48 ps
faster than the estimate its branches were balanced on, so the input
branches lost their hold lead and the result branch is early; the ECO's
hold repair would then need 2,771 buffers, more than the cell limit
leaves, so its database is not adopted (its one round ran more than 45
minutes without reaching its end). A second ECO of the same database
(commit 8728078: clock branches balanced on the routed wires, the missing
via stacks added beside an SRAM edge, input-port hold repaired by
resizing the cells already on each port's path) brought port skew within
sign-off's window at every corner, hold to -10.8 ps on six endpoints and
slew to seven pins, with 34,981 cells, but its repair had used a delay
cell as a long-wire buffer into a scan pipeline register, which leaves
setup at -230.3 ps on four endpoints (sign-off without drc and lvs;
runs/prop_top/closure.rst, Sign-off on the ECO's database). The ECO now
frees the delay cells only for hold repair, a change that has not run
yet. The last full `signoff` run of `prop_top` is
still that of top-route-3 (RTL before the closure changes, SIGNOFF FAIL,
runs/prop_top/signoff.rst). Each open item is listed in signoff/pending.

![prop_top routed (run top-route-5 after its second ECO)](runs/prop_top/routed.png)

The RTL was frozen at commit 1b3f144 (specification, opening section);
the changes after it are listed there with the report lines that called
for them.

## Targets and measured results

Figures come from the runs named in the run table (runs/runs.rst), each
with its commit. Placement and global-route figures use estimated wires.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| compute clock, tile | 1.0 GHz at SS with OCV, hold at SS and FF | setup +10.8 ps at SS, hold +7.0 ps at FF, extracted (sign-off) | tile-route-1, b4e37a0; rebuilt with the same database at 924cf0c |
| compute clock, top | 1.0 GHz at SS with OCV | after the second ECO (sign-off at stage eco without drc and lvs, 8728078): setup -230.3 ps at SS on 4 endpoints behind a delay cell used as a long-wire buffer, hold -10.8 ps at SS on 6, TT and FF hold pass; flat: setup -177.6 ps, hold -50.3 ps at SS and -5.6 ps at FF. Routed, before the ECO (sign-off): setup -30.2 ps at SS (2 endpoints), hold -66.9 ps at SS, -33.3 ps at FF (813 and 805 input-port endpoints); flat: setup -30.2 ps at SS, hold -95.1 ps at SS and -46.0 ps at FF. Last full sign-off: setup -26.3 ps, hold passes (top-route-3 after its ECO, 61e61f7) | top-route-5, 924cf0c |
| tile latency | fixed, at most 36 cycles | 33 cycles, equal in every instance | tile bench, top bench |
| plane rate | 160 cycles a plane | 160 (`plane_cycles`, 16-plane workload) | top bench `workload` |
| bit-exact results | reference model | every beat of every bench run | both benches |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels | CI, b32f063 |
| tile cells | about 24,000 (limit 48,000) | 26,584 after synthesis, 29,288 routed | tile-route-1; rebuilt at 924cf0c |
| top cells | about 18,000 (limit 36,000) | 23,462 after synthesis, 34,981 after the second ECO (top-route-5 eco, 8728078), 34,558 routed before the ECO (own count without taps, fill and decap; sign-off size passes), of which 2,675 hold buffers from the tree and global route; the ECO's hold repair would add 2,771 (top-route-3: 40,917 final) | top-route-5, 924cf0c |
| tile utilization | 58% at start | 57.8% at the floorplan, 61.9% routed (own script) | tile-route-1 |
| top utilization | 50% | 50.1% at the floorplan, 50.5% routed, core 372.2 x 570.8 um (own script) | top-route-5, 924cf0c |
| SLVT share | at most 28% a level | tile 4.0%, top 11.6% routed before the ECO (own script) | tile-route-1; top-route-5, 924cf0c |
| port-register clocks | within 30 ps of the mean | tile 22.8 ps at SS, 15.5 ps at FF; top clk after the second ECO 45.6 ps at SS, 38.6 ps at FF (fail against 30 ps; sign-off's 50 ps port-skew window passes at SS, TT and FF); before it 68.7 ps at SS, 55.3 ps at FF (fail; sign-off's 50 ps window: 69.3 ps at SS, 55.0 ps at FF), hclk within 15.6 ps (own script, routed before the ECO); top-route-3: 182.4 ps at SS | tile-route-1; top-route-5, 924cf0c |
| slice registers | 95% within 1 um of their sites | 100% (4,687 of 4,687) routed, in all 33 stages, worst displacement 0.000 um; the report fails at 86.6% with stage s04 moved 2 um (runs/prop_tile/slices.rst) | tile-route-1 |
| static IR drop | 0.4% tile, 1.6% top | tile 0.39%; top (sign-off, routed before the ECO) 1.89% VDD, 2.12% VSS, both at a tile's single current node (`tool:` row); own check with the tiles spread: VDD 1.09% over the top's cells (pass) and 0.68% at the tiles, VSS 1.95% over the top's cells (fail, one row segment beside a plane SRAM; elsewhere at most 1.24%) and 0.62% at the tiles; through the hierarchy 1.07% VDD and 1.01% VSS against 2% | tile-route-1; top-route-5, 924cf0c |
| routing, DRC, LVS | clean | tile clean; top-route-5 routed without a violation and passes sign-off's routing check, drc and lvs not yet run on it; top-route-3 clean (sign-off routing, drc, lvs) | tile-route-1; top-route-5, 924cf0c; top-route-3 |
| flat timing | both levels met together | after the second ECO: `func` setup -177.6 ps and hold -50.3 ps at SS, hold -5.6 ps at FF, `shift` hold -5.6 ps at FF (fail), `shift` SS passes; routed before the ECO: `func` setup -30.2 ps and hold -95.1 ps at SS, hold -46.0 ps at FF; `shift` hold -2.1 ps at SS, -14.3 ps at FF (fail); hold inside a tile +7.0 ps at FF | top-route-5, 924cf0c |

Areas of the top at its floorplan (run top-route-2, commit 1b3f144), from
the synthesized netlist with scan flops:

| part | area (um2) |
| --- | --- |
| standard cells | 3,462 |
| 20 SRAM macros (ten 33.25 x 84, two 16.72 x 84, eight 33.25 x 46.8 um) | 43,188 |
| eight tiles of 122.04 x 61.02 um | 59,575 |
| total | 106,225 |
| core at 50% utilization, 372.2 x 570.8 um | 212,452 |
| die, 374.4 x 572.9 um | 214,498 |

The final top (run top-route-3 after its ECO) holds 40,917 standard
cells of 5,030 um2 (3,676 SLVT, 9.0% by count), about 18,400 more than
after synthesis, most of them hold buffers and repair buffers
(runs/prop_top/clock_tree.rst, runs/prop_top/routing.rst).

## What is closed and what is open

Closed:

- the specification (doc/plan.rst), the interface (doc/interface.rst) and
  the review table (doc/design_review.rst);
- the bit-exact reference model with its vectors and error table (model/);
- the RTL of both levels at full size, frozen at 1b3f144, with the top's
  two changes after freeze (commit 2d6319d), and both testbenches, which
  pass with mutants caught above the bars and cover every line and
  branch; the top bench's `skid` run holds `m_res_tready` low from every
  phase of a plane (design review D1);
- the reset race between `ahb_hresetn` and the toggles, tested on a
  synchronizer model that resolves a cycle late (`make test-race` in CI,
  400 seeds recorded in runs/prop_top/reset_race.rst, and a failing case
  with one hold cycle removed);
- constraints for the modes `func` and `shift`, with early sign-off
  passing at both levels;
- the tile through scan stitching, clock tree, routing, ECO, GDS and its
  LEF and Liberty views at SS, TT and FF (each written in a session of its
  own, without the ports' driving cell), with scan shift simulation of
  its four chains and a full `signoff` run that passes;
- the top of the RTL before the closure changes through scan stitching,
  clock tree, detailed routing, fill, ECO, GDS (with the tile's layout)
  and its views (run top-route-3), all
  as scripts (`make top-views`, `make top-image`), and a full `signoff`
  run on it in both modes whose failures are listed in signoff/pending
  (runs/prop_top/signoff.rst);
- our own checks (doc/checks.rst), run on the final netlists of both
  levels: SLVT share, utilization, port-register clocks, flat timing in
  both modes at both corners, the top's static drop with the tiles' current
  spread over their pins (`make check-ir-top`, standing in for sign-off's
  figure at the tiles), the top's scan shift simulation (37 of 37
  chains on the ECO netlist) and the scan chain check in CI. Each has
  been seen to fail on a bad input, flat timing on the real top;
- the hand-off views of both levels (`make handoff`: GDS, LEF, Liberty at
  SS, TT and FF, netlist, SPEF, SDC), built from the databases of
  tile-route-1 and top-route-3, the tile's SS and FF abstracts committed
  in flow/prop_tile/abstract with their accuracy against flat timing
  (optimistic for setup by up to 153 ps at SS, so the boundary is judged
  flat), the slice report (runs/prop_tile/slices.rst) and the
  integration notes (doc/integration.rst), which describe the routed top
  of top-route-5 before its ECO;
- the top's designed clock distribution (`clock_trunk.tcl`,
  `cts_repair.tcl`; specification, Clocks and scan;
  runs/prop_top/clock_tree.rst) and the edge bump columns, run with the
  current RTL through global route without overflow and detailed route
  without violation (run top-route-5, runs/prop_top/closure.rst);
- the ECO stage as rounds that reroute only the changed nets, extract
  and time again inside the stage (`flow/common/eco.tcl`), tried on the
  tile through one round, whose in-stage extraction equalled sign-off's.

Open (signoff/pending lists each with its figure):

- the top of the current RTL and clock scripts (run top-route-5) is
  routed clean and has been through its second ECO (top-route-5 eco,
  commit 8728078), which balanced the clock branches on the routed
  wires, added the missing via stacks and repaired input-port hold by
  resizing. Sign-off on its database (without drc and lvs, which were
  still running, and without routing, antenna, levels and goals, which
  had not reported) passes port skew at SS, TT and FF and leaves open
  setup -230.3 ps at SS on four scan pipeline endpoints behind a delay
  cell that the ECO's slew repair used as a long-wire buffer, hold
  -10.8 ps at SS on six input-port endpoints, slew on seven pins, clock
  slew 88.3 ps at eight scan-band clock pins, and the drop at a tile's
  node. The fix (delay cells only for hold repair) is in
  `flow/common/eco.tcl` and has not run. Each repair round's route also
  left two M2 spacing markers of one net against `u_tile1`, which drc
  has not yet judged, and lvs fails on ten M2 shapes of the database
  that are missing from the GDS (cause not yet read);
- the top's ECO round costs about an hour, nearly all of it detailed
  routing of the whole top, so three rounds take about four hours;
- hold buffers stay far above the 1,000 aimed at (2,885 named hold
  buffers after the second ECO, which added 139 and resized 1,442 cells
  on the input ports' paths instead of inserting 2,771);
- the drop: sign-off's figures at a tile's single current node are a
  `tool:` row; over the top's own cells VSS read 1.95% before the ECO on
  one row segment whose missing via stacks the ECO has added, not yet
  measured again;
- our own checks on the ECO's database that fail: flat timing (the same
  scan pipeline setup path, input-port hold at SS, one hold path into
  `u_tile5` at FF) and the port registers' clock arrivals (45.6 ps from
  the mean at SS against 30 ps); the scan shift simulation passes all 37
  chains on the ECO's netlist, and the drop check with the tiles spread
  has not yet run on it;
- release 1.0 waits for the top's closure.

## Building and testing

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus Verilog 13, KLayout
with its Python module (`$PYTHON_EXE`, for pictures) and Python 3 with
pytest.

The test command, which CI runs from `.ci/run`, is

    make test

It runs the model tests, the benches, coverage and mutants of both
levels, the four-state reset check, the reset-race runs with their
failing case, the tile flow through placement with
its floorplan, scan chain and slice checks, the top's synthesis, and the
early sign-off of both levels. Flow stages rerun only when the content of
their inputs changes.

Flow targets run by level and stage (`make tile-eco`, `make tile-views`,
`make top-route`, `make top-eco`, `make top-views`; see the Makefile).
`make handoff` collects the hand-off views of both levels (GDS, abstract
LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC) in build/handoff,
and `make -k signoff` rebuilds every level from a clean checkout and runs
`signoff` and our own checks; it takes hours. Build output goes to
`build/`. A top detailed route takes up to 32 GB (31.4 GB in
top-route-5), so only one runs at a time on a 48 GB machine; the whole
rebuild of both levels to the routed top took about three and a half
hours on 15 cores.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | Verilog of both levels, one module per file |
| tb/ | testbenches, behavioural SRAM models, four-state check benches |
| model/ | reference model, vector generator, error table |
| tests/ | model tests, vectors (tests/cases/) |
| flow/ | flow settings and hook scripts by level, shared scripts |
| signoff/ | sign-off configurations, locked limits, pending items |
| scripts/ | the project's own checks |
| doc/ | specification, interface, review table, model error table |
| runs/ | run table, run records and layout pictures |
