Runs
====

One row for each run that decided something. Slacks are at the slow
corner (SS, 0.63 V, 100 C) with the project's constraints, 5% OCV and
30 ps of setup uncertainty. Before the clock tree the clocks are ideal
and wires are estimated from placement, so these figures are estimates.
Each row names the commit whose files made it.

The rows top-route-5 eco3 and eco4a to eco4c are the third and fourth
ECO runs of top-route-5. They are not the make stages of the same names,
which came later: the stage eco3 is the tile-pin ECO and eco4 the leaf
ECO.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - tile-place-1
     - prop_tile, ANGLE_W 12
     - 33e5611
     - detailed placement
     - +61.6
     - 0
     - +11.9
     - not routed
     - not routed
     - 4,469.8 (29,467 cells)
     - `tile placement <prop_tile/placement.rst>`_
   * - tile-synth-width
     - prop_tile, ANGLE_W 10, 11, 14
     - b5b33f1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 26,709 / 27,727 / 32,040 cells
     - `angle-path width <prop_tile/angle_width.rst>`_
   * - tile-place-2
     - prop_tile, ANGLE_W 10
     - b5b33f1
     - detailed placement
     - +118.9
     - 0
     - +11.9
     - not routed
     - not routed
     - 4,137.9 (26,849 cells)
     - `tile placement <prop_tile/placement.rst>`_
   * - top-place-1
     - prop_top, stand-in tile 98.3 x 49.1 um
     - 7047131
     - detailed placement
     - -49.4
     - -1,183
     - +12.2
     - not routed
     - not routed
     - 33,355 cells
     - `top placement <prop_top/placement.rst>`_
   * - top-place-2
     - prop_top, stand-in tile of the real size, scan_en timed in the flow
     - b2a807b
     - detailed placement
     - -411.6
     - -1,104,457
     - +12.4
     - not routed
     - not routed
     - 34,098 cells
     - `real tile size <prop_top/real_tile.rst>`_
   * - top-place-3
     - prop_top, scan_en static in the flow
     - b2a807b
     - detailed placement
     - -404.2 (scan ports)
     - -7,545
     - +12.6
     - not routed
     - not routed
     - about 34,100 cells
     - `real tile size <prop_top/real_tile.rst>`_
   * - top-place-4
     - prop_top, scan pipeline registers
     - b2a807b
     - detailed placement
     - +44.1
     - 0
     - +2.5
     - not routed
     - not routed
     - 34,182 cells
     - `scan pipeline <prop_top/scan_pipeline.rst>`_
   * - top-place-5
     - prop_top, result collector loads only from the tile pins
     - b2a807b
     - detailed placement
     - +67.1
     - 0
     - +2.0
     - not routed
     - not routed
     - 34,139 cells, 375.8 x 588.1 um core
     - `scan pipeline <prop_top/scan_pipeline.rst>`_
   * - top-place-6
     - prop_top, the tile's routed views
     - b2a807b
     - detailed placement (global route as a check)
     - +149.3 (placement), -138.3 (one scan path after global route)
     - 0
     - +2.1
     - 0
     - not routed
     - 33,227 cells, 372.2 x 570.8 um core
     - `tile abstract <prop_top/tile_abstract.rst>`_
   * - tile-route-1
     - prop_tile, routed and ECO
     - b4e37a0
     - GDS, full sign-off
     - +10.8 (sign-off, SS)
     - 0
     - +7.0 (sign-off, FF)
     - 0
     - 0
     - 4,368 (29,288 cells)
     - `tile routing <prop_tile/routing.rst>`_
   * - top-route-1
     - prop_top, chains by clock net in stripes, one scan pipeline register each way
     - b32f063 with the top flow scripts of 1b3f144 before its second pipeline register
     - detailed route, killed at the fifth pass (out of memory)
     - -239.3 (global route, scan_pipe_in_q to tile 6 scan_in)
     - 
     - -7.1 (global route)
     - 0 after 30 extra iterations
     - 186 markers when killed
     - 39,187 cells
     - `top routing <prop_top/routing.rst>`_
   * - top-route-2
     - prop_top, two scan pipeline registers each way, own chains' pins in the west
     - 1b3f144
     - detailed route, first pass (stopped; nets named like buffers)
     - -13.2 (global route, scan_pipe_in_tile_q[20])
     - -13.2
     - +5.0 (global route)
     - 0 after extra iterations
     - 10,601 markers after the first pass
     - 40,564 cells, 5,004 um2
     - `top routing <prop_top/routing.rst>`_, `top clock tree <prop_top/clock_tree.rst>`_
   * - top-route-3
     - prop_top as top-route-2, clock tree again with the delay-buffer nets
       renamed; detailed route, fill, final and ECO with the scripts of the
       commits up to 61e61f7 (fill list, GDS merge, final report)
     - 253ac05 (tree), 61e61f7 (route to ECO)
     - ECO, GDS, views; full ``signoff`` run
     - -26.3 (sign-off, SS, after the ECO; -47.7 before it)
     - -0.031 ns over 2 endpoints (sign-off)
     - +1.0 (flow, FF, after the ECO; sign-off's hold passes)
     - 0
     - 0 after detailed route and after the ECO's route
     - 40,917 cells, 5,030 um2 (own script, final)
     - `top routing <prop_top/routing.rst>`_, `top clock tree <prop_top/clock_tree.rst>`_
   * - top-route-3 eco2
     - prop_top, a second ECO round on top-route-3's ECO database: clock
       edits at the port registers, reroute margins
     - 457410b
     - second ECO, GDS; not adopted, no ``signoff`` run
     - -208.9 (flow, SS)
     - not read
     - -9.4 (flow, FF)
     - 0
     - 1 after the ECO's route
     - not counted
     - `top routing <prop_top/routing.rst>`_
   * - top-route-4
     - prop_top with the RTL changed after freeze (result output register
       on a load enable, select copies per mux slice), the designed clock
       trunk, edge bump columns and wider edge straps
     - 2d6319d (RTL), 082a0f7 (tree)
     - clock tree and its repair; global route failed (``GRT-0232``
       routing congestion too high) in the incremental route after its
       repair, 94 minutes in
     - -69.2 (flow, after the tree, placement estimate)
     - not read
     - +4.6 (flow, after the tree's hold repair)
     - 71 after 20 extra iterations (model SRAM pin channel), then the
       incremental route after repair gave up
     - not routed
     - 38,944 cells after the tree (own count without taps and fill),
       2,611 of them hold buffers
     - `top clock tree <prop_top/clock_tree.rst>`_
   * - top-route-4 scan band
     - as top-route-4, with the scan pipeline registers on a tree of
       their own from the feeder tap
     - d7f45fe
     - clock tree and its repair (trial)
     - -69.4 (flow, after the tree)
     - not read
     - +4.6 (flow, after the tree's hold repair)
     - not routed
     - not routed
     - 2,628 hold buffers after the tree
     - `top clock tree <prop_top/clock_tree.rst>`_
   * - top-route-5 trials
     - prop_top with the result lanes' own selects, M6 and M7 at a tenth
       of global-route adjustment, the scan pipeline bands on three trees
       (first without, then with repeaters), unloaded tie cells removed
     - bb7f97c to d9ea95e
     - global route (first tree), clock tree (trials)
     - -38.4 (func, global route of the first tree, scan pipeline
       register behind 169 ps of leaf wire)
     - -180.8 (same)
     - not read
     - 0 after the first pass (71 in top-route-4)
     - not routed
     - 33,809 cells after the tree (38,944 in top-route-4)
     - `top closure run <prop_top/closure.rst>`_
   * - top-route-5
     - prop_top as top-route-5 trials with the far-leaf buffers, the
       trunk and tap nets routed at default width and twice the spacing;
       rebuilt from an empty build directory on a new machine, the tile
       with it (same final database)
     - 924cf0c
     - detailed route without violation (ten iterations, 82 minutes on
       eight threads), fill, GDS; sign-off at stage base without drc,
       lvs and the benches; ECO round 1 (2,771 hold buffers, over the
       cell limit) not finished after 45 minutes, not adopted
     - -30.2 (sign-off, SS, before the ECO)
     - -43.3 (sign-off, 2 endpoints)
     - -66.9 (sign-off, SS; 813 input-port endpoints)
     - 0
     - 0 after detailed route; sign-off routing passes
     - 34,558 cells, 4,819 um2 (own count and sign-off, routed)
     - `top closure run <prop_top/closure.rst>`_
   * - top-route-5 eco
     - prop_top, top-route-5's routed database through the ECO of
       8728078: branches balanced on the routed wires and via stacks
       (round 0), input-port cells resized for hold, then the flow's
       repair (rounds 1 to 3)
     - 8728078
     - ECO written after three repair rounds (about an hour each, eight
       threads); sign-off at stage eco without drc and lvs, which had not
       finished when recorded
     - -230.3 (sign-off, SS; 4 endpoints, ``scan_pipe_in_q`` behind an
       HB1xp67 long-wire buffer)
     - not read
     - -10.8 (sign-off, SS, 6 endpoints; TT and FF pass)
     - 0
     - 2 (M2 spacing to ``u_tile1``) after each repair round's route;
       sign-off routing fails (23,425 M2 min-area markers: the written
       wires had lost their patches to extraction), lvs fails (10 M2
       shapes)
     - 34,981 cells (own count)
     - `top closure run <prop_top/closure.rst>`_
   * - top-route-5 eco3
     - prop_top, top-route-5's routed database through the ECO of
       c2257fa: as top-route-5 eco, with the delay cells only for hold
       repair, each round's database written before its extraction, and
       a delay cell for each hold endpoint that repair left (twelve
       threads)
     - c2257fa
     - ECO written after round 3 (42, 57, 52 and 45 minutes a round), GDS;
       full sign-off run (SIGNOFF FAIL: routing, drc; open: slack,
       electrical, clocks, ir)
     - -244.6 (sign-off, SS; 1 endpoint, ``scan_pipe_in_q[28]`` behind a
       hold buffer sized for a net of no length)
     - -244.6 (sign-off)
     - +4.8 (sign-off; passes at SS, TT and FF)
     - 0
     - routing 1 (M2 spacing at an SRAM pin); drc 4 (M9.L.1 at the
       widened edge-strip straps' ends); lvs passes
     - 4,887 (sign-off); 35,031 cells (own count)
     - `top closure run <prop_top/closure.rst>`_
   * - top-route-5 eco4a
     - prop_top, top-route-5's routed database through the ECO of
       c2aa8f0: placement estimates under the extraction, input-port
       chains sized down for setup, the widened straps' ends redrawn
     - c2aa8f0
     - stopped 45 minutes in, in round 0's first detailed route: the
       grid edits had overwritten the ECO's list of cells, so every
       cell counted as moved and all 40,303 nets were routed again
     - not timed
     - not timed
     - not timed
     - 0
     - not checked
     - not measured
     - `top closure run <prop_top/closure.rst>`_
   * - top-route-5 eco4b
     - prop_top, as eco4a with the ECO's cell list kept and the first
       long-leaf-wire split of the clock edits
     - 0d05ba3
     - round 0 (25 cells, 60 nets, 35 minutes), then round 1 stopped in
       repair_design (EST-0104, inconsistent parasitics state)
     - +33.2 (the flow's extraction after round 0)
     - 0
     - -53.3 (881 endpoints, before the repair rounds)
     - 0
     - not checked
     - not measured
     - `top closure run <prop_top/closure.rst>`_
   * - top-route-5 eco4c
     - prop_top, as eco4b with the parasitics read again ahead of each
       repair and the long leaf wires split by repeaters
     - 3882121
     - ECO written after round 3 (36, 53, 45 and 44 minutes a round), GDS;
       full sign-off run (SIGNOFF FAIL: slack, clocks and drc only on
       their stale pending rows; open: routing, electrical, ir)
     - +23.6 (sign-off, SS)
     - 0
     - +4.8 (sign-off, FF; +11.9 at SS)
     - 0
     - routing 3 (M2 spacing, VIA23s 27 nm outside ``u_mdl_b1.u_ram``
       and ``u_tile1``); drc passes (441 of 2,204 windows); lvs passes;
       6 slew pins on routes round ``u_tile1``
     - 4,909 (sign-off); 34,970 cells (own count)
     - `top closure run <prop_top/closure.rst>`_
   * - top-route-5 eco2
     - prop_top, the fourth ECO's database through the closing ECO:
       V2 keep-outs beside the blocks' upright edges with the marked
       nets rerouted, repeaters half-way along routes round a block
       (twelve threads)
     - e9ebbd6
     - ECO written after round 1 (46 minutes), GDS; full sign-off run
       (routing and electrical failed only on their stale pending rows),
       and again with those rows removed: SIGNOFF OPEN, open only ir
       (``tool:`` rows)
     - +4.4 (sign-off, SS)
     - 0
     - +4.0 (sign-off, FF; +11.9 at SS)
     - 0
     - routing clean (0 router violations); drc passes (441 of 2,204
       windows); lvs passes; no slew or capacitance miss
     - 4,912 (sign-off); 34,983 cells (own count)
     - `top closure run <prop_top/closure.rst>`_
   * - top-route-5 tile-pin ECO
     - prop_top, the closing ECO's database through the tile-pin ECO: a
       design-wide 315 ps limit that gives the tiles' input pins one,
       repaired with no slew margin (twelve threads)
     - fff5d8a
     - ECO written after round 3 (41, 42 and 40 minutes), GDS; full
       sign-off run ended for memory before routing, drc and mutants
       reported (electrical fails on one slew pin)
     - +43.4 (the flow's report, SS)
     - 0
     - +1.8 (the flow's report, FF); +6.5 at SS (flat timing)
     - 0
     - no router violation after each round; 3 pins over 315 ps in the
       stage's last count; sign-off slew fails at ``place26036/A``
       (324.4 ps); flat slew: 2 first-cell pins over 320 ps
     - 5,150.6 um2 of standard cells (own script); 35,947 cells (own
       count)
     - `top closure run <prop_top/closure.rst>`_
   * - release rebuild
     - both levels from a clean checkout with an empty build directory
       (tile, then the top on eight threads to detailed route, its ECOs
       on twelve threads in a second session from the same build
       directory)
     - 121a5fb
     - tile to GDS and full sign-off (SIGNOFF PASS); top through
       detailed route, the first ECO (four rounds) and the closing ECO,
       views, hand-off and full sign-off (SIGNOFF OPEN, only ir's ``tool:`` rows); own
       checks on the final top
     - +10.8 (tile, sign-off); +4.4 (top, sign-off, SS)
     - 0
     - +7.0 (tile, FF); +4.0 (top, sign-off, FF)
     - 0 (top global route)
     - tile clean; top: no router violation, routing and lvs pass,
       drc passes (441 of 2,204 windows)
     - tile 4,368.46 um2 (sign-off); top 4,911.48 um2 (sign-off), 34,983
       placed cells
     - `release rebuild <release.rst>`_
   * - top-route-5 tile-pin ECO, again
     - prop_top, the tile-pin ECO built again in the release rebuild's
       build directory from the closing ECO's database (twelve threads)
     - 79ef6b2
     - ECO written after round 3 (36, 40 and 36 minutes), GDS; its
       rounds repeated the recorded ones line for line
     - +43.4 (the flow's report, SS)
     - 0
     - +1.8 (the flow's report, FF)
     - 0
     - no marker left; 3 pins over 315 ps in the stage's last count
     - as recorded (35,947 cells)
     - `top closure run <prop_top/closure.rst>`_
   * - top-route-5 leaf ECO
     - prop_top, the tile-pin ECO's database through the leaf ECO:
       split of a first-level clock net, pads and moves of the port
       registers' leaves, then repair rounds (twelve threads); three
       starts, the third by hand
     - fc30b1a, 324385d, 6fc030c
     - first start stopped in round 0 (split refused); second ended in
       round 0's detailed route on DRT-1231 (handler named no net);
       third routed round 0 again after DRT-1231 and ended after its
       extraction on a variable shared with the round; no repair round,
       no final database, no sign-off
     - -17.3 (round 0 extraction, 1 endpoint)
     - not read
     - -19.6 (round 0, 74 endpoints)
     - 0
     - 52 router markers after round 0, 46 slew pins; port-register
       clocks 33.6 ps at SS, 34.4 ps at FF (own check)
     - 35,947 cells before it; round 0 added 33 and removed 3
     - `top closure run <prop_top/closure.rst>`_
   * - tile-route-1, shift constraints
     - prop_tile, rebuilt from an empty build directory on a new machine
       with the ``shift`` constraints that hold the scan flops' SE pins
       at 1 (RTL unchanged)
     - 4c691bf (flow), 5166175 (sign-off); rebuilt again with sign-off
       at 4eaf057, 20c66a9, 37f3866 and d050021
     - GDS, views, full ``signoff``: SIGNOFF PASS, 29 checks; the final
       database byte for byte the committed abstracts' source, also in
       each later rebuild
     - +10.8 (func); +4,892 (shift, every register timed)
     - 0
     - +7.0 (FF, both modes)
     - 0
     - clean
     - 4,368.46 (sign-off)
     - `tile routing <prop_tile/routing.rst>`_
   * - top-route-6
     - prop_top with the register block mended after freeze
       (``CFG_PENDING`` with a waiting START, ``ahb_hresetn`` asserted
       through one register; reason: the top bench's registers run and
       the reset-race bench's launch splits fail on the earlier RTL), the
       ``shift`` constraints of 4c691bf, flow files as top-route-5
     - 4c691bf (RTL, constraints), 55df042 (stage stamps, second
       start), 8527899 (committed tile abstract, third start), 37f3866
       (fourth and fifth starts), d050021 (ECO routes bounded at 40
       passes, markers rerouted, sixth start), bd40487 (ECO rounds
       recorded and resumed, seventh start from 32acf98)
     - first four starts lost with their machines in detailed route
       (21,067 violations after the first pass in each of the first
       three; the fourth's first route ended for want of memory); fifth
       start from an empty build directory: detailed route without
       violation, first ECO's round 1 unfinished after hours on 4
       markers; sixth start from an empty build directory: the same
       figures to the final stage, sign-off's timing checks alone on
       the routed database (``shift`` setup met, +676.3 ps at SS), first
       ECO's rounds 0 and 1 routed and extracted, its round 2 in
       progress; seventh start from an empty build directory on a
       slower machine: the same figures to the final stage (detailed
       route 2 h 28 min), first ECO not started
     - +1.8 (flow's final report, routed); -14.7 (sign-off's timing
       alone, routed, SS); -64.0 (first ECO, round 1 extracted, 1
       endpoint under its 20 ps margin)
     - not read
     - -33.1 (flow's final report, routed); -30.9 (sign-off's timing
       alone, routed, FF); -0.4 (first ECO, round 1, 1 endpoint under
       its margin)
     - 0
     - 0 after detailed route and after the first ECO's round 0; 3
       after its round 1, whose route stopped at the bound
     - 23,436 cells after synthesis, 2,501 from the tree's repair
     - `top run 6 <prop_top/route6.rst>`_
