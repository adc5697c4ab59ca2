Caruaru-PROP integration notes
==============================

The chip places ``prop_top`` twelve times as a hard block. Each instance
is 374.382 x 572.94 um and holds eight ``prop_tile`` instances, 20 SRAM
macros and the register block. It takes three AXI4-Stream inputs on the
west edge, gives the result stream on the east edge and has its AHB-Lite
slave on the north edge and scan on the south edge. In steady state it
returns one 32 x 32 result plane every 160 cycles of ``clk``.

These notes describe the top of run top-route-5 (flow files of commit
924cf0c) and the tile of run tile-route-1 (commit b4e37a0). The tile
gives SIGNOFF PASS, and its rebuild at 924cf0c gave the same final
database. The top of top-route-5 came out of detailed routing with no
DRC violation and has been through its fourth ECO (commit 3882121),
which balances the clock branches on the routed wires, splits long leaf
wires, adds via stacks beside the SRAM edges, resizes the cells on each
input port's path for hold and then repairs in rounds, and a closing ECO
(commit e9ebbd6) on that database. A full sign-off run on the closing
ECO's database passes every check but the static drop, whose two rows
are faults of the analysis (``tool:`` rows); its open items are listed at
the end. Release 1.0 (tag ``v1.0``) rebuilt both levels from a clean
checkout at 121a5fb: the tile and the closing ECO's top came out with
the same sign-off verdicts and figures, and its ``make handoff`` gives
the views that these notes describe (release record). Unless a figure names an ECO, the figures below are still
those of the routed top before its ECOs, from sign-off at stage base
(every layout check except ``drc`` and ``lvs``, without the bench
checks) and from our own checks on that database; the ECOs changed the
clock branches by up to about 50 ps, so the clock figures below move with
them and are to be measured again on the database that is signed off.

Where top-route-5 has no figure, we give that of run top-route-3 after
its ECO (flow files of commit 61e61f7, RTL before the changes after
freeze) and name that run. The hand-off views of ``make handoff`` come
from the closing ECO's database of top-route-5.

Port lists, the register map and the stream formats are in the interface
description (Caruaru-PROP interface, Top ports, Register map and Stream
formats) and are not repeated here.

Pins
----

Signal pins lie on the die edge and were placed by the floorplan's pin
script. Positions are pin centres in um from the lower-left corner of the
die. They were read from the ECO database of top-route-3 and have not
been read again on top-route-5, whose port list is the same.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layer
     - count
     - position (um)
   * - model input, lanes 0 to 3
     - ``s_mdl_tdata[255:0]``
     - west
     - M4
     - 256
     - y 1.5 to 188.2
   * - previous-wavefield input
     - ``s_prv_tdata[127:0]``, ``s_prv_tvalid``, ``s_prv_tlast``,
       ``s_prv_tready``
     - west
     - M4
     - 131
     - y 188.9 to 284.1
   * - compute clock and reset
     - ``clk``, ``rst_n``
     - west
     - M4
     - 2
     - y 285.9 and 287.0
   * - wavefield input
     - ``s_wf_tdata[255:0]``, ``s_wf_tvalid``, ``s_wf_tlast``,
       ``s_wf_tready``
     - west
     - M4
     - 259
     - y 288.7 to 429.9
   * - model input, lanes 4 to 7
     - ``s_mdl_tdata[511:256]``, ``s_mdl_tvalid``, ``s_mdl_tlast``,
       ``s_mdl_tready``
     - west
     - M4
     - 259
     - y 430.4 to 571.6
   * - result data
     - ``m_res_tdata[127:0]``, lane t (16 bits) beside tile t
     - east
     - M4
     - 128
     - y 15.0 to 557.9
   * - result handshake
     - ``m_res_tvalid``, ``m_res_tlast``, ``m_res_tready``
     - east
     - M4
     - 3
     - y 283.6 to 289.0
   * - AHB-Lite
     - ``hclk``, ``ahb_*`` (49 inputs, 35 outputs)
     - north
     - M5
     - 85
     - x 220.0 to 340.6, ``hclk`` at 288.9
   * - scan, the top's clk chains
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - south
     - M5
     - 8
     - x 12.5 to 172.9
   * - scan enable
     - ``scan_en``
     - south
     - M5
     - 1
     - x 185.7
   * - scan, tile chains
     - ``scan_in[31:0]``, ``scan_out[31:0]``, each input beside its output
     - south
     - M5
     - 64
     - x 188.6 to 366.3
   * - scan, hclk chain
     - ``scan_in[36]``, ``scan_out[36]``
     - south
     - M5
     - 2
     - x 369.1 and 371.9
   * - supply
     - ``VDD``
     - upright straps
     - M9
     - 37
     - x = 8.08 + 10k (k = 0 to 36), 1.6 um wide, y 1.07 to 571.87
   * - supply
     - ``VSS``
     - upright straps
     - M9
     - 38
     - x = 3.08 + 10k (k = 0 to 37), 1.6 um wide, y 1.07 to 571.87

That makes 1,198 signal pins. The abstract obstructs M1 to M9 over the
whole block, so the chip routes no signal across an engine and reaches
its supply only through the M9 straps from above.

Clocks
------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``hclk``
     - ``scan_en``
   * - ``func``
     - 1.0 ns
     - 2.5 ns, asynchronous to ``clk``
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1

Both modes keep the clock names. Setup uncertainty is 30 ps and hold
uncertainty 8 ps, with 5% early and late derates on cells and nets and
10% on the SRAMs, whose views are typical only. ``clk`` enters on the
west edge at mid-height and feeds the top's registers, the 20 SRAM clock
pins and the eight tile clock pins. In top-route-5 it runs east on the
designed trunk, with a tap for each region of the floorplan
(Caruaru-PROP specification, Clocks and scan). ``hclk`` enters on the
north edge and clocks only the register block's hclk half and the hclk
side of the crossings. Every crossing between the two clocks is inside
the register block (Caruaru-PROP specification, Crossings), so the chip
needs no phase relation between them.

The port budgets count from the mean clock arrival at the top's
registers, so the chip's tree must reach the engine's clock pins earlier
than its own sinks on these interfaces by that mean. The tiles are blocks
at the top and do not count in it.

.. list-table::
   :header-rows: 1

   * - mean arrival at the top's registers (ps)
     - SS
     - TT
     - FF
     - run
   * - ``clk``, sign-off, with the BUFx4 port driver
     - 469.2
     - not measured
     - 293.5
     - top-route-5, routed before its ECO
   * - ``clk``, from the pin with an ideal edge
     - 537.1
     - 416.0
     - 348.4
     - top-route-3 after its ECO
   * - ``clk``, sign-off, with the BUFx4 port driver
     - 567.9
     - 433.2
     - 359.4
     - top-route-3 after its ECO
   * - ``hclk``, from the pin with an ideal edge
     - 83.5
     - 68.3
     - 60.0
     - top-route-3 after its ECO
   * - ``hclk``, sign-off, with the BUFx4 port driver
     - 110.4
     - 82.6
     - 69.0
     - top-route-3 after its ECO

The top-route-5 row is the register mean that sign-off's port-skew check
reports at SS and FF. Sign-off's constraints drive every input with
BUFx4_ASAP7_75t_R, so its figures count from that buffer's input. Our own
script ``scripts/port_clocks.tcl`` gives 468.6 ps over all ``clk``
registers at SS on the same database. The mean at TT, the means from the
pin and the ``hclk`` means have not been measured on top-route-5.

The rows from the pin came from the same script on the database and
SPEF of top-route-3, run with the driving cell left out as for the
hand-off views. The chip's timer adds its own driver and wire ahead of
the pin, so the rows from the pin are the ones to balance against. Until
they are measured on top-route-5, the top-route-3 rows show how far they
lie below sign-off's figures.

The hand-off Liberty views carry the earliest and latest sink of each
clock as clock-tree paths. The paths below (rising edge, in ps) are
those of top-route-3 after its ECO. They were not read again from the
closing ECO's views.
In those views the clock pins load 14.5 fF (``clk``) and 13.4 fF
(``hclk``) at SS.

.. list-table::
   :header-rows: 1

   * - view (top-route-3)
     - ``clk`` min
     - ``clk`` max
     - ``hclk`` min
     - ``hclk`` max
   * - ``prop_top_slow.lib``
     - 428.6
     - 730.6
     - 74.3
     - 92.0
   * - ``prop_top_typical.lib``
     - 330.2
     - 589.2
     - 60.2
     - 76.5
   * - ``prop_top_fast.lib``
     - 275.9
     - 509.9
     - 52.2
     - 68.3

The port registers of ``clk`` do not all sit at the mean. On the routed
top of top-route-5 before its ECO, our own script puts the 1,083
registers behind input ports at a mean of 472.6 ps and the 169 registers
ahead of output ports at 433.2 ps, against 468.6 ps over all registers at
SS. The furthest port register lies 68.7 ps from the mean at SS and
55.3 ps at FF. In sign-off the port skew is 69.3 ps at SS
(``u_result.res_out_q[19]`` at 399.9 ps), 55.5 ps at TT and 55.0 ps at
FF, against 50 ps. Every port path meets setup at SS, TT and FF there,
but hold from the stream input ports failed before the ECOs, which
repaired it (Open misses). ``hclk`` port registers lie within 15.6 ps
of their mean.

The tile's own tree, for flat timing and for the tile's views, has this
mean insertion delay (tile-route-1):

.. list-table::
   :header-rows: 1

   * - tile ``clk`` mean arrival (ps)
     - SS
     - TT
     - FF
   * - from the pin with an ideal edge (own script)
     - 201.3
     - 150.5
     - 121.9
   * - sign-off, with the BUFx4 port driver
     - 233.0
     - 168.9
     - 133.9
   * - Liberty clock-tree path, min to max
     - 171.9 to 225.1
     - 129.3 to 169.4
     - 105.0 to 138.0

The top's tree of top-route-5 sets each tile clock pin ahead of the top's
register mean by the tile's own insertion delay (198.5 ps at SS), so that
the tiles' registers sit at that mean (Caruaru-PROP specification,
Clocks and scan). On the routed top after its closing ECO they lie 37 to
54 ps after it at SS: the top's registers average 464.6 ps and each
tile's registers 501.9 to 518.9 ps (own probe with flat timing's inputs,
``func``, SS). In top-route-3, on the stock tree of top-route-2 rebuilt with
the same figures, the tiles' registers were clocked 19 to 39 ps after the
top's mean at SS.

Port budgets
------------

Each budget is the share of the cycle outside the engine, counted from
the mean arrival of the port's clock at the top's registers. In the
hand-off SDC of top-route-3 that reference is resolved to a register
clocked at the mean (``-reference_pin`` on
``u_mux.mux_yst_q[19]$_DFF_P_/CLK`` for ``clk`` and
``u_host.u_hclk_side.busy_q$_SDFFE_PP0P_/CLK`` for ``hclk``).
In the hand-off SDC of top-route-5 after its closing ECO, resolved after
the parasitics, the reference registers are
``u_mdl_fill.in_data_q[249]$_DFF_P_/CLK`` for ``clk`` and
``u_host.u_hclk_side.held_nplanes_q[8]$_DFFE_PP_/CLK`` for ``hclk``; in
its sign-off the ``clk`` mean lies at 464.9 ps at SS. The minimum delay is 0 on
every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``s_*_tdata``, ``s_*_tvalid``, ``s_*_tlast``, ``m_res_tready``
     - ``clk``
     - 550 ps in
     - 3.0 ns in
   * - ``s_*_tready``, ``m_res_tdata``, ``m_res_tvalid``, ``m_res_tlast``
     - ``clk``
     - 450 ps out
     - 3.0 ns out
   * - ``ahb_*`` inputs, ``ahb_hresetn`` included
     - ``hclk``
     - 1.0 ns in
     - 3.0 ns in
   * - ``ahb_*`` outputs, ``ahb_irq``
     - ``hclk``
     - 1.0 ns out
     - 3.0 ns out
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - ``clk``
     - 550 ps in, 450 ps out
     - 3.0 ns each way
   * - ``scan_in[36]``, ``scan_out[36]``
     - ``hclk``
     - 550 ps in, 450 ps out
     - 3.0 ns each way
   * - ``rst_n``
     - none
     - at most 1.0 ns from the pin to both synchronizers, no hold check
     - as ``func``

Sign-off drives every input with BUFx4_ASAP7_75t_R and loads every output
with 10 fF, so the chip's drivers and loads must be no worse.
``ahb_hresetn`` also reaches a synchronizer into ``clk`` and is bounded
there to 2.0 ns in ``func``, its AHB-Lite budget plus one ``clk`` cycle.

In ``func`` sign-off holds ``scan_en`` at 0 by case analysis. In
``shift`` it holds the scan flops' SE pins at 1 and leaves ``scan_en``
free, because a constant on a clock gate's test enable stops the gate's
rising edge in the timer and would leave every register behind the gate
untimed. ``scan_en`` is then timed only into the gates' test enable,
with its 3.0 ns budget. The hand-off SDC makes it a false path, so the
chip must switch it only while the clocks are stopped.

The tile's own budgets, for the tile's views, are 650 ps in and 700 ps
out in ``func`` and 3.0 ns each way in ``shift``, counted from the tile's
mean arrival.

Resets
------

Both resets act synchronously inside the engine. Each must be held at
least its minimum length, alone or together with the other. The full
behaviour at every port is in the interface description (Caruaru-PROP
interface, Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``, asynchronous at the pin
     - 32 ``clk`` cycles
     - Cancels the running and the queued sweep and a START in flight.
       Clears the sequencer, the stream input registers, all buffer
       state, the tiles' valid flags, the result skid buffer,
       ``SWEEPS_DONE`` and the clk half of both handshakes. The stream
       ports follow it three ``clk`` edges late, and ``s_*_tready`` and
       ``m_res_tvalid`` are 0 from the fourth edge until ``rst_n`` has
       been high for three edges. The AHB-Lite registers keep their
       values, and ``CTRL`` writes and ``STATUS`` reads answer ERROR
       meanwhile.
   * - ``ahb_hresetn``, deasserted on an ``hclk`` edge
     - 8 ``hclk`` cycles
     - Clears the AHB-Lite registers, ``IRQ_STATUS`` and the hclk half of
       both handshakes. A running or queued sweep goes on and
       ``SWEEPS_DONE`` keeps counting. It may be asserted at any time.
       ``ahb_irq`` is 0 and ``ahb_hreadyout`` 1 from the first ``hclk``
       edge that samples it, the registers are cleared on the next, and
       a transfer may start in the first ``hclk`` cycle after it.

After either reset, ``STATUS.CFG_PENDING`` reads 1 until ``clk`` has taken
the configuration again, and ``STATUS`` is correct once it is 0.

Scan
----

The engine has 37 scan chains, all with their pins on the south edge.
Each chain shifts on one clock, so none crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - chains
     - pins
     - clock
     - length at the top pins
     - inverts
   * - tile t, chains 0 and 1
     - ``scan_in``/``scan_out`` ``[4t]``, ``[4t+1]``
     - ``clk``
     - 1,178 (1,174 scan flops and four pipeline registers)
     - no
   * - tile t, chains 2 and 3
     - ``[4t+2]``, ``[4t+3]``
     - ``clk``
     - 1,177 (1,173 scan flops and four pipeline registers)
     - yes
   * - top, chain 32
     - ``[32]``
     - ``clk``
     - 1,097 (top-route-3)
     - yes (top-route-3)
   * - top, chains 33 to 35
     - ``[33]`` to ``[35]``
     - ``clk``
     - 1,096 (top-route-3)
     - no (top-route-3)
   * - top, hclk chain
     - ``[36]``
     - ``hclk``
     - 93 (top-route-3)
     - yes (top-route-3)

The scan flops are SDFH cells, whose only output is inverted, so a chain with
an odd number of them inverts its data. Every tile chain passes two
pipeline registers at the top on the way in and two on the way out
(Caruaru-PROP specification, Clocks and scan), which carry the bit
unchanged. The synchronizer flops are not scanned.

The tile chains are the same in top-route-5. The top's own chains were
counted on top-route-3. The RTL changes after freeze added registers at
the top (sign-off's clock slew check counts 5,093 clock pins in
top-route-5 against 4,618 in top-route-3), and the lengths of the top's
own chains in top-route-5, and so whether each inverts, have not been
read.

Shift runs with ``scan_en`` at 1 and both clocks at 10 ns (100 MHz), and
the tester must run ``hclk`` for chain 36. The top's scan shift
simulation passes all 37 chains, 256 bits each, on the ECO netlist of
top-route-3 and on the closing ECO's netlist of top-route-5.

Power
-----

Power is taken at TT on each level's sustained workload bench, with
activity from a simulation without cell delays, so glitch power is left
out.

.. list-table::
   :header-rows: 1

   * - level
     - power
     - parts
     - run
   * - ``prop_tile``
     - 18.47 mW (49.3 nJ over 2,668 ns)
     - clock network 4.61 mW, sequential 7.54 mW, combinational 6.32 mW
     - tile-route-1
   * - ``prop_top``
     - 318.2 mW (1,432 nJ over 4,500 ns)
     - eight tiles 147.7 mW, 20 SRAMs 148.4 mW, the top's own cells
       22.1 mW
     - top-route-3 after its ECO

On the closing ECO's database of top-route-5, sign-off's power check
gives 319.6 mW for the top (runs/signoff.csv). Its parts were not
recorded, so the table keeps the parts of top-route-3.

Each tile counts with the 18.47 mW of its own run. The SRAM figure is an
estimate. The sign-off limits (``macro_mw`` in signoff/prop_top.limits.toml)
give 6.0 mW for each fakeram7_256x256 and 3.0 mW for each
fakeram_256x128 and fakeram7_64x256, 90.0 mW in all. In the full sign-off
run of top-route-3 these were added to the 58.4 mW that the SRAMs'
typical Liberty views give on the workload. The top's figure, and the
drop figures below, are therefore estimates.

Supply and static drop
----------------------

The top's grid carries M1 and M2 rails on every row, upright M5 straps
(0.12 um at 5.4 um pitch), level M6 straps (0.288 um at 5.4 um), upright
M7 straps (0.544 um at 10.8 um), and M8 (level) and M9 (upright) straps of
1.6 um at 10 um pitch, with VDD and VSS alternating. Over the two
plane-buffer columns and the two edge strips the M8 and M9 straps are
widened to 3.2 um. The SRAMs' M4 supply pins join the M5 straps, and the
tiles' M6 supply pins (11 VDD and 11 VSS straps, 0.288 um wide) join the
top's M7 straps.

Sign-off and our own drop check feed the grid at fixed points on M9,
listed in signoff/prop_top.bumps.toml (written by ``make top-bumps`` from
the placed grid):

- VDD bumps on a 50 um grid at x = 25 + 50i (i = 0 to 6) and
  y = 25 + 50j (j = 0 to 10), 77 bumps, and a column of 11 more along
  the east edge at x = 366.4 in the same rows, 88 bumps in all;
- VSS bumps half a pitch off in both directions, at x = 50 + 50i and
  y = 50 + 50j, 77 bumps, and a column of 11 more along the west edge at
  x = 8 in the same rows, 88 bumps in all;
- each bump is a 16 um pad that feeds the M9 straps of its net under it,
  sampled every 4 um along each strap, 10 points a bump (5 in the east
  VDD column, whose pads cover one strap);
- the supply is ideal at those points (no bump, package or chip grid
  resistance), at 0.7 V.

The grid alone puts only VDD near the west edge and only VSS near the
east edge, where the port registers and their clock buffers are dense.
The edge columns give each edge the other rail (Caruaru-PROP
specification, Budgets).

The figures below hold only for a chip bump map that feeds each engine at
least at these points. The specification shares the 2% limit as 0.4%
inside the tile and 1.6% at the top (Caruaru-PROP specification,
Budgets).

.. list-table::
   :header-rows: 1

   * - where
     - VDD
     - VSS
     - share
     - run
   * - tile cells, from the tile's M6 pins (sign-off)
     - 0.39% (2.75 mV)
     - 0.35% (2.47 mV)
     - 0.4%
     - tile-route-1
   * - top, at the tile pins (own check, each tile in 32 parts)
     - 0.68%
     - 0.62%
     - 1.6%
     - top-route-5, closing ECO
   * - top, over its own cells and SRAMs (sign-off and own check)
     - 1.09% (7.6 mV)
     - 1.24% (8.7 mV)
     - 1.6%
     - top-route-5, closing ECO
   * - top, at one node in each tile's centre (sign-off)
     - 1.89% (13.3 mV)
     - 2.12% (14.8 mV)
     - 1.6%
     - top-route-5, closing ECO
   * - tile cells through the hierarchy (first two rows added)
     - 1.07%
     - 1.01%
     - 2%
     - tile-route-1 and top-route-5

The own check is ``make check-ir-top`` (Project checks, Static drop with
the tiles spread), here on sign-off's power report of top-route-5.
Sign-off draws each tile's whole current at one node in the tile's M6
straps, so its figure there holds part of the tile's own drop as well and
is not added to the tile's.

Before the ECOs, the top's own cells missed on VSS (1.95%, 13.7 mV) on
one row segment only, row 1,247 at y 338.04 um from x 66.5 to 69.9 um.
Every other 50 um square of the top read at most 8.7 mV (1.24%). The row lies just below the
previous-wavefield SRAM ``u_prv1.u_ram`` and ends beside the plane SRAM
``u_plane3.u_ram``. The routed grid left out the via stacks next to the
SRAM's lower edge, so the row's VSS rail reached the M5 straps only at
x 49.9 um and its cells up to x 70 um were fed through 20 um of M1 and M2
rail. The ECOs added the missing stacks (Caruaru-PROP specification,
The top); after the third ECO the top's own cells read at most 1.24% on
VSS. The edge bump columns removed the west-edge VSS
miss of top-route-3 (1.76%).

Hand-off views
--------------

``make handoff`` copies the views of both levels into
``build/handoff/prop_top`` and ``build/handoff/prop_tile``, each from its
level's ECO database. The tile's come from that of tile-route-1, the
database that its full sign-off run judged. The top's come from the
closing ECO's database of top-route-5 (stage eco2), the database that
its last full sign-off run judged.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - use
   * - ``6_final.gds``
     - layout of the level. The top's holds the tile's layout in its eight
       instances. The cells ``fakeram7_256x256``, ``fakeram_256x128`` and
       ``fakeram7_64x256`` are empty and must be replaced by the SRAM
       layouts.
     - chip stream-out, DRC and LVS
   * - ``prop_top.lef``, ``prop_tile.lef``
     - abstract with the outline, signal pins, M9 (top) or M6 (tile)
       supply straps, and obstructions over the whole block on every
       layer it uses (M1 to M9 at the top, M1 to M6 at the tile)
     - chip floorplan, placement and routing
   * - ``*_slow.lib``, ``*_typical.lib``, ``*_fast.lib``
     - timing models at SS, TT and FF, written from the final database,
       its SPEF and the ``func`` constraints with propagated clocks, no
       source latency and no port driving cell, with the clock-tree paths
       given above
     - chip timing and the chip's clock tree
   * - ``6_final.v``
     - netlist of the final database, with the tiles and SRAMs as
       instances at the top
     - flat timing, gate-level simulation, equivalence and LVS
   * - ``6_final.spef``
     - parasitics of the level's own nets from the flow's extraction, one
       extraction read at every corner
     - flat timing (the tile's SPEF is read once for each instance)
   * - ``prop_top.sdc``, ``prop_tile.sdc``
     - ``func`` constraints with the budgets resolved to reference pins on
       the built tree and without the port driving cell
     - the chip's block budgets and timing of the level alone

The ``shift`` constraints are not in the hand-off SDC. They are each
level's SDC (``flow/prop_top/prop_top.sdc``,
``flow/prop_tile/prop_tile.sdc``) read with ``SIGNOFF_MODE`` set to
``shift``, which holds the scan flops' SE pins at 1 and leaves
``scan_en`` free.

Accuracy of the tile's timing views
-----------------------------------

The tile's abstract LEF and its Liberty views at SS, TT and FF are
committed in flow/prop_tile/abstract (written by ``make tile-views`` from
the tile's ECO database of run tile-route-1 and copied by
``make tile-abstracts``). The top's flow and sign-off read them, and the
tile's sign-off compares them with the views it rebuilds. We compared the
top timed with them against the flat top (``make abstract-accuracy``, the
top's netlist and sign-off parasitics of run top-route-3, functional
mode, one sta session for each view and corner) on every data pin of
every tile, 12,612 rows a corner. The comparison has not been repeated on
top-route-5.

.. list-table::
   :header-rows: 1

   * - check at the tile pins (top-route-3)
     - abstract minus flat, SS (ps)
     - abstract minus flat, FF (ps)
   * - setup slack
     - +5.1 to +152.9
     - +3.4 to +115.6
   * - hold slack
     - -102.3 to +38.6
     - -83.5 to +18.2

The abstracts are optimistic for setup on every pin. Clock and data
arrivals agree within 4.2 ps, so the error sits in the constraints and
arcs. They carry none of the tile's 5% OCV, and they assume ideal edges at
the pins, while the top of top-route-3 delivers input transitions of up
to about 900 ps and clock transitions of up to 289 ps. There the worst
setup into a tile is +76.6 ps with the abstract and +4.0 ps flat
(``u_tile0/cfg_grad_thr[2]`` at SS), and the worst hold into a tile at FF
is +16.1 ps against +4.7 ps flat.

On the routed top of top-route-5 before its ECO, flat timing misses hold
in ``shift`` by 14.3 ps at FF on a path into a tile
(``u_mux.mux_zst_q[739]`` into ``u_tile5/s01_zst_q[99]``). Hold between
registers inside a tile on the top's tree is +7.0 ps at FF, as in the
tile alone. Timing across the tile boundary must therefore be judged flat
(``make check-flat-timing``), not from the abstract alone. No boundary
path starts or ends at an SRAM, so none of the comparison's figures rests
on the typical-only SRAM views. Shift mode, the typical view and the LEF
were not compared (Tile timing abstracts at SS and FF).

Open misses
-----------

signoff/pending lists these items for the top of top-route-5 after its
closing ECO (commit e9ebbd6, full sign-off run; Top closure run
(top-route-5), Full sign-off of the closing ECO). The tile has none.
Setup and hold pass at SS, TT and FF in both modes, and so do slew,
capacitance, clock slew, port skew, routing, drc and lvs. Sign-off's
open items are the two drop rows; our own flat timing passes in both
modes at both corners.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - ``prop_top:ir:drop/VDD``
     - 1.89% (13.3 mV at ``u_tile7``) against 1.6% at a tile's single
       current node, listed as a fault of the analysis. The top's own
       cells read at most 1.09% (7.6 mV). The own check gives 0.68% at
       the tiles and 1.09% over the top's cells and SRAMs.
   * - ``prop_top:ir:drop/VSS``
     - 2.12% (14.8 mV at ``u_tile0``) against 1.6% at a tile's node, the same fault
       of the analysis. The top's own cells read at most 1.24% (8.7 mV).
       The own check gives 0.62% at the tiles and 1.24% over the top's
       cells and SRAMs.
   * - ``sdc_reference``
     - the top's fourth and closing ECOs and the tile's hand-off SDC
       picked the port budgets' reference register before any
       parasitics; the top's hand-off SDC
       and flat timing now pick it after them (before, the top's named a
       register 19.9 ps after the mean at SS)
   * - ``clock_latency_ports``
     - ``clk`` port registers within 44.2 ps of the mean at SS (53 of
       1,122 beyond 30 ps) and 40.7 ps at FF (19), own script. ``hclk``
       lies within 15.6 ps, the tile within 22.8 ps at SS and 15.5 ps at
       FF.
   * - ``top_cells``
     - 34,983 standard cells against the ceiling of 36,000 (sign-off's
       size check passes), 2,873 of them named hold buffers, far above
       the 1,000 aimed at.
   * - ``top_eco_rounds``
     - a round of the top's ECO takes 36 to 57 minutes on twelve threads
       (3 h 9 min for the fourth ECO, 46 min for the closing ECO),
       nearly all of it detailed routing.
   * - ``top_route_5``
     - the current RTL and clock scripts are routed and through the
       fourth and the closing ECO, with a full sign-off run that leaves
       only the drop rows open.
   * - ``tile_input_slew``
     - 762 first-cell pins behind the tiles' inputs are over the kit's
       320 ps at SS, worst 738.2 ps (``u_tile1/hold2335/A`` behind
       ``u_tile1/in_yst[137]``), on the closing ECO's database (own check
       ``check-flat-slew``). The tile's views set no slew limit at its
       pins and its own sign-off drove them from a BUFx4, so neither
       level's sign-off judges them. A flat top, as a chip's sign-off may
       read it, shows them as slew violations. A further ECO on that
       database (the tile-pin ECO) takes them to 2, but its own sign-off
       fails slew at one standard cell pin (324.4 ps), so the views
       handed over are still the closing ECO's.
   * - ``tile_clock_arrival``
     - the tiles' registers lie 37 to 54 ps after the top's register mean
       at SS, against 30 ps. The tile clock pins arrive 23 to 39 ps after
       their target, and inside the tiles the registers come 14 ps later
       than the view gives. Flat timing, which times those paths with the
       real arrivals, passes.
   * - ``closing_eco_scripts``
     - three faults of the closing ECO's scripts that its run did not
       meet (escaped bus names in the marker report, names already
       taken, markers that start no round) are mended in the scripts;
       the closing ECO's database was built with the scripts as they
       were.
