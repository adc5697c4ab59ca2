Release rebuild
===============

Release 1.0 is to come from one clean rebuild: a clean checkout, an
empty build directory, both levels to GDS with their ECOs, ``signoff``
on each level and our own checks. The build directory of the earlier
attempts was lost with the machine, so the rebuild was started again.

The run
-------

Commit 121a5fb, cloned into a fresh folder with an empty build
directory, started at 09:51:55 UTC on 26 December. The two halves of
``make -k signoff`` ran as follows, so that the tile's sign-off ran
beside the top's first stages:

.. code-block:: sh

    make tile-views
    make -k signoff-tile tile-slices tile-scan tile-scan-fails tile-slices-moved-fails test-xcheck &
    make top-route TOP_ROUTE_CORES=8
    wait
    make -k signoff-top top-image top-scan-shift top-scan-shift-fails checks checks-fails TOP_ROUTE_CORES=12

The last command reached the first ECO. It was stopped at 12:40 UTC in
that ECO's round 0 detailed route, because the ECOs could not end
before the session did, and the memory was needed for the drop retry
and the probes below.

The build directory survived into the next session. The last command
was started again there at 14:31:47 UTC on 26 December, in the same
clone at 121a5fb, and the stages already built were not rebuilt (their
stamps hash the content of their inputs). It ran the first ECO and the
closing ECO. Once the closing ECO's database was written, that make was
stopped and the rest of its targets ran as two makes side by side, so
that they could end within the session; sign-off ran with ``-j 10``
where ``make signoff-top`` passes ``-j 4``:

.. code-block:: sh

    make handoff && signoff run signoff/prop_top.toml -j 10 --out build/signoff/prop_top_full &
    make -k top-image top-scan-shift top-scan-shift-fails checks checks-fails &
    wait

The tile
--------

``make tile-views`` took 58 minutes (10:49:44). The tile's half ended at
11:01:37 with every target passing::

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  slack        30 of 30 items passed, 95 s
    PASS  drc          3 of 3 items passed, 521 s
    SIGNOFF PASS prop_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults

Every tile figure in runs/signoff.csv came out the same, to the
csv's rounding: setup +10.848 ps, hold +7.009 ps, 18.4684 mW,
4,368.46 um2 of cells, 26,584 cells after synthesis, 18,880 timed
endpoints. The final database's sha256 begins 0419977d6a0508a5, the
source that the committed abstracts name, and sign-off's ``rebuilt``
item found the committed SS and FF views equal to the rebuilt ones. The
slice report gives 4,687 of 4,687 registers within 1 um (worst
0.000 um), and 86.6% with stage s04 moved 2 um (FAIL, as it must). The
tile's scan shift, its failure case and the four-state reset checks
passed.

The top to its routed database
------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - rebuild
     - recorded (top-route-5)
   * - floorplan
     - core 372.9 x 570.8 um; channels 8.29 to 8.48 um, pins on their
       edges (``check-top-floorplan``)
     - same outline
   * - clock tree
     - 359 padding buffers ahead of 58 branches, registers' mean
       517.3 ps at SS, tile clock pins 319.9 to 320.8 ps, 2,177 cells
       from the repair after the tree
     - registers' mean 517.3 ps, 2,177 cells
   * - global route
     - no overflow (13.48% of capacity used), 4 minutes for the first
       pass
     - no overflow, the same totals
   * - detailed route
     - 18,910 violations after iteration 0, none at the end; 62
       minutes on eight threads, 31.1 GB at the peak (31,091,160 KB)
     - 18,910 after iteration 0, none at the end; 82 and 66 minutes
   * - final, the flow's report
     - setup -30.2 ps and hold -19.9 ps at SS, hold -4.9 ps at FF
     - setup -30.2 ps at SS before the ECOs
   * - first ECO, before its rounds
     - setup 2, hold 931, slew 199 endpoints; round 0 adds 22 pads,
       removes 18, 3 repeaters, 1 far buffer moved up, 25 cells and
       57 nets rerouted
     - the same

No figure moved up to the first ECO's round 0. The first ECO was then
started once more (``make top-eco TOP_ROUTE_CORES=12``) to obtain its
round 0 database for a probe, and it was stopped after that round. The
round repeated the recorded one (run top-route-5 eco4c) exactly, in
2,156 s against 2,160 s::

    [INFO FLW-0910] eco: round 0, extracted, setup 0, hold 873, slew 196, capacitance 0; worst setup 39.3 ps, hold -53.3 ps

On this routed database, before the ECOs, the drop's ``tool:`` rows were
tried again with ``signoff run signoff/prop_top.toml -D stage=base
--only ir``::

    fail drop/VDD: 1.8936 % (at most 1.6), 13.3 mV at u_tile7 (280.962, 527.793)
    fail drop/VSS: 2.116 % (at most 1.6), 14.8 mV at u_tile0 (280.962, 41.649)

These are the figures of every earlier run, at the node where the
analysis draws a tile's whole current. Over the top's own cells the same
run reads 7.63 mV (1.09%, ``clk_pad_279``) on VDD and 13.68 mV (1.95%,
the row at y 338.04 um under ``u_prv1.u_ram``) on VSS, the recorded
figures from before the ECO's via stacks. The leaf ECO's clock edits
were also tried on this database (closure record, Leaf ECO: the port
registers' leaves).

The top's ECOs
--------------

The first ECO (``make top-eco``, twelve threads) ended at 18:18:13 UTC.
Every round repeated the recorded rounds of run top-route-5 eco4c
(top closure record, Fourth ECO (commits c2aa8f0 to 3882121)) line
for line::

    eco: round 0, extracted, setup 0, hold 873, slew 196, capacitance 0; worst setup 39.3 ps, hold -53.3 ps
    eco: round 1, extracted, setup 0, hold 4, slew 8, capacitance 0; worst setup 4.3 ps, hold -5.7 ps
    eco: round 2, extracted, setup 0, hold 2, slew 6, capacitance 0; worst setup 24.3 ps, hold -1.4 ps
    eco: round 3, extracted, setup 0, hold 0, slew 6, capacitance 0; worst setup 23.6 ps, hold 3.4 ps
    eco: written after round 3, extracted, setup 0, hold 0, slew 6, capacitance 0; worst setup 23.6 ps, hold 3.4 ps

Its rounds took 2,499, 3,824, 3,389 and 3,027 s against the recorded
2,160, 3,176, 2,682 and 2,669 s: probes of the leaf ECO's clock edits
(top closure record, Leaf ECO: the port registers' leaves) and a CI check of the repository ran beside
them on the three cores that the route left. The flow's report after it
reads setup +23.6 ps and hold +11.9 ps at SS, setup +168.9 ps and hold
+3.4 ps at FF. The closing ECO (``make top-eco2``) then found the same
nine route markers of the first ECO's check and gave the same two nets'
wires (``net26688``, ``net29846``) to the router again, and placed its
repeaters on the same routes round a block (``detour_r1_1`` on
``_04940_``, 159.0 um of route for 97.0 um straight, and the rest).
The closing ECO's round repeated the recorded one (2,822 s against
about 46 minutes)::

    eco: round 1, extracted, setup 0, hold 0, slew 0, capacitance 0; worst setup 4.4 ps, hold 4.0 ps

It was written at 19:17:22 UTC, with the flow's report at setup
+4.4 ps and hold +11.9 ps at SS, setup +157.9 ps and hold +4.0 ps at FF.
Its database's sha256 begins d78005dcb60619ad. The routed picture made
from it (``make top-image``) is byte for byte the committed
runs/prop_top/routed.png.

The top's sign-off
------------------

``make handoff`` wrote the top's views at SS, TT and FF and collected
both levels' hand-off views in build/handoff in under two minutes
(19:19:05). ``signoff run signoff/prop_top.toml -j 10 --out
build/signoff/prop_top_full`` on the closing ECO's database then gave::

    PASS  slack        36 of 36 items passed, 218 s
    PASS  clocks       16 of 16 items passed, 508 s
    PASS  lvs          7 of 7 items passed, 571 s
    PASS  mutants      2 of 2 items passed, 655 s
    OPEN  ir           0 of 2 items passed, 714 s
            fail drop/VDD: 1.8936 % (at most 1.6), 13.3 mV at u_tile7 (280.962, 527.793)
            fail drop/VSS: 2.116 % (at most 1.6), 14.8 mV at u_tile0 (280.962, 41.649)
    PASS  routing      5 of 5 items passed, 1441 s
    PASS  drc          3 of 3 items passed, 2065 s
    SIGNOFF OPEN prop_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

It ran 34 minutes (19:53:34). The other 24 checks (size, structure,
crossings, placement, design, equiv, bench, parasitics, electrical,
grid, corners, coverage, rtl, power, gatesim, macros, constrained,
exceptions, sdc, levels, goals, record) passed. This is the verdict
recorded for the closing ECO of top-route-5: the drop's two ``tool:``
rows, tried again here with the same figures at the tiles' single
current nodes, are the only open items, and our own drop check stands
in for them (below). Every top figure in runs/signoff.csv came out the
same, to the csv's rounding: setup +4.418 ps at SS, hold +4.021 ps at
FF, 319.601 mW, 4,911.48 um2 of cells, 23,462 cells after synthesis,
36,598 timed endpoints, 1,532,871 um of wire; so did the figures that
the csv does not hold, among them 34,983 placed cells, clock slew
41.8 ps, port skew 44.7 ps and no drc or router violation.

Duration
--------

Without the two stopped starts of the first ECO, the rebuild took
7 h 55 min of wall time on 15 cores: 2 h 34 min from the empty build
directory to the top's routed database (the tile's views, sign-off and
checks beside it), 3 h 46 min for the first ECO (with the stage's
parasitics sign-off run ahead of it, and probes and a CI check beside
it), 59 min for the closing ECO, and 36 min for the views, the hand-off
and the top's sign-off, with the own checks beside them.

Release 1.0
-----------

The release is tagged ``v1.0`` on the commit that carries this record.
Its design and flow files are those of 121a5fb. The commits between
them change records and documents, add the top floorplan check
(``check-top-floorplan``) and define the leaf ECO stage
(``make top-eco4``), with its script ``port_leaves.tcl``; no stage that
the release built reads any of those files. The hand-off views are
those in build/handoff of this rebuild. Nothing in this run needed a
change to the design or the flow, and no figure moved.

To show that the later commits change no stage's input, the rebuild's
clone was then moved to 1276d4d (this record without this paragraph)
and ``make tile-eco top-eco2`` was run in it: every stamp was checked
again, no flow step ran, and the closing ECO's database kept its sha256
(d78005dcb60619ad).

Our own checks on the final top
-------------------------------

``make -k top-image top-scan-shift top-scan-shift-fails checks
checks-fails`` ran beside sign-off. Every figure equals the one recorded
for the closing ECO of top-route-5 (top closure record, Full sign-off of
the closing ECO; README targets):

.. list-table::
   :header-rows: 1

   * - check
     - release rebuild
     - verdict
   * - SLVT share (tile, top)
     - 4.0%, 11.5%
     - pass
   * - utilization (tile, top), floorplan and final
     - 57.8% and 61.9%; 50.1% and 50.6%
     - pass
   * - port-register clocks, tile
     - 22.8 ps at SS, 15.5 ps at FF
     - pass
   * - port-register clocks, top
     - clk 44.2 ps at SS (53 of 1,122 over 30 ps), 40.7 ps at FF (19);
       hclk 15.6 and 9.2 ps
     - fail, as recorded (signoff/pending, clock_latency_ports)
   * - flat timing, ``func`` and ``shift``
     - setup +4.4 ps and hold +11.9 ps at SS, hold +1.4 ps at FF, hold
       inside a tile +7.0 ps at FF
     - pass
   * - flat slew at the tiles' first cells (SS)
     - 762 pins over 320 ps, worst 738.2 ps
     - fail, as recorded (signoff/pending, tile_input_slew)
   * - the top's drop with the tiles spread
     - VDD 1.090% over the top's cells, 0.675% at the tiles; VSS 1.242%
       and 0.621%
     - pass
   * - top scan shift simulation
     - 37 of 37 chains
     - pass
   * - each check's failure case (``checks-fails``,
       ``top-scan-shift-fails``)
     - every one failed as it must (the swapped scan netlist: 35 passed,
       2 failed)
     - pass

The top floorplan check (``make check-top-floorplan``), which came
after 121a5fb, ran from the later checkout on this closing ECO
database, its first run on an ECO database: pins on their sides
(905 ``s_*`` west, 131 ``m_res_*`` east, 84 ``ahb_*`` north) and
channels of 8.29 to 8.48 um (pass); with u_tile4 moved 3 um it failed
on an 11.29 um channel, as it must.
