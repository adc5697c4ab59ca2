# Caruaru-PROP

Caruaru-PROP advances a tilted-anisotropy pure-qP wavefield by one time step
over a 32 x 32 brick with a four-cell halo, sweeping in depth through a
programmed number of planes. Eight identical tiles (`prop_tile`) each update
one cell per cycle. The top (`prop_top`) holds ten plane buffers, the model
and previous-wavefield ping-pong buffers (20 SRAM macros), the rotation mux
and feeders, the sequencer, four AXI4-Stream interfaces and an AHB-Lite
register block. The target is ASAP7 at 1.0 GHz, with one result plane every
160 cycles.

![prop_top after placement (run top-route-2): SRAM columns (grey), tiles (green), logic (blue), flops (orange), pins (red)](runs/prop_top/placed.png)

**Status: not signed off.** `prop_tile` gives SIGNOFF PASS, rebuilt from
an empty build directory with the same figures as run tile-route-1
(recorded in runs/signoff.csv). `prop_top` is routed, filled, repaired by
its ECO stage and streamed to GDS with the tile's layout inside (run
top-route-3, flow files of commit 61e61f7), and a full `signoff` run in
both modes gives SIGNOFF FAIL (runs/prop_top/signoff.rst). Its misses,
each listed in signoff/pending with its figure: setup -26.3 ps at SS on
two endpoints of a rotation-mux select line, 71 pins over the 0.32 ns
slew limit, the clock's port skew (181.8 ps against 50 ps) and slew at
the scan pipeline registers, and a static drop of 2.23% on VSS against
1.6% (1.76% over the top's own cells, at the west edge). Sign-off's VDD
drop figure (1.92%) sits at a tile's centre, where its analysis draws
the whole tile's current at one node; that item is listed as a `tool:`
row, and the own check that stands in (`make check-ir-top`, tiles cut
into parts) gives 0.67% at the tiles and 1.22% over the top's cells.
Hold passes in both modes at both corners, and LVS,
equivalence, RTL match, gate-level simulation, crossings, power and
coverage pass at the top, as do routing, DRC and LVS. The design as a whole is not signed off.

The RTL is frozen at commit 1b3f144 (specification, opening section).

## Targets and measured results

Figures come from the runs named in the run table (runs/runs.rst), each
with its commit. Placement and global-route figures use estimated wires.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| compute clock, tile | 1.0 GHz at SS with OCV, hold at SS and FF | setup +10.8 ps at SS, hold +7.0 ps at FF, extracted (sign-off) | tile-route-1, b4e37a0; rebuilt with the same figures |
| compute clock, top | 1.0 GHz at SS with OCV | setup -26.3 ps at SS (2 endpoints), hold passes at SS and FF (sign-off); flat: setup -26.5 ps, hold +1.0 ps at FF | top-route-3 after its ECO, 61e61f7 |
| tile latency | fixed, at most 36 cycles | 33 cycles, equal in every instance | tile bench, top bench |
| plane rate | 160 cycles a plane | 160 (`plane_cycles`, 16-plane workload) | top bench `workload` |
| bit-exact results | reference model | every beat of every bench run | both benches |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels | CI, b32f063 |
| tile cells | about 24,000 (limit 48,000) | 26,584 after synthesis, 29,288 routed | tile-route-1 |
| top cells | about 18,000 (limit 36,000) | 22,479 after synthesis, 40,917 final (own count without taps, fill and decap), of which 4,407 hold buffers from the tree and global route and 285 from the ECO | top-route-3 |
| tile utilization | 58% at start | 57.8% at the floorplan, 61.9% routed (own script) | tile-route-1 |
| top utilization | 50% | 50.1% at the floorplan, 50.7% final, core 372.2 x 570.8 um (own script) | top-route-3 |
| SLVT share | at most 28% a level | tile 4.0%, top 9.0% (own script) | tile-route-1, top-route-3 |
| port-register clocks | within 30 ps of the mean | tile 22.8 ps at SS, 15.5 ps at FF; top clk 182.4 ps at SS, 155.0 ps at FF (fail), hclk 6.2 ps (own script) | tile-route-1, top-route-3 |
| slice registers | 95% within 1 um of their sites | 100% (4,687 of 4,687) routed | tile-route-1 |
| static IR drop | 0.4% tile, 1.6% top | tile 0.39%; top (sign-off) 1.92% VDD, 2.23% VSS with the bump feed (fail), both worst at a tile's single current node; own check with the tiles spread: VDD 1.22% (pass), VSS 1.76% (fail) over the top's cells, 0.67% and 0.64% at the tiles | tile-route-1, top-route-3 |
| routing, DRC, LVS | clean | tile clean; top clean (sign-off routing, drc, lvs) | tile-route-1, top-route-3 |
| flat timing | both levels met together | setup -26.5 ps at SS in `func` (fail); `func` FF, `shift` SS and FF pass | top-route-3 |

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
- the RTL of both levels at full size, frozen at 1b3f144, and both
  testbenches, which pass with mutants caught above the bars and cover
  every line and branch;
- constraints for the modes `func` and `shift`, with early sign-off
  passing at both levels;
- the tile through scan stitching, clock tree, routing, ECO, GDS and its
  LEF and Liberty views at SS, TT and FF (each written in a session of its
  own, without the ports' driving cell), with scan shift simulation of
  its four chains and a full `signoff` run that passes;
- the top through scan stitching, clock tree, detailed routing, fill,
  ECO, GDS (with the tile's layout) and its views (run top-route-3), all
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
  SS, TT and FF, netlist, SPEF, SDC), built from the signed databases.

Open (signoff/pending lists each with its figure):

- the top's sign-off misses: setup -26.3 ps at SS on two endpoints, 71
  slew misses that the ECO's reroute made, the clock's port skew of
  181.8 ps and a 248 ps clock slew at the scan pipeline registers, whose
  spread-out sinks share leaf buffers, and a static drop of 2.23% on VSS
  against 1.6% (1.76% over the top's own cells, at the clock delay
  buffers on the west edge, 50 um from the nearest VSS bump column);
  sign-off's VDD figure of 1.92% is a `tool:` row (the tile's current at
  one node), with the own check passing at 1.22%;
- a second ECO round (`make top-eco2`, run top-route-3 eco2) moved the
  wave-field input gate's subtree 61 ps earlier and hung the model fill's
  early port registers on buffer chains, but its hold repair added 1,105
  buffers and the result missed setup by 208.9 ps at SS and hold by 9.4 ps
  at FF (flow figures) with one routing violation, so it is not adopted;
  the result stream's output gate (129 port registers, 115 ps late) can
  not move earlier while its enable, a port, has 38 ps of slack;
- our own checks that fail on the final top: flat setup at SS (the same
  path), and the port registers' clock arrivals (182.4 ps from the mean
  at SS against 30 ps);
- the ECO's detailed route reroutes the whole top (99 minutes for 742
  nets on four threads, 56 minutes for 2,674 nets on eight), so each ECO
  round at the top costs one to two hours;
- weaknesses listed in signoff/pending: the clock gates' subtrees differ
  by up to 200 ps, which costs hold buffers and puts the top's cell count
  (40,917) above its estimate of 36,000; the tiles' registers are
  clocked 19 to 39 ps after the top's mean (tree of top-route-2, rebuilt
  alike in top-route-3); the hresetn toggle race is argued, not tested.

## Building and testing

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus Verilog 13, KLayout
with its Python module (`$PYTHON_EXE`, for pictures) and Python 3 with
pytest.

The test command, which CI runs from `.ci/run`, is

    make test

It runs the model tests, the benches, coverage and mutants of both
levels, the four-state reset check, the tile flow through placement with
its floorplan, scan chain and slice checks, the top's synthesis, and the
early sign-off of both levels. Flow stages rerun only when the content of
their inputs changes.

Flow targets run by level and stage (`make tile-eco`, `make tile-views`,
`make top-route`, `make top-eco`, `make top-views`; see the Makefile).
`make handoff` collects the hand-off views of both levels (GDS, abstract
LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC) in build/handoff,
and `make -k signoff` rebuilds every level from a clean checkout and runs
`signoff` and our own checks; it takes hours. Build output goes to
`build/`. A top detailed route takes about 28 GB, so only one runs at a
time on a 48 GB machine.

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
