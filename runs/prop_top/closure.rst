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

The second detailed route ran on a new machine, after the whole design
had been rebuilt from an empty build directory: the tile's final
database came out with the same sha256 as the one its committed
abstracts name, and the top repeated the figures above (register mean
517.3 ps at SS, 2,177 cells from the repair after the tree, 500 hold
buffers in global route, no overflow). With the rule of ``route_ndr.tcl``
on 24 nets::

    [INFO FLW-0941] route_ndr: 24 trunk and tap nets at the default width with twice the spacing

it reached no violation after ten iterations, in 82 minutes on eight
threads with 31.4 GB at its peak:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - violations
     - 18,910
     - 4,948
     - 4,157
     - 273
     - 45
     - 44
     - 44
     - 1
     - 1
     - 0
   * - minutes
     - 30
     - 33
     - 7
     - 4
     - 1
     - 1
     - 1
     - 3
     - 0
     - 1


Routed top before the ECO
-------------------------

The fill and final stages followed (11 minutes). Sign-off then ran on
the routed database before the ECO (``-D stage=base``), with every
layout check except ``drc`` and ``lvs`` and without the bench checks, in
23 minutes on four cores. It passes ``size``, ``equiv``, ``structure``,
``crossings``, ``placement``, ``macros``, ``grid``, ``routing``,
``power``, ``corners``, ``parasitics``, ``sdc``, ``constrained``,
``exceptions`` and ``levels``; ``goals`` reports an error because the
bench that measures ``bench_plane_cycles`` was not part of the run. The
rest is open::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 196 pins over; worst _19632_/A1 0.4464 ns (at most 0.32)
    OPEN  slack        29 of 36 items passed
            fail setup/func/SS: -0.030203 ns (at least 0), scan_pipe_in_q[26]$_DFF_P_/QN to scan_pipe_in_tile_q[26]$_DFF_P_/D; 2 of 18105 endpoints miss
            fail hold/func/SS: -0.066918 ns (at least 0), s_wf_tdata[219] to u_wf_fill.in_data_q[219]$_DFF_P_/D; 813 of 18099 endpoints miss
            fail hold/func/FF: -0.033253 ns (at least 0), s_mdl_tdata[176] to u_mdl_fill.in_data_q[176]$_DFF_P_/D; 805 of 18099 endpoints miss
    OPEN  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.069321 ns (at most 0.05), u_result.res_out_q[19]$_DFFE_PP_/CLK at 0.3999, mean 0.4692; 55 of 1120 port registers over
            fail slew/func/TT: 73.395 ps (at most 60), scan_pipe_out_tile_q[4]$_DFF_P_/CLK; 9 of 5093 pins over
            fail port_skew/func/FF/clk: 0.055012 ns (at most 0.05), scan_pipe_in_q[26]$_DFF_P_/CLK at 0.3486, mean 0.2935; 9 of 1120 port registers over
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 1.8936 % (at most 1.6), 13.3 mV at u_tile7 (280.962, 527.793)
            fail drop/VSS: 2.116 % (at most 1.6), 14.8 mV at u_tile0 (280.962, 41.649)

.. list-table:: Sign-off before the ECO, against the last full sign-off
   :header-rows: 1

   * - figure
     - top-route-3 after its ECO
     - top-route-5 routed, before its ECO
   * - setup, func SS
     - -26.3 ps, 2 endpoints
     - -30.2 ps, 2 endpoints
   * - hold, worst of SS, TT and FF
     - passes
     - -66.9 ps at SS, 813 endpoints
   * - slew over 0.32 ns at SS
     - 71 pins
     - 196 pins
   * - port skew at SS, TT, FF (limit 50 ps)
     - 181.8, 164.3, 154.7 ps
     - 69.3, 55.5, 55.0 ps
   * - clock pins over 60 ps at TT
     - 19 (248 ps)
     - 9 (73.4 ps)
   * - drop over the whole top, VDD and VSS
     - 1.92%, 2.23%
     - 1.89%, 2.12%
   * - standard cells (own count without taps, fill, decap)
     - 40,917
     - 34,558
   * - ``m_res_tready`` into ``res_out_q``, setup at SS
     - not read
     - +12.4 ps

Setup and slew were to be the ECO's work; the ECO of top-route-3 had
taken slew from several hundred pins to 71. Hold, port skew and the
drop are the findings of this run.

Hold at the input ports
    All 813 hold misses at SS run from a stream input port into its
    input register: 426 into ``u_mdl_fill.in_data_q``, 251 into
    ``u_wf_fill.in_data_q``, 125 into ``u_prv_fill.in_data_q``, 8 from
    ``scan_in`` and the three ``tvalid`` registers. Their budget counts
    from the reference register at the mean (469.2 ps at SS), and 5% OCV
    falls on both whole clock paths, with no common path credited. The
    specification gives those branches a lead of 20 ps for this (design
    review D5). Routed, they have none: the 1,083 input registers have a
    mean of 472.6 ps against 468.6 ps over all registers, and the worst,
    ``u_wf_fill.in_data_q[219]``, is clocked 43 ps after the reference
    (own script ``port_clocks.tcl``, sign-off parasitics). The ECO's
    first repair on these parasitics inserted 2,771 hold buffers, which
    would take the top from 34,558 cells past its limit of 36,000, so
    the first ECO run was stopped before its reroute (it shared the
    machine's memory with sign-off; a second run is described below).

Port skew
    After the tree, on placement parasitics, every port register lay
    within 29.0 ps of a mean of 517.3 ps at SS. Routed, the mean is
    469.2 ps, and the result registers are clocked early
    (``res_out_q[19]`` at 399.9 ps, the 169 output registers at a mean of
    433.2 ps), while ``scan_pipe_in_q[26]`` is 55 ps late at TT and FF.
    The routed tree is faster than its estimate, and not by the same
    share in each branch, so the padding that ``cts_repair.tcl`` sized on
    estimated clock wires no longer balances the branches.

Drop
    Both sign-off figures are again at a tile's single current node (the
    ``tool:`` row of signoff/pending). Over the top's own cells sign-off's
    analysis reads 7.6 mV on VDD (1.09%, ``clk_pad_279`` at x 48 um,
    y 168 um) and 13.7 mV on VSS (1.95%), the latter on one row only:
    row 1,247 at y 338.04 um, from x 66.5 to 69.9 um, against the plane
    SRAM's edge, while no other 50 um square of the top reads more than
    8.7 mV (1.24%). The row (``ROW_1247_2``, x 47.4 to 70.0 um) lies
    just below the previous-wavefield SRAM ``u_prv1.u_ram`` (lower edge at
    y 339.1 um, x 53.0 to 69.7 um) and ends beside the plane SRAM
    ``u_plane3.u_ram`` (x 71.1 um). Its VSS rail, at y 338.04 um, has a
    via stack up to the M5 straps only at x 49.9 um, while the three
    VSS rails below it also reach the straps at x 55.3, 60.7 and
    66.1 um: the grid leaves out the stacks next to the SRAM's lower
    edge, and the cells up to x 70 um feed through 20 um of M1 and M2
    rail. Either those stacks or no cells on that row segment would
    remove the miss. The edge bump columns did what they were for (the
    west edge's VSS miss of top-route-3 is gone).

Own checks on the routed database before the ECO (``make -k checks``
with the base database): SLVT 11.6% (pass), utilization 50.1% at the
floorplan and 50.5% routed (pass), port-register clocks within 68.7 ps
at SS and 55.3 ps at FF against 30 ps (fail), flat timing fails in
``func`` at SS (setup -30.2 ps, hold -95.1 ps) and FF (hold -46.0 ps)
and in ``shift`` at SS (hold -2.1 ps) and FF (hold -14.3 ps), all of
them on the same input-port and pipeline paths; hold inside a tile on
the top's tree is +7.0 ps at FF, as in the tile alone. The drop check
with the tiles spread (``ir_top.tcl``, on sign-off's power report of
this run) gives 1.09% on VDD and 1.95% on VSS over the top's cells and
SRAMs (VSS fails, on the same row segment) and 0.68% and 0.62% at the
tiles; with the tile's own 0.39%, the hierarchy reaches 1.07% and 1.01%
against 2%.

Where the tree parted
---------------------

The same registers were timed at SS with the functional constraints
twice (own probe): on the database after the tree with the estimate
that ``cts_repair.tcl`` balances on (placement parasitics, clock wires
at M5's resistance), and on the routed database with sign-off's
parasitics. Mean arrival (midway between early and late) by register
group, ps:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - estimate after the tree
     - routed
     - change
   * - all of the top's registers on ``clk`` and ``hclk``
     - 5,093
     - 510.1
     - 462.4
     - -47.7
   * - ``u_result.res_out_q`` (output port)
     - 130
     - 515.6
     - 423.6
     - -92.0
   * - ``u_result.g_entry`` (result buffer)
     - 520
     - 523.7
     - 442.3
     - -81.4
   * - ``u_mux.mux_zst_q``
     - 1,024
     - 519.8
     - 452.7
     - -67.1
   * - ``u_sweep.thr_q``
     - 32
     - 522.5
     - 453.2
     - -69.3
   * - ``scan_pipe_in_q``
     - 32
     - 528.1
     - 478.0
     - -50.1
   * - ``u_mdl_fill.in_data_q`` (input port)
     - 512
     - 504.9
     - 477.6
     - -27.3
   * - ``u_wf_fill.in_data_q`` (input port)
     - 256
     - 504.5
     - 485.2
     - -19.3
   * - ``u_prv_fill.in_data_q`` (input port)
     - 128
     - 498.7
     - 480.7
     - -18.0
   * - ``u_seq.sram_zst_select_q``
     - 320
     - 516.1
     - 506.5
     - -9.6
   * - ``u_plane_ctl.g_macro``
     - 80
     - 511.2
     - 503.1
     - -8.1

The estimate held the groups within about 20 ps of each other, with the
input-port registers about 6 ps ahead; routed, the groups moved by 0 to
92 ps. They part by branch, not by distance from the clock pin: the
sequencer's selects and the plane controls lost under 10 ps, the mux,
sweep and result branches 67 to 92 ps. One wire resistance for every
clock net cannot be right for both: the trunk and tap nets run on M6 and
M7, the leaf nets mostly on M2 and M3.

Grouped instead by branch, the clock net below each chain of padding
buffers that ``cts_repair.tcl`` inserted (own probe on the routed
database with sign-off's parasitics at SS, against the mean of 462.4 ps
over the top's registers), the branches lie from -41.2 ps (one pad, 64
registers) to +51.8 ps (17 pads, 65 registers) of the mean, in the order
of their pads:

.. list-table::
   :header-rows: 1

   * - padding buffers in the branch
     - branches
     - registers
     - mean offset from the mean (ps)
   * - 1 or 2
     - 11
     - 704
     - -19.1
   * - 3 to 8
     - 8
     - 1,593
     - -10.0
   * - 10 to 18
     - 10
     - 2,552
     - +27.0

A pad is a cell, whose delay the estimate gets right; the rest of a
branch is wire, which the estimate overstated. Branches that were
balanced with many pads, because the estimate gave them little wire, end
late, and branches balanced on long wires end early. The free branch
of the east strip (``clk_tap_east``, 147 registers, the result output
registers among them) has no pad at all and sits at -38.3 ps.

A global route of the same database after the tree (own probe, with the
flow's layer adjustments, parasitics from global routing) predicts the
routed groups no better: it is off by -77 ps (``u_result.g_entry``) to
+73 ps (``u_plane_ctl.g_macro``), with the input-port groups 15 to 51 ps
early. Neither estimate before detailed routing places the branches
within the 50 ps window, so the branches are to be balanced where their
wires are known: on the routed database, in the ECO's clock edits
(``ECO_CLOCK_TCL``), by adding or removing padding buffers per branch
against sign-off's parasitics, and timed again inside the same round.

ECO round on the routed top
---------------------------

The ECO stage (``make top-eco``, eight threads) ran once more on its own,
to time a round at the top, knowing that its hold repair would pass the
cell limit. It repeats its first repair exactly::

    [INFO FLW-0910] eco: before, setup 2, hold 931, slew 199, capacitance 0; worst setup -30.2 ps, hold -66.2 ps
    [INFO RSZ-0032] Inserted 2771 hold buffers.
    [INFO FLW-0912] eco: round 1, 3068 cells added, resized or moved, 5975 nets to route again

Its detailed route of the changed nets took 33 minutes for the first
iteration, which the router runs over the whole top (12,869 violations
after it), and was in its second iteration 36 minutes in when the
session ended, so a round at the top takes more than 45 minutes and its
end was not reached. The stage's repair of several thousand hold
endpoints is what makes the reroute touch the whole top; with the
branches balanced on the routed database the repair, and so the
reroute, should shrink.

ECO with the branches balanced on the routed wires (top-route-5 eco)
--------------------------------------------------------------------

The ECO of commit 8728078 works on the same routed database in a round of
its own first (round 0), then in repair rounds:

- ``clock_balance.tcl`` measures every register branch on its routed
  wires with sign-off's parasitics at SS and moves it to its target of
  the specification (the register mean, 20 ps ahead of it for an
  input-port branch) by taking padding buffers out or adding them. Four
  far-leaf buffers of the scan bands and the model strip whose port
  registers would still lie more than 30 ps late take their input one
  level up the tree.
- ``grid_stacks.tcl`` adds the three rail-to-strap via stacks that the
  grid left out on the VSS rail at y 338.04 um, and routes the eight
  signal nets that were in their way again.
- In each repair round, ``port_hold.tcl`` resizes the cells already on
  each input port's path (the input buffer and earlier hold buffers, up
  the order BUFx2, HB1xp67 to HB4xp67) until its registers meet the hold
  margin, while setup keeps 20 ps and the slew stays under the ECO's
  target, and the flow's repair follows.

Before it was started, the same edits were tried in memory on the routed
database (own probe, sign-off parasitics, edited clock nets without
parasitics). The branch edits alone left 857 hold endpoints, because
moving the input branches earlier moves the hold miss to the next stage
(``wf_write_data_q``: 118 endpoints with a 40 ps lead), while the resizing
took the flow's endpoints under 5 ps from 1,110 to 236 with no new
cell. A first attempt that also moved the register mean later, to bring
the tiles' registers within 26 ps of it, found 1,184 hold endpoints and
inserted 1,724 hold buffers in its first repair, and was stopped.

The stage's own lines (eight threads)::

    [INFO FLW-0910] eco: before, setup 2, hold 931, slew 199, capacitance 0; worst setup -30.2 ps, hold -66.2 ps
    [INFO FLW-0940] clock_balance: 58 branches, 22 padding buffers to add, 16 to remove, 4 far buffers to take their input one level up
    [INFO FLW-0960] grid_stacks: 3 rail and strap crossings without a stack, 3 stacks added
    [INFO FLW-0910] eco: round 0, extracted, setup 0, hold 880, slew 199, capacitance 0; worst setup 23.1 ps, hold -53.3 ps
    [INFO FLW-0950] port_hold: 924 input ports ahead of registers under 5.0 ps of hold; cells resized to 89 HB1xp67_ASAP7_75t_L, 304 HB3xp67_ASAP7_75t_L, 856 HB4xp67_ASAP7_75t_L, 193 HB2xp67_ASAP7_75t_L; 32 ports still under the margin
    [INFO RSZ-0032] Inserted 139 hold buffers.
    [INFO FLW-0912] eco: round 1, 1941 cells added, resized or moved, 3295 nets to route again
    [INFO FLW-0910] eco: round 1, extracted, setup 35, hold 15, slew 39, capacitance 6; worst setup -506.6 ps, hold -40.7 ps
    [INFO FLW-0910] eco: round 2, extracted, setup 6, hold 10, slew 19, capacitance 1; worst setup -195.4 ps, hold -12.5 ps
    [INFO FLW-0910] eco: round 3, extracted, setup 4, hold 10, slew 10, capacitance 1; worst setup -226.6 ps, hold -12.8 ps
    [INFO FLW-0910] eco: written after round 3, extracted, setup 4, hold 10, slew 10, capacitance 1; worst setup -226.6 ps, hold -12.8 ps

.. list-table:: Rounds of the ECO
   :header-rows: 1

   * - round
     - work
     - detailed route
     - time
   * - 0
     - branch edits, via stacks, 54 nets to route again
     - 0 violations after its iterations
     - 49 min
   * - 1
     - 1,442 cells resized on port paths, 171 buffers and 125 resizes
       for slew, 139 hold buffers; 3,295 nets to route again
     - 15,660 violations after the first iteration, 2 left after 64
       (M2 spacing of net ``_04938_`` to ``u_tile1``)
     - 64 min
   * - 2
     - 53 cells resized on port paths, setup and slew repair; 236 nets
     - 2,017 after the first iteration, 2 left
     - 68 min
   * - 3
     - one cell resized on a port path, setup, slew and hold repair;
       66 nets
     - 1,169 after the first iteration, 2 left
     - 64 min

Each detailed route of the top takes 25 to 33 minutes for its first
iteration over the whole die, however few nets changed (54 in round 0),
and round 1's many resized cells, moved by legalization where they grew
by one or two sites, left 15,660 violations to clear. Round 1's reroute
also made a setup miss of -506.6 ps on 35 endpoints, which the repair of
round 2 reduced to -195.4 ps and round 3 left at -226.6 ps.

The written database has 34,981 standard cells (own count without taps,
fill and decap; 2,885 of them named as hold buffers), under the limit of
36,000. The worst setup path, timed on the stage's own extraction (own
probe), runs from ``scan_in[23]`` into ``scan_pipe_in_q[23]`` through a
chain of repair buffers whose last one is a delay cell::

    1   13.1   89.4   45.5 1281.1 ^ wire33673/Y (BUFx2_ASAP7_75t_L)
    1    0.8   12.7   42.4 1323.5 ^ wire33911/Y (BUFx4f_ASAP7_75t_SL)
    1   27.1  521.8  204.4 1527.9 ^ wire33927/Y (HB1xp67_ASAP7_75t_L)
              548.8   67.2 1595.0 ^ scan_pipe_in_q[23]$_DFF_P_/D (DFFHQNx3_ASAP7_75t_SL)
                           -228.9   slack (VIOLATED)

``wire33927`` is a long-wire buffer of ``repair_design``, and it is an
HB1xp67 because the ECO freed the two delay cells for hold repair before
all of its repairs, so ``repair_design`` took the weakest buffer for a
27 fF wire; the same pin heads the slew list (548.8 ps against 320 ps)
and the capacitance miss (27.2 fF against 23.0 fF). The input-port sizing
does not reach this chain: it walks from the port through cells of one
load and checks the slew it makes. ``eco.tcl`` now frees the delay cells
only around the hold repair, after ``repair_design`` and the setup
repair. That change has not run yet; the database above was made by the
ECO of commit 8728078.

A round at the top costs about an hour, nearly all of it detailed
routing, so three rounds and the stage's reports took about four hours
on eight threads.

Sign-off on the ECO's database
------------------------------

Sign-off ran on the ECO's database (stage eco) with every layout check
except ``drc`` and ``lvs``, on eight cores. ``drc`` and ``lvs`` ran beside
it in a run of their own and had not finished when this record was
written, and ``routing``, ``antenna``, ``levels`` and ``goals`` had not
reported yet. It passes ``size``, ``structure``, ``equiv``, ``crossings``,
``placement``, ``parasitics``, ``power``, ``corners``, ``grid``,
``macros``, ``constrained``, ``exceptions`` and ``sdc``. Port skew now
passes at SS, TT and FF. The rest is open::

    OPEN  slack        32 of 36 items passed
            fail setup/func/SS: -0.23031 ns (at least 0), scan_in[23] to scan_pipe_in_q[23]$_DFF_P_/D; 4 of 18105 endpoints miss
            fail hold/func/SS: -0.010795 ns (at least 0), s_wf_tdata[215] to u_wf_fill.in_data_q[215]$_DFF_P_/D; 6 of 18099 endpoints miss
            fail setup/func/TT: -0.011398 ns (at least 0), scan_in[23] to scan_pipe_in_q[23]$_DFF_P_/D; 1 of 18105 endpoints miss
            fail hold/shift/SS: -0.010795 ns (at least 0), s_wf_tdata[215] to u_wf_fill.in_data_q[215]$_DFF_P_/D; 6 of 18099 endpoints miss
    OPEN  electrical   1 of 13 items passed
            fail slew/func/SS: 7 pins over; worst scan_pipe_in_q[23]$_DFF_P_/D 0.5488 ns (at most 0.32), wire33927/Y 0.5218 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst wire33927/Y 27.08 fF (at most 23.04)
            fail slew/func/FF: 4 pins over; worst place29871/A 0.3265 ns (at most 0.32), clkbuf_leaf_13_clk_gated_14/A 0.323 ns (at most 0.32)
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 88.309 ps (at most 60), scan_pipe_out_tile_q[4]$_DFF_P_/CLK; 8 of 5093 pins over
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 1.8936 % (at most 1.6), 13.3 mV at u_tile7 (280.962, 527.793)
            fail drop/VSS: 2.1161 % (at most 1.6), 14.8 mV at u_tile0 (280.962, 41.649)

.. list-table:: Sign-off before and after the second ECO
   :header-rows: 1

   * - figure
     - top-route-5 routed, before its ECO
     - after the second ECO
   * - setup, func SS
     - -30.2 ps, 2 endpoints
     - -230.3 ps, 4 endpoints (behind the HB1xp67 long-wire buffer)
   * - hold, worst of SS, TT and FF
     - -66.9 ps at SS, 813 endpoints
     - -10.8 ps at SS, 6 endpoints; TT and FF pass
   * - slew over 0.32 ns at SS
     - 196 pins
     - 7 pins
   * - port skew at SS, TT, FF (limit 50 ps)
     - 69.3, 55.5, 55.0 ps
     - passes at all three
   * - clock pins over 60 ps at TT
     - 9 (73.4 ps)
     - 8 (88.3 ps, ``scan_pipe_out_tile_q[4]``)
   * - drop at a tile's node, VDD and VSS
     - 1.89%, 2.12%
     - 1.89%, 2.12% (``tool:`` row)
   * - standard cells (own count)
     - 34,558
     - 34,981

The run of ``drc`` and ``lvs`` reported ``lvs`` before the record was
closed, and it fails where it passed on top-route-3::

    FAIL  lvs          6 of 7 items passed, 626 s
            fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS: on M2 at 357.954 165.897 um, on M2 at 214.314 205.317 um, on M2 at 2.856 265.797 um, on M2 at 2.856 267.723 um, on M2 at 9.114 327.897 um and 5 more

The cause has not been read yet: the ten M2 shapes lie in the database
but not in the stream, and neither the stream-out step nor the shapes
that the ECO made there have been examined. ``drc`` had not reported.

The clock slew miss sits on a leaf net of the scan bands that the branch
edits did not touch. The ``tool:`` row for VDD at the tiles gives the
same figure as before the ECO, since the tiles' single current node did
not change.

Own checks on the ECO's database: SLVT share and utilization pass;
port-register clocks lie within 45.6 ps of the mean at SS and 38.6 ps at
FF (68.7 and 55.3 ps before), against the specification's 30 ps (fail,
47 and 75 registers over); flat timing fails in ``func`` at SS (setup
-177.6 ps on the same scan pipeline path, hold -50.3 ps at
``u_wf_fill.in_data_q[215]``) and at FF (hold -5.6 ps,
``u_mux.mux_zst_q[739]`` into ``u_tile5``), and in ``shift`` at FF (hold
-5.6 ps, the same path), and passes ``shift`` at SS; hold inside a tile
is +7.0 ps at FF. Flat timing reads the ECO's own SPEF, not sign-off's,
which is why its hold figure at SS differs from sign-off's. The scan
shift simulation on the ECO's netlist passes all 37 chains (run by its
command directly, because ``make top-scan-shift`` would now rebuild the
ECO with the changed ``eco.tcl``).

The layout run reported ``routing`` and ``levels`` after that record
(``goals`` errs in any run without the bench, which measures its
``bench_plane_cycles``)::

    FAIL  routing      4 of 19 items passed, 1987 s
            fail rules/Min_Area/M2: 23425 in .../routing/violations.txt: _00010_ at 212.409 431.649 um, ...
            fail rules/Min_Area/M3: 2407 in .../routing/violations.txt
            fail rules/Corner_Spacing/M2: 732, M3: 2545, M4: 2189, M5: 446, M6: 12, M7: 2
            fail rules/Lef58EolKeepOut/M3: 15; Lef58SpacingEndOfLine/M2: 1, M3: 5; Metal_Spacing/M3: 5
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    PASS  levels       1 of 1 items passed

The routing on the routed top before the ECO passed the same check. The
ECO had written its database after its last in-stage extraction, and
OpenRCX's extraction rewrites each net's wire without the router's
patches (the small rectangles that the router adds to meet minimum area),
so the written wires lacked them. The same rewrite is the likely cause of
the ten M2 shapes that ``lvs`` found in the database and not in the GDS:
the DEF of that database holds wires with odd segments, such as
``VIA23 ( 357741 * 0 )`` on a net beside the first of them, but this has
not been traced shape by shape. ``eco.tcl`` (commit c2257fa) now writes
each round's database, filled, before that round's extraction, as ORFS
writes its final database before its own extraction, so the database
that stays is the last round's, and the timing after it is that
database's. The ``drc`` run was cut off by the session's end before it
reported.

Hold leftovers
--------------

The ten hold endpoints that the flow's hold repair left in the last round
(-12.8 ps in the flow's timing, -10.8 ps at six in sign-off's) are stream
input registers and scan pipeline registers with more than 180 ps of
setup slack. ``eco.tcl`` now gives each such data pin a delay cell after
the hold repair, by odb (``insert_buffer -load_pins`` stopped with signal
11 on this database), where the pin keeps the setup margin plus 60 ps;
the cell is the smallest of HB1xp67, HB2xp67 and HB3xp67 whose delay at
SS covers the miss. Tried on the ECO's database with sign-off's
parasitics, without routing (own probe): the ten endpoints under 5 ps got
nine HB1xp67 and one HB2xp67. The probe's timing after the edit is not a
figure: the cut nets keep their old parasitics and the new ones have
none, until the round's reroute and extraction.

Third ECO (commit c2257fa)
--------------------------

``make top-eco TOP_ROUTE_CORES=12`` on the routed top of top-route-5 (run
top-route-5 eco3),
with the two changes above and the delay cells kept for hold repair
(commit 436b2df), on twelve threads. The flow's log, with its own
extraction after each round::

    eco: before, setup 2, hold 931, slew 199, capacitance 0; worst setup -30.2 ps, hold -66.2 ps
    eco: round 0, 22 cells added, resized or moved, 54 nets to route again
    eco: round 0, extracted, setup 0, hold 880, slew 199, capacitance 0; worst setup 23.1 ps, hold -53.3 ps
    eco: round 0 took 2503 s
    port_hold: 924 input ports ahead of registers under 5.0 ps of hold; cells resized to 89 HB1xp67, 304 HB3xp67, 856 HB4xp67, 193 HB2xp67; 32 ports still under the margin
    RSZ-0038 Inserted 171 buffers in 316 nets.  RSZ-0032 Inserted 213 hold buffers.
    eco: 15 hold endpoints under the margin after repair, 15 given a delay cell
    eco: round 1, 1966 cells added, resized or moved, 3339 nets to route again
    eco: round 1, extracted, setup 24, hold 3, slew 11, capacitance 1; worst setup -367.1 ps, hold -8.4 ps
    eco: round 1 took 3437 s
    eco: round 2, 115 cells added, resized or moved, 210 nets to route again
    eco: round 2, extracted, setup 4, hold 1, slew 4, capacitance 0; worst setup -100.4 ps, hold -9.1 ps
    eco: round 2 took 3136 s
    eco: round 3, 35 cells added, resized or moved, 51 nets to route again
    eco: round 3, extracted, setup 1, hold 1, slew 7, capacitance 0; worst setup -242.8 ps, hold 3.0 ps
    eco: round 3 took 2691 s
    eco: round 3 did not reduce the failures (9 to 9), not converging, so no further round runs
    eco: written after round 3, extracted, setup 1, hold 1, slew 7, capacitance 0; worst setup -242.8 ps, hold 3.0 ps

The stage took 3 hours 28 minutes, with sign-off's extraction of the
routed top before it and the final report and the GDS after it.

On twelve threads instead of eight a round took 42 to 57 minutes instead
of 49 to 68 (second ECO); the first iteration of the detailed route,
which covers the whole top, took 19 and 18 minutes in rounds 0 and 1
instead of 25 to 33.

Why round 1 made new setup misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Round 1's setup repair found no setup miss to repair (no RSZ-0094 line
in its log), and after its reroute 24 endpoints missed, by up to
367.1 ps. Read on round 1's written database with its own extraction
(own probe), the worst path runs from ``scan_in[20]`` through five
HB2xp67 hold buffers, ``wire33677`` (a BUFx2 that round 1's
``repair_design`` added, 21.3 fF) and ``hold33682`` (an HB2xp67 that
round 1's hold repair added, 30.3 fF of wire to
``scan_pipe_in_q[20]``, 591 ps of slew). Both cells drive nets that the
round made. The ECO times with extraction alone, and a net that the
repair makes has no parasitics until the next extraction, so the repair
takes it for a wire of no length and sizes its driver for the pins
alone. The same mechanism made the HB1xp67 long-wire buffer of the
second ECO: keeping the delay cells from ``repair_design`` removed that
symptom, not the cause.

A probe on the same database (repair without routing) compared two ways
of reading parasitics before ``repair_design``:

.. list-table:: Round 1's database, repaired without routing (own probe)
   :header-rows: 1

   * - parasitics
     - ``net33677`` (``hold33682`` to the register) after repair
     - worst setup after ``repair_design``
   * - extraction only (as the ECO)
     - 29.7 fF (extracted), BUFx2 driving it, 206 ps slew
     - -165.8 ps
   * - placement estimate for every net, then the extraction read over it
     - 13.7 fF (re-estimated, because the repair resized its driver)
     - -23.4 ps (on the estimate)

With the estimate read first, the extraction still stands for every net
that the repair leaves alone (the probe read the same slew and slack as
with extraction only), and nets that the repair makes get an estimate
instead of nothing; but a net whose driver the repair resizes loses its
extraction for an estimate, which was half the routed capacitance on
``net33677``. This is the change for the next ECO, not yet made.

What round 2 left
~~~~~~~~~~~~~~~~~

On round 2's database (own probe): the worst setup path,
``scan_in[25]`` to ``scan_pipe_in_q[25]`` (-100.3 ps), runs through four
HB2xp67 hold buffers that round 1's hold repair put on the port's path,
two hold buffers from before the ECO (a BUFx2 and an HB2xp67), and two
BUFx2 long-wire buffers of the ECO's repair that drive 16 and 28 fF; the register is clocked 45.6 ps before the reference
register that the port's budget counts from. ``scan_pipe_in_tile_q[20]``
(-64.2 ps) is a register-to-register path across the die through two
such BUFx2 long-wire buffers (28 fF each, 141 and 133 ps). The slew that
stays over the limit is in two places that ``repair_design`` does not
mend: ``place29871/A`` (333.9 ps), at the end of a 144 um vertical wire
(39.6 fF) from a BUFx16f that is already the strongest buffer, and three
leaf clock buffers of ``clk_gated_14`` (up to 323.2 ps at their inputs),
whose upper net drives 16 leaf buffers spread over 70 um by 90 um
(63 to 72 fF) from one BUFx12f; the tree builder made that net, and the
ECO's clock edits do not split nets.

What round 3 left
~~~~~~~~~~~~~~~~~

The one setup miss of the written database (own probe on it, with the
flow's extraction) is ``scan_in[28]`` to ``scan_pipe_in_q[28]``
(-242.8 ps): round 3's hold repair put an HB2xp67 (``hold33953``) on a
net that it made, which routed to 17.8 fF and 346.7 ps of slew, ahead of
``eco_hold_r1_12``, the delay cell that round 1 gave the register. It is
the mechanism of round 1 again, in the last round, which has no round
after it to repair what it made. The delay cells that the ECO put ahead
of hold leftovers (``eco_hold_r1_*``, ``eco_hold_r3_1``) sit beside
their registers, at the end of the wires that reach them, so the two
slowest slew pins of the database are their inputs (``eco_hold_r3_1/A``
411.8 ps, ``eco_hold_r1_12/A`` 366.3 ps at SS), behind drivers that the
same rounds' hold repair sized for nets of no length.

Full sign-off on the third ECO's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/prop_top.toml -j 10 --record`` (every check, both
modes, signoff 1.6d) on the third ECO's database and GDS, flow files of
commit c2257fa, 43 minutes on ten cores. Verdict::

    SIGNOFF FAIL prop_top (not signed off): 22 passed; failed: routing, drc, lvs; open: ir, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

``lvs`` failed only on its pending row from the second ECO, which no
longer applied (``fail pending/*: nothing fails under the pending row
prop_top:lvs``): all seven of its own items passed, ``gds/wires``
included, so the ten M2 shapes of the second ECO were the extraction's.
The row is gone. The other failures::

    FAIL  routing      4 of 5 items passed, 2219 s
            fail rules/Metal_Spacing/M2: 1: inst:u_mdl_b1.u_ram and net26676 at 13.061 358.335 um
    FAIL  drc          3 of 4 items passed, 2565 s
            fail rule/M9.L.1: 4 of 'Minimum feature length of M9 : 40nm' at (2.28, 1.08), (3.88, 1.08), (7.28, 1.08) and 1 more
            note: the deck ran on 441 of the die's 2204 windows; --seed draws others
    OPEN  slack        34 of 36 items passed
            fail setup/func/SS: -0.24457 ns, scan_in[28] to scan_pipe_in_q[28]$_DFF_P_/D; 1 of 18105 endpoints miss
            fail setup/func/TT: -0.042828 ns, scan_in[28] to scan_pipe_in_q[28]$_DFF_P_/D; 1 of 18105 endpoints miss
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 4 pins over; worst eco_hold_r3_1/A 0.4118 ns (at most 0.32), eco_hold_r1_12/A 0.3663 ns
            fail slew/func/TT: 2 pins over; worst eco_hold_r3_1/A 0.4067 ns, place29871/A 0.3254 ns
            fail slew/func/FF: 5 pins over; worst eco_hold_r3_1/A 0.4041 ns, place29871/A 0.3265 ns
            (the same in shift)
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 80.537 ps (at most 60), scan_pipe_out_tile_q[4]$_DFF_P_/CLK; 9 of 5093 pins over
            (the same in shift)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 1.8936 % (at most 1.6), 13.3 mV at u_tile7 (280.962, 527.793)
            fail drop/VSS: 2.116 % (at most 1.6), 14.8 mV at u_tile0 (280.962, 41.649)

Passing: lock, size, structure, crossings, placement, design, equiv,
grid, bench, parasitics, corners, coverage, rtl, gatesim, power,
mutants, constrained, exceptions, sdc, macros, levels and goals. Hold
passes at SS, TT and FF in both modes, and port skew at SS, TT and FF.

The routing marker is one of the three with which round 3's detailed
route ended, all M2 spacing against the pins of ``u_mdl_b1.u_ram``. The
drc markers come from the grid, not from the ECO: ``plane_straps.tcl``
widens each M9 strap over the edge strips with a shape clipped to the
strip, the strip ends at the core's edge (y 1.080 um) and the strap at
1.071 um, so each widened strap ends in a 9 nm step (the markers lie at
x 2.28, 3.88, 7.28 and 8.88 um, the edges of the 1.6 um straps at x 3.08
and 8.08 um inside their 3.2 um widened shapes). The drc run draws 441
of 2,204 windows, so the same steps at the top end and at the east strip
were not in its sample. ``grid_stacks.tcl``, which the ECO's round 0
runs, now draws those shapes again to their straps' ends (ten shapes on
this database, own probe, after which a second pass finds none); it has
not run through an ECO. ``plane_straps.tcl`` itself is left as it is,
since a change there would rebuild the top from its floorplan.

.. list-table:: Sign-off before and after the third ECO
   :header-rows: 1

   * - figure
     - routed, before the ECOs
     - second ECO (8728078)
     - third ECO (c2257fa, full run)
   * - setup, func SS
     - -30.2 ps, 2 endpoints
     - -230.3 ps, 4 endpoints
     - -244.6 ps, 1 endpoint (-42.8 ps at TT)
   * - hold, worst of SS, TT and FF
     - -66.9 ps at SS, 813 endpoints
     - -10.8 ps at SS, 6 endpoints
     - passes at every corner
   * - slew over 0.32 ns at SS
     - 196 pins
     - 7 pins
     - 4 pins (2 at TT, 5 at FF)
   * - port skew at SS, TT, FF (limit 50 ps)
     - 69.3, 55.5, 55.0 ps
     - passes
     - passes
   * - clock pins over 60 ps at TT
     - 9 (73.4 ps)
     - 8 (88.3 ps)
     - 9 (80.5 ps)
   * - routing check
     - passes
     - 23,425 M2 min-area markers and others (patches dropped)
     - 1 M2 spacing marker at an SRAM pin
   * - lvs
     - not run
     - 10 M2 shapes missing from the GDS
     - passes
   * - drc (441 windows)
     - not run
     - not finished
     - 4 M9.L.1 markers (grid)
   * - drop at a tile's node, VDD and VSS
     - 1.89%, 2.12%
     - 1.89%, 2.12%
     - 1.89%, 2.12% (``tool:`` row for VDD)
   * - standard cells (own count)
     - 34,558
     - 34,981
     - 35,031

Own checks on the third ECO's database: SLVT share 12.0% and utilization
50.6% pass; port-register clocks lie within 45.8 ps of the mean at SS
(51 of 1,122 over 30 ps) and 38.6 ps at FF (89 over), hclk within
15.4 ps (fail against 30 ps); flat timing on the ECO's own extraction
fails in ``func`` at SS (setup -191.6 ps on the same scan pipeline path,
hold -18.6 ps, ``scan_in[13]`` to ``scan_pipe_in_q[13]``, where sign-off
on its own extraction passes hold) and at FF (hold -5.3 ps,
``u_mux.mux_zst_q[743]`` into ``u_tile5``), in ``shift`` at FF (the same
path), and passes ``shift`` at SS; hold inside a tile +7.0 ps at FF. The
scan shift simulation on the ECO's netlist passes all 37 chains
(``make top-scan-shift``). The drop check with the tiles spread passes
(``make check-ir-top``): VDD 1.090% over the top's cells and SRAMs
(``clk_pad_279``) and 0.675% at the tiles, VSS 1.242% over the top's cells
(``place23230``) and 0.621% at the tiles. The row segment beside
``u_prv1.u_ram`` that read 1.95% on VSS before the ECOs no longer leads:
the sign-off run's own voltage report reads at most 8.68 mV (1.240%) on
VSS and 7.63 mV (1.089%) on VDD over the top's own cells, so both of its
drop failures lie at the tiles' single current nodes, and
``prop_top:ir:drop/VSS`` is now a ``tool:`` row like VDD's.

Fourth ECO (commits c2aa8f0 to 3882121)
---------------------------------------

The fourth ECO carries the changes that the third one called for:
placement estimates under the extraction for the nets that a repair
makes, input-port chains sized down where they miss setup with hold
met, the widened M8 and M9 straps redrawn to their straps' ends, and
repeaters for the long leaf wires of the tree (specification, Clocks
and scan). It was started three times in this record.

The first start (run top-route-5 eco4a, c2aa8f0) reported::

    eco: round 0, 57313 cells added, resized or moved, 40303 nets to route again

against 22 cells and 54 nets in the third ECO. The grid edits run in
the ECO's own scope, and the new loop over the widened straps reused
the name of the ECO's list of the cells from before the round, so no
cell was locked for legalization and every net lost its wires. We
stopped the run 45 minutes in, during its first detailed route. The
ECO's round variables now carry an ``eco_`` prefix, and a round that
would move more than a quarter of the cells stops with an error.

The second start (eco4b, 0d05ba3) ran round 0 as intended::

    clock_balance: clknet_2_3_0_clk_free_scan0 (BUFx12f_ASAP7_75t_L) gives 8 of its loads, 6 over their slew, a buffer at (297.8, 78.3)
    clock_balance: clknet_1_0__leaf_clk_free_scan2 (BUFx12f_ASAP7_75t_L) gives 7 of its loads, 4 over their slew, a buffer at (257.4, 352.9)
    eco: round 0, 25 cells added, resized or moved, 60 nets to route again
    eco: round 0, extracted, setup 0, hold 881, slew 196, capacitance 0; worst setup 33.2 ps, hold -53.3 ps
    eco: round 0 took 2126 s

Round 1 then stopped in ``repair_design``::

    port_hold: 924 input ports ahead of registers under 5.0 ps of hold; cells resized to 89 HB1xp67, 304 HB3xp67, 856 HB4xp67, 193 HB2xp67; 32 ports still under
    [ERROR EST-0104] inconsistent parasitics state

With the placement estimate in place, the estimator follows every edit
of the database, and the repair commands refuse to start while edits
made outside them (here the port sizing, by odb) are pending. A probe
on the third ECO's database reproduces it (20 cells swapped by odb,
then ``repair_design`` stops with EST-0104) and passes when the
parasitics are read again between the two. ``eco.tcl`` now reads them
again ahead of each round's repair.

A review of the first long-leaf-wire script (design review, rows F1 to
F5) found that its larger driver for ``clk_gated_14`` took only 4 ps
off the leaf-buffer inputs (323.2 to 318.8 ps at SS, probe), that its
choice between two feeds rested on estimates that leave out the wire
ahead of the new buffer, and that the feed from the net ahead of the
driver could land on a padding net that the branch edits remove. The
script now gives each group of slow loads a repeater on the same net.
On the third ECO's database, with placement estimates for the new nets
(own probe)::

    clock_balance: clknet_1_1_0_clk_gated_14 (BUFx12f_ASAP7_75t_L) gives 10 buffer loads, 9 of them slow, a repeater at (207.4, 455.7)
    clock_balance: clknet_2_3_0_clk_free_scan0 (BUFx12f_ASAP7_75t_L) gives 7 register loads, 7 of them slow, a repeater at (296.7, 78.6)
    clock_balance: clknet_1_0__leaf_clk_free_scan2 (BUFx12f_ASAP7_75t_L) gives 7 register loads, 4 of them slow, a repeater at (257.4, 352.9)

.. list-table:: Long leaf wires before and after the repeaters (own probe, SS, estimates for the new nets)
   :header-rows: 1

   * - figure
     - third ECO's database
     - with the repeaters
   * - worst scan-band clock pin slew
     - 87.2 ps (``scan_pipe_out_tile_q[4]``)
     - 54.7 ps (``scan_pipe_out_q[27]``, a net left as it was)
   * - worst ``clk_gated_14`` leaf-buffer input slew
     - 323.2 ps
     - 173.8 ps (a west leaf buffer, its net now estimated as a whole)
   * - arrival of the scan-band registers
     - as routed
     - -6 to +7 ps
   * - ``clk_gated_14`` registers, spread of arrivals
     - 94 ps (422.6 to 517.0 ps)
     - 43 ps (422.6 to 465.6 ps)

The figures for the new nets are placement estimates, which leave out
most of the wire that stays ahead of a repeater, so round 0's
extraction and sign-off decide. The third start (3882121) was running
when this record was written; its round 0 made three repeaters, added
22 pads and took 18 out::

    clock_balance: predicted registers' mean 465.6 ps over 4996 registers; 1119 port registers, worst -47.7 ps at u_result.res_out_q\[19\]$_DFFE_PP_
    clock_balance: 58 branches, 22 padding buffers to add, 18 to remove, 1 far buffers to take their input one level up

