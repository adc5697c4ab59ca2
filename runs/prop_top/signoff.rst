Top sign-off run
================

``signoff run signoff/prop_top.toml -j 8 --record`` on the final top of
run top-route-3 (its ECO database and GDS, flow files of commit 61e61f7,
sign-off configuration of 94257ca), both modes, signoff 1.6d. Verdict::

    SIGNOFF FAIL prop_top (not signed off): 25 passed; failed: ir, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of the failing checks::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 71 pins over; worst _31564_/A 0.3757 ns (at most 0.32)
            fail slew/shift/SS: 71 pins over; worst _31564_/A 0.3757 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.026343 ns (at least 0), u_seq.sram_oldest_q[8]$_DFF_P_/QN
                 to u_mux.mux_zst_q[409]$_DFF_P_/D; 2 of 17148 endpoints miss, by 0.03081 ns in all
    FAIL  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.18176 ns (at most 0.05), scan_pipe_in_q[19]$_DFF_P_/CLK
                 at 0.7497, mean 0.5679; 650 of 1111 port registers over
            fail slew/func/TT: 248.14 ps (at most 60), scan_pipe_in_q[19]$_DFF_P_/CLK; 19 of 4618 pins over
            fail port_skew/func/TT/clk: 0.16434 ns; port_skew/func/FF/clk: 0.15467 ns
            fail slew/shift/TT: 248.14 ps, 19 of 4618 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.9211 % (at most 1.6), 13.4 mV at u_tile7 (280.26, 527.793)
            fail drop/VSS: 2.2266 % (at most 1.6), 15.6 mV at u_tile0 (280.26, 41.649)

Passing checks, with their times in the run: lock, size, structure,
crossings, placement, design, equiv, grid, bench, parasitics, corners,
coverage, rtl, gatesim (420 s), power (318.2 mW, each tile counted with
its own run's 18.47 mW), lvs (metal and vias traced to the cells' pins;
SRAMs are black boxes), constrained, exceptions, sdc, macros, mutants
(1,077 s), routing (1,627 s), drc (441 windows, 2,857 s), levels (the
tile's own full run passes on the same GDS and RTL) and goals. Hold
passes in both modes at SS and FF (worst +0.96 ps). The run's figures
are in runs/signoff.csv.

Causes as read from the reports: the setup path is a rotation-mux select
line (runs/prop_top/routing.rst, ECO); the slew misses appeared in the
ECO's reroute, after a repair timed on the parasitics from before it; the
clock misses sit at scan pipeline registers placed between pin and tile,
which share a leaf buffer with sinks 70 um away; the drop is worst over
the tiles. Each is listed in signoff/pending.

The drop at the tiles, read afterwards from the same run's
``ir/VSS.current.csv``: the analysis draws each tile's whole 18.47 mW at
one node at the tile's centre on its M6 pin straps (1.7 mA leaves
(280.26, 41.649) of ``u_tile0`` along each M6 segment), so the figure
that it gives at the tiles is that node's spreading resistance through
the tile's own straps. Over the top's own cells the same run's voltage
report reads at most 8.6 mV on VDD (1.22%) and 12.3 mV on VSS (1.76%),
both at the clock delay buffers on the west edge. signoff/pending lists
``drop/VDD`` as a ``tool:`` row, with the own check ``check-ir-top``
standing in (doc/checks.rst), and ``drop/VSS`` as a miss of the design.
