Top global and detailed routing
===============================

The top was taken through its clock tree and global routing three times
on the tile's routed views. Each global route began with overflow in the
feeder zone south of tiles 0 to 2 and in the model-buffer column, and
needed extra iterations::

    congestion-5.rpt   10,221 boxes, overflow 10,674, most at x 220..300 um, y 0..150 um
    congestion-20.rpt  8 boxes at x 0..20 um (model buffers' read data)
    GRT-0018 ... Final congestion report: 0 / 0 / 0 on every layer

Each global route took 29 to 39 minutes, most of it in those iterations.

The placed top of top-route-2 (``flow/prop_top/report.tcl``, ideal clocks,
wires estimated from placement)::

    cells 33577 (buffers and inverters 12843, SLVT 3491, 10.4%)
    flops: 4478 SDFH, 140 unscanned; taps 22721
    logic cell area 4305 um2
    core 372.2 x 570.8 um, macros and tiles 102763 um2, utilization 50.4%
    setup WNS 106.7 ps, TNS 0.0 ps; hold WNS -14.7 ps
    group                                        WNS ps     TNS ps  hold ps   ends
    plane SRAM read to mux register               207.4        0.0    213.8   1280
    model and previous SRAM read                  388.4        0.0    196.3    640
    into the mux register, any start              207.4        0.0     15.8   3840
    into a tile input (mux register, flags)       155.0        0.0    189.7   2960
    tile output to result collection              645.3        0.0    -10.9    130
    stream inputs                                 110.1        0.0     -0.1    909
    stream outputs                                181.6        0.0     52.7    133
    AHB-Lite inputs                               864.6        0.0     10.8     93
    AHB-Lite outputs                              985.5        0.0     78.4     24
    scan inputs                                   219.4        0.0    298.0     37
    scan outputs                                  169.9        0.0    319.3     37
    all clk paths                                 106.7        0.0    -14.7  17155

.. image:: placed.png
   :width: 400

Scan paths in functional mode
-----------------------------

In functional mode the scan pins get the stream budgets (specification,
Budgets). Every miss after global routing was a scan path:

.. list-table::
   :header-rows: 1

   * - run
     - stitching
     - worst setup after global route
   * - first trial (chains by clock net, cut in four by height)
     - chain 35 ended in the north, far from its pin
     - -346.9 ps at ``scan_out[35]``
   * - top-route-1 (stripes west to east, one pipeline register each way)
     - both ends of each own chain in the south
     - -239.3 ps, ``scan_pipe_in_q[25]`` to ``u_tile6/scan_in[1]``
   * - top-route-2 (two pipeline registers each way, own chains' pins in
       the west)
     - as top-route-1
     - -13.2 ps at ``scan_pipe_in_tile_q[20]``, three endpoints

In top-route-1 the path to tile 6 ran through seven buffers of 65 to
254 ps each, from a register clocked at 708 ps, late in the ungated
tree::

    708.48 ^ scan_pipe_in_q[25]$_DFF_P_/CLK (DFFHQNx3_ASAP7_75t_SL)
     90.27  798.75 v scan_pipe_in_q[25]$_DFF_P_/QN
    254.16 1052.91 v place30237/Y (BUFx12f_ASAP7_75t_SL)
    ...
           1582.73 ^ u_tile6/scan_in[1] (prop_tile)

A second register each way, with the registers a third and two thirds of
the way between pin and tile, cut this to the -13.2 ps of top-route-2,
which the ECO stage is meant to repair.

Detailed routing
----------------

The detailed route of top-route-1 ran on eight threads and went from
17,767 markers after the first pass to 186 during the fifth, when it was
killed (signal 9) with 30.6 GB in use, because the detailed route of
top-route-2 had been started beside it on the 48 GB machine. A top
detailed route needs about 28 GB, so only one runs at a time.

The detailed route of top-route-2, on six threads, had 10,601 markers
after its first pass (28 minutes) and was still running at the stop of
this work. Its database is not used further: the top's scan shift
simulation showed that ``cts_repair.tcl`` had named seven nets like their
buffers (top clock tree record), so the clock-tree stage ran again in
top-route-3, whose tree and global route gave the same figures as
top-route-2 (setup -13.2 ps on three endpoints after global route).

The detailed route of top-route-3 ran on eight threads in 68 minutes
(peak 30.6 GB) and ended clean, with 1,526,863 um of wire and 465,488
vias (``5_2_route.log``)::

    pass     0      1     2    3   4  5  6  7
    markers  16257  4627  3268 226 24 4  4  0
    minutes  25     29    6    4   1  0  0  0

The stock fill stage first stopped with DPL-0050 (no RVT filler), since the
flops, clock buffers and clock gates are RVT; the fill list now holds the
RVT set too. The GDS merge then stopped because the tile's layout was not
among its inputs; it is now.

Extracted at the final stage (``6_corners.rpt``, flow's own extraction,
each corner's SPEF read apart), the routed top missed by more than at
global route::

    slow  setup  worst slack    -47.7 ps   scan_pipe_in_q[26] to scan_pipe_in_tile_q[26]
    slow  hold   worst slack    -18.4 ps
    fast  setup  worst slack    126.3 ps
    fast  hold   worst slack    -29.3 ps   scan_in[33] to u_mux.mux_mdl_q[115] (SI)

The setup miss starts at a pipeline register clocked at 691.5 ps and ends
at one clocked at 585.6 ps, through eight buffers in series; the hold
misses are input ports (``scan_in``, ``s_mdl_tdata``) into registers
clocked up to 96 ps after the port's reference latency at FF. The ECO
stage repairs both kinds on the routed database.

ECO
---

The ECO stage (``flow/common/eco.tcl``) timed the routed top with
sign-off's parasitics of that database (``signoff run --only parasitics
-D stage=base``) and repaired it in place (``6_0_eco.log``)::

    eco: before, setup 6, hold 260, slew 230, capacitance 0; worst setup -47.7 ps, hold -16.4 ps
    repair_design   16 resized, 68 buffers in 138 nets
    repair_timing   setup -3.5 to +3.2 ps (3 resized); hold -16.4 to +0.7 ps, 285 hold buffers
    eco: 372 cells added, resized or moved, 742 nets to route again

Its detailed route, though only 742 nets had lost their wires, ran over
the whole top: 3,284 markers after the first pass, then 283, 200, 2, 1,
1 and 0, in 99 minutes on four threads with 30.9 GB at its peak. No
DRT-1231 stop came.

After the ECO the flow's final report, each corner's SPEF read apart,
gave::

    slow  setup  worst slack    -26.3 ps   u_seq.sram_oldest_q[8] to u_mux.mux_zst_q[409]
    slow  hold   worst slack     18.5 ps
    fast  setup  worst slack    126.9 ps
    fast  hold   worst slack      1.0 ps

The remaining setup miss is a select line of the rotation mux: one
register drives about 150 loads through a buffer tree whose last
branch ends in an ``OR4x1`` with 211 ps of output slew. It was -18.5 ps
before the ECO, which timed it on the parasitics from before its own
reroute; the buffer tree's new wires made it worse. Sign-off's figures
are in the sign-off record (runs/prop_top/signoff.rst).

Second ECO round (eco2, not adopted)
------------------------------------

A second round (``make top-eco2``, flow files of commit 457410b) ran on
the first round's database, timed with sign-off's parasitics of it
(``-D stage=eco``), with the clock edits of ``eco_clocks.tcl``, a setup
margin of 20 ps, a slew margin of 15% and a hold margin of 3 ps
(``6_0_eco.log``)::

    eco: before, setup 2, hold 1, slew 71, capacitance 0; worst setup -26.3 ps, hold 1.0 ps
    eco clocks: gate u_result.u_gate_out.u_icg stays, its 129 port registers 115.1 ps late, enable slack 37.8 ps
    eco clocks: gate u_wf_fill.u_gate_in.u_icg from 486.4 ps to delaynet_44_clk (425.3 ps, 2.1 um away),
                its 256 port registers 55.3 ps late
    eco clocks: 256 early port registers on chains, 249 late ones left, 21 slow clock pins, 51 groups
    repair_design   97 resized, 54 buffers in 197 nets
    repair_timing   582 hold endpoints, 1,105 hold buffers, RSZ-0064 (not all repaired within the margin)
    eco: 1454 cells added, resized or moved, 2674 nets to route again

The detailed route took 56 minutes on eight threads (peak 32.6 GB) and
ended with one violation. The flow's final report (each corner's SPEF
read apart) gave setup -208.9 ps and hold +14.1 ps at SS, setup
+104.0 ps and hold -9.4 ps at FF: worse than the first round's database
in setup and in hold at FF, and not clean. The database is not adopted;
sign-off, the views and the own checks stay on the first round's
database. It was not run through ``signoff``, and the cause of the setup
figure has not been read from the paths yet. The clock edits themselves
did what the placement estimates had shown (the model fill's early
registers on chains, the wave-field input gate 61 ps earlier); the
1,105 hold buffers that followed them are the likely cause and the next
thing to read.
