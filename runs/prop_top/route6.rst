Top run 6: the mended register block
====================================

The register block changed after top-route-5 (commit 4c691bf), so the top
needs a layout of its own. Two tests fail on the earlier RTL. The top
bench's registers run reads ``STATUS`` 0x2 right behind a START, where
``CFG_PENDING`` must be 1 (testbench notes, Top bench), and the
reset-race bench splits a transfer launch when ``ahb_hresetn`` falls
inside the launch edge's setup window (run record "Reset races between
hclk and clk", Launch split by ahb_hresetn). The mend adds
``start_request_q`` to ``CFG_PENDING`` and takes the assertion of
``ahb_hresetn`` in hclk through one register, ``hresetn_q``. The same
commit changes the ``shift`` branch of the top's SDC, which the flow does
not read.

Run top-route-6 starts from an empty build directory on a new machine,
with the flow files of top-route-5 (``make top-route``, then
``make top-eco`` and ``make top-eco2``, twelve threads for detailed
routing).

Up to global route
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-5 (release rebuild)
     - top-route-6
   * - cells after synthesis
     - 23,462
     - 23,436
   * - core
     - 372.9 x 570.8 um
     - 372.9 x 570.8 um, 50.0%
   * - padding buffers ahead of the 58 branches
     - 359
     - 364
   * - registers' mean at SS after the tree
     - 517.3 ps
     - 515.4 ps
   * - tile clock pins at SS
     - 319.9 to 320.8 ps
     - 320.1 to 320.4 ps
   * - cells from the repair after the tree
     - 2,177
     - 2,501
   * - global route, first pass
     - no overflow, 13.48% of capacity
     - no overflow, 13.48% of capacity
   * - hold buffers in the stage's repair
     - 500
     - 199
   * - global route stage
     - 24 minutes
     - 69 minutes, 52 of them in the repair

The stage's hold repair stayed for 44 reports on one endpoint,
``u_mdl_a3.u_ram/addr_in[5]`` at -40.7 ps, while it mended others, and
ended at -8.2 ps (``scan_pipe_out_tile_q[0]``). Its setup repair reads
-96.3 ps at ``scan_pipe_in_tile_q[18]``, a shift path through SI that
the flow times at the functional period, because it leaves ``scan_en``
free (-64.2 ps in top-route-5).

Detailed route
--------------

Detailed routing started from that global route on twelve threads. Its
first pass took 52 minutes, with 30.1 GB at its peak, and left 21,067
violations, against 18,910 in the release rebuild of top-route-5 on
eight threads::

    [INFO DRT-0199]   Number of violations = 21067.
    [INFO DRT-0267] cpu time = 09:32:33, elapsed time = 00:51:41, memory = 27068.02 (MB), peak = 30061.48 (MB)

The build directory was lost with the machine during the second pass.

Second start
------------

The run started again on another new machine from an empty build
directory: the tile first (tile routing record, Shift constraints), then
``make top-route``, ``make top-eco`` and ``make top-eco2`` on twelve
threads, from the files of commit 55df042. That commit changes only the
top flow's stage stamps (below); the settings and scripts are those of
the first start.

A start ahead of the tile's own views, on the committed SS and FF
abstracts and an abstract LEF written from the tile's global route, was
stopped in global route once the tile's views had been written. That
LEF's obstructions on M1 to M6 run from y 1.057 to 59.963 um, the routed
tile's from 0.139 to 60.575 um. Synthesis then ran again and wrote the
same netlist, and the floorplan, placement and tree stamps held only the
netlist and the scripts, so those stages kept their databases with the
stale tile master. Commit 55df042 puts the tile's LEF and SS and FF views
into the stamp of every top stage, and the second start began from an
empty top build directory.

Up to global route the second start repeated the first: 23,436 cells
after synthesis, 364 padding buffers, a register mean of 515.4 ps at SS,
tile clock pins at 320.1 to 320.4 ps, 2,501 cells from the tree's
repair, no overflow at 13.48% of capacity, 199 hold buffers, and after
the stage's repair setup -96.333 ps at ``scan_pipe_in_tile_q[18]`` and
hold -8.173 ps at ``scan_pipe_out_tile_q[0]``. The global-route stage
took 61.5 minutes, 45.5 of them in the repair. Detailed routing on
twelve threads left the same 21,067 violations after its first pass, in
47 minutes::

    [INFO DRT-0199]   Number of violations = 21067.
    [INFO DRT-0267] cpu time = 08:31:41, elapsed time = 00:46:57, memory = 27152.36 (MB), peak = 29614.58 (MB)

The record ends here, with detailed routing of the second start still
running. Fill, the final stage, the two ECOs, the views and sign-off
have not run on top-route-6, so it has no timing, drop or routing figure
of its own yet.

Third start, on the committed tile abstract
-------------------------------------------

The next machine started empty as well. From commit 8527899 the top's
flow reads the tile's abstract LEF and its SS, TT and FF views from the
checkout (flow/prop_tile/abstract), where they are committed with one
first line naming their source, the tile's final database whose sha256
begins 0419977d6a0508a5. The tile was built first once more (tile
routing record) and gave that database again, so the committed files
are its views below their first line, and the top then started from an
empty top build directory (``make top-route`` with twelve threads for
detailed routing, then the two ECOs). The tile's sign-off and one CI run
ran beside its global route.

The third start repeated the first two: 23,436 cells after synthesis, a
register mean of 515.4 ps at SS, tile clock pins at 320.1 to 320.4 ps,
2,501 cells from the tree's repair, no overflow at 13.48% of capacity,
199 hold buffers, setup -96.333 ps at ``scan_pipe_in_tile_q[18]`` and
hold -8.173 ps at ``scan_pipe_out_tile_q[0]`` after the stage's repair.
Synthesis to the tree took 17 minutes and the global-route stage 74,
55 of them in the repair (3,308 s). The first pass of detailed routing
left the same 21,067 violations, in 45 minutes::

    [INFO DRT-0199]   Number of violations = 21067.
    [INFO DRT-0267] cpu time = 08:16:43, elapsed time = 00:44:43, memory = 27049.05 (MB), peak = 29563.24 (MB)

The record ends here, with the second pass of the third start's detailed
routing running. With the abstract in the checkout, a start on an empty
build directory no longer waits about two and a half hours for the
tile; the tile's GDS is needed from the top's final stage on, and make
now builds the tile ahead of that stage when it is not built or its
inputs changed.

Fourth start, ended for want of memory
--------------------------------------

The fourth machine started empty as well, from commit 37f3866, and ran
the tile and the top side by side. Up to global route the top repeated
the first three starts (23,436 cells after synthesis); its global-route
stage took 45 minutes, 36 of them in the repair (2,139 s). The tile's
ECO stage and views and a separate 6.7 GB experiment ran beside the
top's detailed route, and the kernel ended that route for want of memory
24 minutes into its first pass, at about 30 GB of its own. Detailed
routing started again from the global route, alone, and the machine was
lost before its first pass ended. No figure of its own survives beyond
these.

Fifth start: routed and into the first ECO
------------------------------------------

The fifth machine started empty too, from the same commit, with a
processor as fast as the fourth's: the tile (``make tile-eco``, ``make tile-views``,
``make tile-abstracts``) and the top (``make top-grt``) started side by
side. The top's detailed route started in the last passes of the tile's
ECO route (10 GB), nine minutes before that stage ended, with the tile's
processes marked to be ended first if memory ran out; nothing else ran
beside it but the tile's views and sign-off. The
tile's final database again has the sha256 that the committed abstract
names (0419977d6a0508a5), and its full sign-off, run beside the top's
detailed route, passes again (tile routing record).

Up to global route the fifth start repeated the earlier ones: 23,436
cells after synthesis, 2,501 cells from the tree's repair, 199 hold
buffers, and the stage's hold repair again stayed on
``u_mdl_a3.u_ram/addr_in[5]`` at -40.7 ps for many reports. Synthesis to
the tree took 7.5 minutes, the global-route stage 50, 40 of them in the
repair (2,406 s).

Detailed routing on twelve threads left the same 21,067 violations
after its first pass (31 minutes) and none after its last, in 1 h 30 min
with 32.0 GB at its peak::

    [INFO DRT-0199]   Number of violations = 21067.
    [INFO DRT-0267] cpu time = 05:06:41, elapsed time = 00:30:39, memory = 26925.68 (MB), peak = 29490.48 (MB)
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 14:05:47, elapsed time = 01:30:25, memory = 27060.91 (MB), peak = 31976.01 (MB)

The final stage's report (flow's extraction, 6_corners.rpt) reads setup
+1.8 ps and hold -33.1 ps at SS, setup +113.4 ps and hold -30.9 ps at FF.

The first ECO (``make top-eco``, twelve threads) read sign-off's
parasitics of that database and counted, with its margins, 12 setup
endpoints (worst -22.7 ps), 382 hold endpoints (worst -30.9 ps), 211
slew pins and one capacitance pin. Its round 0, the clock branches'
balance (22 padding buffers added, 17 removed, 5 far buffers moved up)
and three via stacks of the grid, rerouted 66 nets: the detailed route's
first pass over the whole top left 513 violations in 25 minutes and its
last none, in 57 minutes with 34.8 GB at its peak, and the round took
61 minutes. After its extraction the ECO counted 1 setup endpoint
(-26.7 ps), 220 hold endpoints (-51.6 ps), 213 slew pins and one
capacitance pin. Round 1, the first repair round, started at once.

Sign-off's drop check, run alone on the routed database before the ECOs
(``signoff run signoff/prop_top.toml -D stage=base --only ir``), gives
what it gave on top-route-5: 1.8939% for VDD at ``u_tile7`` and 2.1157%
for VSS at ``u_tile0``, at the node in each tile's centre at which it
draws the tile's whole current. Over the top's own cells and SRAMs its
voltage files read at most 8.19 mV for VDD (1.17%, ``clk_pad_285``) and
8.30 mV for VSS (1.19%, ``clkbuf_1_0__f_clk_gated_0``), before the first
ECO's via stacks.

The first ECO's round 1 repaired with 787 cells added, resized or moved
and rerouted 1,523 nets. Its detailed route's first pass left 19,205
violations, the next passes 3,518, 2,762, 1,722 and 1,442, and after
about three and a half hours it still held 4 violations, at up to
35.7 GB; the record ends there, with the round unfinished.

Sixth start: the ECO's detailed routes bounded
----------------------------------------------

The sixth machine (15 cores, AMD EPYC) started with an empty build
directory, at commit d050021. That commit changes the two ECO stages
alone, so every stage up to the final one has the inputs of the fifth
start:

- the first ECO's round 0 also bars the vias beside the blocks' upright
  edges (``edge_cuts.tcl``, written for the closing ECO after top-route-5's
  fourth ECO left M2 spacing markers there that the router's later passes
  did not clear); it added 56 V2 keep-outs beside the 28 blocks;
- from the second repair round on, each round takes the wires of the
  nets that the round before left with markers, and the markers count
  among the failures in both ECOs;
- each ECO detailed route stops after 40 passes (``ECO_DRT_END_ITER``),
  and what it leaves goes to the next round or to the closing ECO.

The fifth start's round 1 held 4 markers for hours; its log was lost with
its machine, so where they lay was not read. The keep-outs take away the
one cause seen before, and the bound and the next round's reroute deal
with any other.

Up to the final stage the sixth start gave the fifth's figures: 199 hold
buffers at global route, 21,067 violations after the detailed route's
first pass and none after its last, and the same final report (setup
+1.8 ps and hold -33.1 ps at SS, setup +113.4 ps and hold -30.9 ps at
FF). On this processor synthesis to global route took 47 minutes and the
detailed route 57 minutes on twelve threads (32.2 GB at its peak). The
tile, built beside it, again gave its final database with sha256
0419977d6a0508a5 and the committed abstract unchanged, and its full
sign-off (``signoff run signoff/prop_tile.toml``, at d050021) gives
SIGNOFF PASS, 29 checks, with the figures of the tile routing record.

Sign-off on the routed top before the ECOs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/prop_top.toml -D stage=base --only timing,ir`` on
the routed database, run beside the first ECO, is the first top sign-off
of a layout in ``shift`` with the constraints of 4c691bf. It times 18,122
endpoints in ``shift`` (18,101 in ``func``) and meets setup in ``shift``
at every corner (+676.3 ps at SS, +750.5 ps at TT, +790.2 ps at FF, on
``rst_n`` into its hclk synchronizer). Hold in ``shift`` misses where
``func`` misses, on the same paths. The ECOs repair these figures; the
run is no sign-off (SIGNOFF FAIL with --only):

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - setup, ``func``
     - -14.7 ps (9 endpoints, ``scan_in[20]``)
     - +54.4 ps
     - +98.3 ps
   * - setup, ``shift``
     - +676.3 ps
     - +750.5 ps
     - +790.2 ps
   * - hold, both modes
     - -21.2 ps (236 endpoints)
     - -14.9 ps (199)
     - -30.9 ps (286)
   * - slew pins over 320 ps
     - 211
     - 61
     - 51
   * - clk port registers' skew (at most 50 ps)
     - 77.6 ps (54 of 1,121 over)
     - 50.8 ps (2 over)
     - met
   * - clock slew (at most 60 ps)
     - met
     - 73.6 ps (6 of 5,094 pins)
     - met

Its drop check reads what the fifth start's did: 1.8939% for VDD at
``u_tile7`` and 2.1157% for VSS at ``u_tile0`` (the two ``tool:`` rows).

The first ECO
~~~~~~~~~~~~~

The first ECO (``make top-eco``, twelve threads) counted what the fifth
start's did before its rounds: 12 setup endpoints (worst -22.7 ps), 382
hold endpoints (-30.9 ps), 211 slew pins and one capacitance pin. Its
round 0 made the same clock and grid edits, added the 56 keep-outs and
rerouted the same 66 nets (515 violations after the first pass, none
after the last), in 41 minutes against the fifth start's 61, and left
the same figures: 1 setup endpoint (-26.7 ps), 220 hold endpoints
(-51.6 ps), 213 slew pins and one capacitance pin.

Round 1 again resized the cells ahead of 134 input ports for hold and
added, resized or moved 787 cells, and rerouted 1,523 nets. Its detailed
route left 19,211 violations after the first pass, 382 after the tenth,
24 after the sixteenth and 3 from the twenty-fourth to the fortieth,
where the bound stopped it (1 h 27 min, 35.4 GB at its peak); the round
took 5,497 s::

    [INFO FLW-0910] eco: round 1, extracted, setup 1, hold 1, slew 18, capacitance 0, markers 3; worst setup -64.0 ps, hold -0.4 ps

Two of the three markers lie at ``u_mdl_a3.u_ram``'s west edge
(x 13.068 um), where the router put a V2 of ``u_mdl_b3.rdata[144]`` on
one of the new keep-outs (a cut short against the obstruction, and M2
spacing to the block); the third is an M2 short between ``net33365`` and
``net33055`` at (9.19, 431.10) um, nearby. So the keep-outs, which the
router treats as obstructions to clear rather than as places it may not
use, did not keep it off that track once the net was rerouted. Round 2
took the three nets' wires with its repair (10 buffers and 11 resized
cells for 175 slew pins under the margin, 2 cells sized up for setup,
2 hold buffers; 43 cells added, resized or moved, 82 nets rerouted).
Round 2's detailed route left 1,915 violations after its first pass
over the whole top (about 25 minutes), and the record ends in its later
passes, where the run was stopped. Round 1's database was written ahead
of its extraction, but the stage keeps no record of its rounds, so
``make top-eco2`` runs the first ECO again from round 0.

Seventh start: rounds recorded
------------------------------

The seventh machine (15 cores, Intel Xeon at 2.0 GHz, 47 GB) started
with an empty build directory at commit 32acf98, whose flow files are
those of d050021. Commit bd40487 then made the ECO stages record each
round that ends (database, constraints, extraction and route report, in
the build directory's ``eco_rounds``, with the sha256 of the stage's
inputs), so that a stage that is stopped starts again after its last
recorded round instead of from round 0, as long as its inputs have not
changed. On ORFS's small example design it read back a recorded round's
figures exactly (setup 52 endpoints, worst -786.8 ps, hold -11.8 ps),
removed a record of other inputs and stopped on an unreadable one; its
repair rounds could not be run there (RSZ-0074 in that design's repair),
so resuming into a repair round is untried. The change touches the ECO
stages alone, so the stages before them keep the sixth start's inputs.

This machine is slower than the sixth's. The top's synthesis to global
route took 87 minutes (71 of them in the global-route stage) against 47,
and the tile took 179 minutes from synthesis to the end of its ECO
stage; both gave the sixth start's figures: 23,436 cells after
synthesis, 199 hold buffers at global route with the stage's hold repair
again on ``u_mdl_a3.u_ram/addr_in[5]`` (-40.7 ps) for many reports, and
the tile's final database again with sha256 0419977d6a0508a5, so the
committed abstract stands unchanged. The tile's sign-off was not run on
this machine.

The top's detailed route (twelve threads) left 21,067 violations after
its first pass, as in every start, then 6,010 and 4,582 after the next
two; the first pass took about 55 minutes and the second about 65.
The later passes left 355, 70, 49, 26 and 26, and the ninth none: the
detailed route took 2 h 28 min (the stage 2 h 32 min) at 31.7 GB at its
peak::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 23:58:34, elapsed time = 02:27:58, memory = 26174.49 (MB), peak = 31686.27 (MB)

The final stage (fill, the flow's final report and the GDS with the
tile's layout, 15 minutes) gives the report of the fifth and sixth
starts: setup +1.8 ps and hold -33.1 ps at SS, setup +113.4 ps and hold
-30.9 ps at FF. A round of the first ECO takes 41 minutes or more on the
sixth machine, so on this one its round 0 could not end, and be
recorded, before the run had to stop; the first ECO was not started, and
the run ends with the routed and finished database before the ECOs, from
which ``make top-eco`` starts.

Sign-off's timing and drop checks alone on that database
(``signoff run signoff/prop_top.toml -D stage=base --only timing,ir``,
twelve jobs, 24 minutes; no sign-off) repeat the sixth start's figures:
setup -14.7 ps at SS in ``func`` (9 endpoints, ``scan_in[20]``), hold
-21.2, -14.9 and -30.9 ps at SS, TT and FF in both modes (236, 199 and
286 endpoints), and the drop at the tiles' single current nodes, 1.8939%
for VDD at ``u_tile7`` and 2.1157% for VSS at ``u_tile0`` (the two
``tool:`` rows, tried again).
