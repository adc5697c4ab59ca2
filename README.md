# Caruaru-PROP

Caruaru-PROP advances a tilted-anisotropy pure-qP wavefield by one time step
over a 32 x 32 brick with a four-cell halo, sweeping in depth through a
programmed number of planes. Eight identical tiles (`prop_tile`) each update
one cell per cycle. The top (`prop_top`) holds ten plane buffers, the model
and previous-wavefield ping-pong buffers (20 SRAM macros), the rotation mux
and feeders, the sequencer, four AXI4-Stream interfaces and an AHB-Lite
register block. The target is ASAP7 at 1.0 GHz, with one result plane every
160 cycles.

**Status: not signed off.** The register block changed after the last
top layout (commit 4c691bf): `STATUS.CFG_PENDING` now counts a START that
waits for its transfer, and the hclk logic takes the assertion of
`ahb_hresetn` through one register, so that a transfer starts whole or
not at all (specification, Resets under Crossings). In the same commit
the `shift` constraints of both levels hold the scan flops' SE pins at 1
and leave `scan_en` free. Before it they held `scan_en` at 1, which stops
the clock gates' rising edge in the timer, so `shift` sign-off timed no
register behind a clock gate at either level.

`prop_tile` gives SIGNOFF PASS with the new constraints, in both modes at
SS, TT and FF (run tile-route-1 rebuilt on a new machine from the tile
files of commit 4c691bf, full `signoff` at 5166175: 29 checks pass, and
again on each of the next four machines, full `signoff` at 4eaf057, at
20c66a9, at 37f3866 and at d050021 with the same figures). Its RTL did not change, and its final
database came out byte for byte as the one its committed abstracts name,
as in the earlier rebuilds at 924cf0c and 121a5fb. In `shift` it now
times every one of its 4,694 registers, with setup +4.89 ns at SS and
hold +7.0 ps at FF. Its abstract LEF and its SS, TT and FF views are
committed (flow/prop_tile/abstract), the top's flow and sign-off read
them from there, and the tile's sign-off compares them with the ones it
rebuilds.

`prop_top` with the mended RTL is in a new layout run, top-route-6, with
the flow files of top-route-5 up to the final stage and its two ECOs
(`make top-eco`, then `make top-eco2`), whose detailed routes are now
bounded at 40 passes, with markers counted and rerouted in the next
round (commit d050021). The mends of 4c691bf have no finished layout:
the last finished top layout is top-route-5's closing ECO (e9ebbd6), on
the RTL before them. Top-route-6's sixth start, from an empty build
directory at d050021, routed the top without a violation (final report:
setup +1.8 ps and hold -33.1 ps at SS, hold -30.9 ps at FF, as in the
fifth start). Sign-off's timing checks, run alone on that routed
database before the ECOs (no sign-off), time the top's `shift` mode on
a layout with every register for the first time: setup in `shift` is met at SS, TT and FF (+676.3 ps at SS), and
hold misses in both modes on the same paths (-30.9 ps at FF), which the
ECOs repair. The first ECO's round 1 left, extracted, 1 setup endpoint
(-64.0 ps), 1 hold endpoint (-0.4 ps), 18 slew pins and 3 route
markers under its margins, and the record (runs/prop_top/route6.rst,
Sixth start) ends in its round 2. The seventh start, from an empty
build directory at 32acf98 on a slower machine, repeated every figure
to the final stage and ends there, before the first ECO, whose round 0
could not end before the run stopped (record, Seventh start). From
bd40487 the ECO stages record each round that ends and start again
after it when stopped. So the mended top has no GDS of a finished
layout, no hand-off views and no full sign-off yet. The top's figures below are
those of top-route-5, built from the RTL before 4c691bf: its closing ECO
(commit e9ebbd6) gave SIGNOFF OPEN with only the drop's two `tool:` rows
open (runs/prop_top/closure.rst, Full sign-off of the closing ECO), and
its `shift` figures there did not time the registers behind the clock
gates. Each open item, our own checks' misses included, is listed in
signoff/pending.

![prop_top routed (run top-route-5 after its closing ECO)](runs/prop_top/routed.png)

The RTL was frozen at commit 1b3f144 (specification, opening section);
the changes after it are listed there with the report lines that called
for them.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its design and flow files are those of
commit 121a5fb, from which the release rebuild ran: a clean checkout
with an empty build directory, `make -k signoff` in its two halves,
both levels to GDS with their ECOs, `signoff` on each level and our own
checks (runs/release.rst). The commits after 121a5fb up to the tag
change records and documents, add the top floorplan check, and define
the leaf ECO stage (`make top-eco4`), which the release does not use.

It contains the RTL of both levels, the benches, the reference model,
the constraints, the flow scripts by level and stage, the tile's
committed SS and FF abstracts, the specification, interface and
integration notes, and the run records. `make handoff` on the rebuild
collects the hand-off views of both levels (GDS, abstract LEF, Liberty
at SS, TT and FF, netlist, SPEF, SDC); they are built, not committed.

- `prop_tile`: SIGNOFF PASS, every figure of runs/signoff.csv the same,
  and the final database byte for byte the committed abstracts' source.
- `prop_top`: SIGNOFF OPEN, the recorded verdict: 28 checks pass and
  only ir is open, on the drop's two `tool:` rows (1.89% VDD and 2.12%
  VSS at the tiles' single current nodes), for which our own drop check
  stands in and passes. It is not signed off. Every figure of
  runs/signoff.csv came out the same.
- Our own checks on the final top gave the recorded figures: port-register
  clocks (44.2 ps at SS) and the tiles' first-cell slew (762 pins over
  320 ps) fail as listed under the open items; the rest pass.

## Targets and measured results

Figures come from the runs named in the run table (runs/runs.rst), each
with its commit. Placement and global-route figures use estimated wires.
The top's figures are of top-route-5, whose RTL precedes the register
block's mend (4c691bf), and its `shift` figures time no register behind a
clock gate.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| compute clock, tile | 1.0 GHz at SS with OCV, hold at SS and FF | setup +10.8 ps at SS, hold +7.0 ps at FF, extracted (sign-off); `shift` with every register timed: setup +4.89 ns at SS, hold +7.0 ps at FF | tile-route-1, b4e37a0; rebuilt with the same database at 924cf0c and for the new `shift` constraints at 4c691bf (sign-off 5166175) |
| compute clock, top | 1.0 GHz at SS with OCV | after the closing ECO (full sign-off, e9ebbd6): setup +4.4 ps at SS, +130.8 ps at TT, +178.3 ps at FF, hold +11.9, +8.3 and +4.0 ps, in both modes (pass); flat (the ECO's own extraction, port references resolved after the parasitics): setup +4.4 ps, hold +11.9 ps at SS, hold +1.4 ps at FF (pass). Fourth ECO (3882121): setup +23.6 ps, hold +4.8 ps. Third ECO (c2257fa): setup -244.6 ps at SS on one endpoint. Second ECO (8728078): setup -230.3 ps, hold -10.8 ps at SS. Routed, before the ECOs: setup -30.2 ps, hold -66.9 ps at SS (813 input-port endpoints). Full sign-off of top-route-3 after its ECO: setup -26.3 ps, hold passes (61e61f7) | top-route-5 eco2, e9ebbd6 |
| tile latency | fixed, at most 36 cycles | 33 cycles, equal in every instance | tile bench, top bench |
| plane rate | 160 cycles a plane | 160 (`plane_cycles`, 16-plane workload) | top bench `workload` |
| bit-exact results | reference model | every beat of every bench run | both benches |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels | CI, b32f063 |
| tile cells | about 24,000 (limit 48,000) | 26,584 after synthesis, 29,288 routed | tile-route-1; rebuilt at 924cf0c |
| top cells | about 18,000 (limit 36,000) | 23,462 after synthesis, 34,983 after the closing ECO (own count without taps, fill and decap; sign-off size passes), of which 2,873 named hold buffers (2,675 from the tree and global route); 35,031 after the third ECO; 34,558 routed before the ECOs (top-route-3: 40,917 final) | top-route-5 eco2, e9ebbd6 |
| tile utilization | 58% at start | 57.8% at the floorplan, 61.9% routed (own script) | tile-route-1 |
| top utilization | 50% | 50.1% at the floorplan, 50.6% after the closing ECO, core 372.2 x 570.8 um (own script) | top-route-5 eco2, e9ebbd6 |
| SLVT share | at most 28% a level | tile 4.0%, top 11.5% after the fourth ECO and after the closing ECO (own script) | tile-route-1; top-route-5 eco2, e9ebbd6 |
| port-register clocks | within 30 ps of the mean | tile 22.8 ps at SS, 15.5 ps at FF; top clk after the closing ECO 44.2 ps at SS, 40.7 ps at FF (fail against 30 ps; after the leaf ECO's round 0 on the tile-pin ECO's database, routed and extracted but not repaired, 33.6 ps at SS and 34.4 ps at FF, leaf ECO by hand at 6fc030c; sign-off's 50 ps port-skew window passes at SS, TT and FF, 44.7 ps), hclk within 15.6 ps; the tiles' registers 37 to 54 ps after the top's mean at SS (own probe); fourth ECO 44.7 and 40.0 ps; before the ECOs 68.7 ps at SS, 55.3 ps at FF; top-route-3: 182.4 ps at SS | tile-route-1; top-route-5 eco2, e9ebbd6 |
| slice registers | 95% within 1 um of their sites | 100% (4,687 of 4,687) routed, in all 33 stages, worst displacement 0.000 um; the report fails at 86.6% with stage s04 moved 2 um (runs/prop_tile/slices.rst) | tile-route-1 |
| static IR drop | 0.4% tile, 1.6% top | tile 0.39%; top after the closing ECO (full sign-off): 1.89% VDD, 2.12% VSS, both at a tile's single current node (`tool:` rows), over the top's own cells 1.09% VDD and 1.24% VSS (the same after the third and fourth ECO); own check with the tiles spread, on the closing ECO's database (pass): 0.68% VDD and 0.62% VSS at the tiles, 1.09% and 1.24% over the top's cells; through the hierarchy 1.07% VDD and 1.01% VSS against 2% | tile-route-1; top-route-5 eco2, e9ebbd6 |
| routing, DRC, LVS | clean | tile clean; top after the closing ECO: routing, drc (441 of 2,204 windows) and lvs pass; the fourth ECO left 3 M2 spacing markers at upright block edges, the third 4 M9.L.1 drc markers at the grid's widened strap ends; top-route-5 before its ECOs passed sign-off's routing check; top-route-3 clean (sign-off routing, drc, lvs) | tile-route-1; top-route-5 eco2, e9ebbd6; top-route-3 |
| slew at the tiles' first cells | the kit's 320 ps (no check of sign-off's reaches them) | 762 pins over 320 ps at SS, worst 738.2 ps behind `u_tile1/in_yst[137]` (fail; own check `check-flat-slew`); after the tile-pin ECO 2 pins, worst 365.2 ps (fail), with one standard cell pin at 324.4 ps that fails sign-off | top-route-5 eco2, e9ebbd6; top-route-5 tile-pin ECO, fff5d8a |
| flat timing | both levels met together | after the closing ECO (the ECO's own extraction, port references resolved after the parasitics): `func` setup +4.4 ps and hold +11.9 ps at SS, hold +1.4 ps at FF, `shift` passes at SS and FF, hold inside a tile +7.0 ps at FF (pass); with the references picked before the parasitics, as the check did until this change, hold -13.5 ps at SS; third ECO: setup -191.6 ps at SS | top-route-5 eco2, e9ebbd6 |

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

- release 1.0 (tag `v1.0`, runs/release.rst): the clean rebuild of both
  levels at 121a5fb through their ECOs, views, hand-off, full `signoff`
  of each level and our own checks, with every recorded figure
  repeated (tile SIGNOFF PASS, top SIGNOFF OPEN on the drop's `tool:`
  rows only);
- the specification (doc/plan.rst), the interface (doc/interface.rst) and
  the review table (doc/design_review.rst);
- the bit-exact reference model with its vectors and error table (model/);
- the RTL of both levels at full size, frozen at 1b3f144, with the top's
  two changes after freeze (commit 2d6319d) and the register block's mend
  (commit 4c691bf: `CFG_PENDING` with a waiting START, `ahb_hresetn`
  asserted through one register), and both testbenches, which
  pass with mutants caught above the bars and cover every line and
  branch; the top bench's `skid` run holds `m_res_tready` low from every
  phase of a plane (design review D1), and its `reset_sweep` run drops
  `rst_n` in twelve successive `clk` cycles around the edge that takes
  a plane's last wavefield beat (from four edges before it to seven
  after), which catches a write-stage flag
  that keeps its value through the reset (`make test-faults`, outside
  CI, applies that one-line fault and expects the run to fail);
- the reset race between `ahb_hresetn` and the toggles, tested on a
  synchronizer model that resolves a cycle late, with `ahb_hresetn` also
  falling inside the setup window of a launch edge and the launch's flops
  resolving bit by bit (`make test-race` in CI, 400 seeds on the mended
  register block recorded in runs/prop_top/reset_race.rst, failing cases
  with hold cycles removed and with the pin taken directly);
- constraints for the modes `func` and `shift`, with early sign-off
  passing at both levels; in `shift` they hold the scan flops' SE pins at
  1 and leave `scan_en` free, so every register is timed (the tile's full
  sign-off passes with them);
- the tile through scan stitching, clock tree, routing, ECO, GDS and its
  LEF and Liberty views at SS, TT and FF (each written in a session of its
  own, without the ports' driving cell), with scan shift simulation of
  its four chains and a full `signoff` run that passes;
- the top of the RTL before the closure changes through scan stitching,
  clock tree, detailed routing, fill, ECO, GDS (with the tile's layout)
  and its views (run top-route-3), all
  as scripts (`make top-views`, `make top-image`), and a full `signoff`
  run on it in both modes whose failures are recorded in
  runs/prop_top/signoff.rst;
- our own checks (doc/checks.rst), run on the final netlists of both
  levels: SLVT share, utilization, port-register clocks, flat timing in
  both modes at both corners (with the port references resolved on the
  top after its parasitics), the top's static drop with the tiles' current
  spread over their pins (`make check-ir-top`, standing in for sign-off's
  figure at the tiles), the slew at the tiles' first cells in the flat
  top (`make check-flat-slew`, which fails), the top's floorplan targets
  (pin sides and the channels between the tiles, `make check-top-floorplan`,
  run so far on the floorplan), the top's scan shift simulation (37 of 37
  chains on the ECO netlist) and the scan chain check in CI. Each has
  been seen to fail on a bad input, flat timing on the real top;
- the hand-off views of both levels (`make handoff`: GDS, LEF, Liberty at
  SS, TT and FF, netlist, SPEF, SDC), built from the databases of
  tile-route-1 and of the closing ECO of top-route-5, and built again by
  the release rebuild, the tile's SS and FF abstracts committed
  in flow/prop_tile/abstract with their accuracy against flat timing
  (optimistic for setup by up to 153 ps at SS, so the boundary is judged
  flat), the slice report (runs/prop_tile/slices.rst) and the
  integration notes (doc/integration.rst), which list the closing ECO's
  open items and otherwise describe the routed top of top-route-5 before
  its ECOs;
- the top's designed clock distribution (`clock_trunk.tcl`,
  `cts_repair.tcl`; specification, Clocks and scan;
  runs/prop_top/clock_tree.rst) and the edge bump columns, run with the
  current RTL through global route without overflow and detailed route
  without violation (run top-route-5, runs/prop_top/closure.rst);
- the ECO stage as rounds that reroute only the changed nets, extract
  and time again inside the stage and write each round's database before
  its extraction (`flow/common/eco.tcl`), tried on the tile through one
  round, whose in-stage extraction equalled sign-off's, and run on the
  top through four rounds (fourth top ECO, commit 3882121), from 931
  hold, 199 slew and 2 setup endpoints in the flow's timing to none but
  6 slew pins, and through a closing round on its database (commit
  e9ebbd6) with V2 keep-outs at the blocks' upright edges and repeaters
  on the routes round a block, after which sign-off passes everything
  but the drop's `tool:` rows;
- the share of the common clock path on the SRAM-to-mux and mux-to-tile
  paths (`make report-common-clock`, a report without a limit; closure
  record, Common clock path): on the closing ECO's database the two
  clock paths part at the mux zone's trunk tap (98.7 ps at SS), so they
  share 22 to 24% of their latency from SRAM to mux and a median of 25.5%
  from mux to tile pin, and OCV derates the rest.

Open (signoff/pending lists each with its figure):

- the mended top's layout, run top-route-6 (`make top-eco2` from a
  clean build directory), and its full `signoff` in both modes with the
  new `shift` constraints; its sixth start is routed without violation
  and ends in the first ECO's second repair round, its seventh start
  repeats the routed figures and ends before the first ECO, and until the closing
  ECO and sign-off have run, every top figure here is of top-route-5,
  whose RTL precedes 4c691bf;

- the top's static drop at a tile's single current node in sign-off
  (1.89% VDD, 2.12% VSS against 1.6%), `tool:` rows; over the top's own
  cells the same run reads 1.09% and 1.24%, and the own check with the
  tiles spread passes on the closing ECO's database (0.68% and 0.62% at
  the tiles, 1.09% and 1.24% over the top's cells; 1.07% and 1.01%
  through the hierarchy against 2%);
- the slew at the tiles' first cells, which neither level's sign-off
  judges (the tiles' views set no limit at their pins): our own check
  `make check-flat-slew` fails on the closing ECO's database, with 762
  first-cell pins over the kit's 320 ps at SS, worst 738.2 ps behind
  `u_tile1/in_yst[137]`. The tile-pin ECO (`make top-eco3`, a
  design-wide limit of 315 ps on the closing ECO's database, three
  rounds; runs/prop_top/closure.rst, Tile-pin ECO) takes that to 2 pins
  (worst 365.2 ps) with 901 buffers, setup at SS to +43.4 ps and the
  top to 35,947 cells, 53 under the limit. Its sign-off fails one
  standard cell pin at 324.4 ps (`place26036/A`), which its last
  reroute left, so its database is not the signed-off one; a further
  round is the fix. The leaf ECO (`make top-eco4`, on the tile-pin
  ECO's database) gives it two repair rounds with the tile-pin ECO's
  settings, after clock edits that move the port registers' clocks
  towards the registers' mean (`port_leaves.tcl`). Its run ended after
  round 0 (below), so its repair rounds have not run;
- hold buffers stay far above the 1,000 aimed at (2,873 named hold
  buffers after the closing ECO);
- our own check on the closing ECO's database that fails: the port
  registers' clock arrivals (44.2 ps from the mean at SS against 30 ps).
  The leaf ECO (`port_leaves.tcl`, runs/prop_top/closure.rst, Leaf ECO
  with first-level splits and timed edits, The leaf ECO's runs) now
  splits the long first-level net of `clk_gated_13` and times each
  retap and lift on estimates before it keeps it. Run by hand on the
  tile-pin ECO's database (commit 6fc030c; make would first rebuild the
  three ECO stages before it, since `eco.tcl` changed), its round 0
  routed and extracted reads 33.6 ps at SS and 34.4 ps at FF, against
  43.4 and 41.3 ps before. The stage then ended on a variable that the
  script shared with the ECO round (mended in 5a47047), before any
  repair round, so that database is unfinished and not signed off, and
  this fifth attempt misses 30 ps too. Probes of the earlier attempt had
  timed the changed clock nets with no wires at all, not on estimates
  as recorded; the record says so. The tiles' registers lie 37 to 54 ps
  after the top's mean at SS, where the specification puts them on it;
  flat timing passes in both modes at both corners, and the scan shift
  simulation passes all 37 chains;
- the port budgets' reference register was picked before the
  parasitics in the top's fourth and closing ECOs and is still picked
  so in the tile's hand-off SDC (the top's hand-off SDC and flat timing
  pick it after them, and so does the tile-pin ECO stage);
- the three faults that a code review found in the closing ECO's
  scripts are mended in the scripts. The release rebuild ran the first
  and closing ECO with the mended scripts and repeated every recorded
  round, but no run has yet met a name already taken or a round started
  by route markers alone, so the mended paths are not exercised. A
  fourth fault met a run: the handler for a pin without access point
  (DRT-1231) looked for the net in the router's error, which holds the
  code alone; it now reads the pin from the stage's log (commit 6fc030c),
  and in the leaf ECO's run it took net29994 and routed again;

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
early sign-off of both levels. The benches, coverage and mutants run in
a make of their own beside the rest, and their output is shown from
build/test-bench.log when they end. Flow stages rerun only when the
content of their inputs changes.

Flow targets run by level and stage (`make tile-eco`, `make tile-views`,
`make top-route`, `make top-eco`, `make top-eco2`, `make top-eco3`, `make top-eco4`,
`make top-views`; see the Makefile). The top to be signed off is the
closing ECO's (`top-eco2`). The tile-pin ECO (`make top-eco3`) and the
leaf ECO (`make top-eco4`) stay in the tree but are not on that path and
not in CI. They ran only on top-route-5, the tile-pin ECO at commit
fff5d8a and the leaf ECO by hand at 6fc030c, and neither has run on
top-route-6.
The top reads the tile's committed abstract (flow/prop_tile/abstract;
`make tile-abstracts` writes it again), so its stages up to detailed
routing need no tile run, and its final stage, which joins the tile's
GDS, builds the tile first when the tile is not built or its inputs
changed.
`make handoff` collects the hand-off views of both levels (GDS, abstract
LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC) in build/handoff,
and `make -k signoff` rebuilds every level from a clean checkout and runs
`signoff` and our own checks; it takes hours. `make test-faults` builds
the top bench on each one-line fault of tests/cases/bench_faults.txt and
on the design as it stands, and expects each fault's named run to fail
and to pass on the design (`make test-faults-fails` is its bad input);
its Verilator builds keep it outside CI, and `make -k signoff` runs it. Build output goes to
`build/`. A top detailed route takes up to 40 GB (31.4 GB in
top-route-5 on eight threads; 39.3 GB in the closing ECO on twelve
threads, `make top-eco2 TOP_ROUTE_CORES=12`), so only one runs at a time
on a 48 GB machine; the whole
rebuild of both levels to the routed top took about three and a half
hours on 15 cores, and in the release rebuild the top's first ECO took
3 h 46 min (with other jobs beside it) and the closing ECO 59 min. On
the faster 15-core machine of top-route-6's fifth start the top took
2 h 48 min from synthesis to the routed database, 18 minutes of it waiting for the tile (global route 50 min,
detailed route 1 h 30 min at 32.0 GB) and the first ECO's round 0 61 min
at 34.8 GB, while the tile reached its views in 1 h 25 min beside it. On
the sixth start's machine (15 cores) synthesis to global route took
47 minutes, the detailed route 57 minutes (32.2 GB), the final stage
about 15, and the first ECO's round 0 41 minutes and its round 1, with
a detailed route stopped at its bound of 40 passes, 92 minutes at
35.4 GB; the tile reached its views in 65 minutes beside the top. On
the seventh start's slower machine (15 cores, Intel Xeon at 2.0 GHz)
synthesis to global route took 87 minutes, the detailed route 2 h 28 min
(31.7 GB) and the final stage 15 minutes, and the tile took 179 minutes
to the end of its ECO stage.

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
