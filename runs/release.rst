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
that ECO's round 0 detailed route, because the ECOs (about three and a
half hours for the first and one and a quarter for the closing one)
could not end before the session did, and the memory was needed for the
drop retry and the probes below. The ECOs, the top's views and sign-off,
and the own checks on the final top are still to run. Nothing is
tagged.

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
