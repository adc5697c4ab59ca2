Top closure run (top-route-5)
=============================

Run top-route-5 takes the RTL and clock scripts of top-route-4 through
routing, with four changes, each from a report of top-route-4 or of the
first passes of this run.

Changes and their causes
------------------------

Global route over the model column
    top-route-4's first global route ended with 71 overflows of one
    track, 65 of them on M6, all over the model SRAMs' pin edge (x 12 to
    19 um, y 300 to 400 um). The congestion report names the SRAMs' read
    data, the mux outputs ``tile_mdl[*]`` and the write data there::

        violation type: Horizontal congestion
            srcs: net:net5668 net:net5670 net:tile_mdl\[334\] net:tile_mdl\[340\] ...
            comment: capacity:6 usage:7 overflow:1

    The model mux cells sit in the stream strip west of the column, so
    their outputs cross the SRAMs, where only M6 runs horizontally. M6 and
    M7 carried 16.7% and 7.2% of their capacity over the whole top, and
    the platform takes a quarter of every layer off. ``grt_layers.tcl``
    keeps a tenth of M6 and M7 back instead. The first global route of
    this run ended with no overflow.

Result lanes
    After placement of top-route-4, ``m_res_tready`` into ``res_out_q``
    missed by 71.1 ps at SS: one select net ran along the 540 um east
    edge through five placement buffers. Each 16-bit result lane now has
    a copy of the output valid and its own select (specification, Advance
    and result back-pressure). After the tree the worst path from the port
    meets setup by 11.3 ps at SS, and it is the design's worst setup path
    at that stage (placement parasitics, setup repair margin 10 ps).

Scan pipeline trees
    On one tree for all scan pipeline registers, the bands near the south
    pins were 43 ps late at SS and 62 ps at FF and those beside the tiles
    29 ps early. Three trees, one for each group of bands, brought SS
    within 26 ps but left FF up to 78 ps late, because a root 280 um from
    the feeder node put about 140 ps of wire into the branch. Repeaters
    every 50 um on the way put that delay into cells, which scale with
    the rest of the tree.

Tie cells
    The floorplan's tie repair gives every scan flop's SI pin a tie cell
    of its own until the chains are stitched, and stitching left the
    cells behind, driving nothing. 4,966 of them stood in the top after
    the tree, a seventh of its cells. The stitch now removes every tie
    cell without a load::

        [INFO FLW-0908] scan: 4953 tie cells without a load removed

Far leaves
    The first global route of this run showed the worst setup path
    launched by a scan pipeline register whose clock pin took 169 ps of
    wire from its leaf buffer (global route's parasitics)::

        169.2  690.0 ^ scan_pipe_in_q[23]$_DFF_P_/CLK (DFFHQNx3_ASAP7_75t_SL)

    The tree builder stops splitting a sparse tree at 15 sinks a region,
    and 115 leaf nets had a register beyond 30 um of their buffer, up to
    117 um. A cluster diameter for the tree builder did not change that
    (112 such nets). After the tree, ``cts_repair.tcl`` now gives every
    group of registers farther than 25 um from their leaf buffer a buffer
    of its own (213 buffers), before the branches are padded.

After the tree
--------------

Measured on the database after the tree, with placement parasitics
(own probes of every port register against the register mean, as
sign-off's port-skew check counts them; cell count by master without
taps, fill and decap).

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-4
     - top-route-5
   * - port registers beyond 50 ps of the mean (SS, FF)
     - 12, 18
     - 0, 0
   * - worst port register (SS, FF)
     - -134.0 ps, +67.0 ps
     - +29.0 ps, +43.3 ps
   * - register mean at SS
     - 514.0 ps
     - 516.9 ps
   * - worst setup at SS (flow)
     - -69.2 ps (``m_res_tready``)
     - +10.8 ps
   * - hold buffers from the tree's repair
     - 2,611
     - 2,309
   * - cells
     - 38,944
     - 33,809

The hold buffers stay far above the 1,000 that the closure aimed at. Most
of the hold endpoints are the input-port registers and the short paths
between branches, with 5% OCV on the clock paths below the taps, as in
top-route-4 (top clock tree record).

Global route
------------

With M6 and M7 at a tenth, the first pass of global routing ended with no
overflow (M6 at 14.0% of its capacity, M7 at 9.1%), and the stage took
24 minutes against 94 minutes to its failure in top-route-4::

    Total         19897540       2682471           13.48%             0 /  0 /  0

The stage's repair inserted 500 hold buffers. Timed again in functional
mode with global route's parasitics (own probe), the worst setup path is
-2.8 ps at SS, a scan pipeline register into the next one
(``scan_pipe_in_tile_q[21]``), and it is the only failing endpoint. The
flow's own repair log reads -64.2 ps on 81 endpoints, because the flow
leaves ``scan_en`` free and so also times the shift paths through SI at
the functional period.

.. list-table::
   :header-rows: 1

   * - global route
     - worst setup, func SS (own probe)
     - failing endpoints
     - hold buffers in the stage
   * - first tree (far leaves unbuffered)
     - -38.4 ps
     - 16
     - 285
   * - adopted tree (far leaves buffered)
     - -2.8 ps
     - 1
     - 500

Detailed route
--------------

The first detailed route, on eight threads, reached 48 violations after
15 iterations and then stayed between 48 and 59. Every one of them lay
on a trunk, tap or scan repeater net, as M4 and M5 rectangle-only
violations at the double-width rule of those nets (report after
iteration 15)::

    15 Rect Only  srcs: net:clk_tap_west
     9 Rect Only  srcs: net:clk_trunk_mux

The router was stopped 100 minutes in. The route stage now gives those
nets the default width with twice the spacing before routing
(``route_ndr.tcl``), as the stock tree's root nets had in top-route-3,
and routes again from the same global route.
