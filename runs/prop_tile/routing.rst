Tile routing, ECO and sign-off
==============================

Run tile-route-1 took the tile from the clock tree (tile-cts-3 in the
scan and clock-tree record) to GDS with the flow's own settings, and the
ECO then repaired the one path that sign-off failed. The layout below
shows the register columns (red) with the logic between them.

.. image:: routed.png
   :width: 600

Global and detailed routing
---------------------------

Global routing met timing with margin and left no overflow, so we went on
to detailed routing without changes::

    M2   176531   60870   34.48%   0 / 0 / 0
    M3   255691  112736   44.09%   0 / 0 / 0
    Total 939986 231613   24.64%   0 / 0 / 0
    [INFO FLW-0009] Clock clk slack 14.169

Repair after global routing added 19 hold buffers. Detailed routing on
four threads took 26 minutes and went from 5,027 markers after the first
pass to none after the fourth.

Filler placement then stopped::

    [ERROR DPL-0050] No fillers found for RVTN.

The 35 clock gates are the kit's RVT cells, and the platform's filler
list holds only the flavours that synthesis uses. The RVT fillers and
decaps are now in ``FILL_CELLS``.

Sign-off timing and the ECO
---------------------------

Sign-off extracted the routed tile and failed one setup path at SS::

    fail setup/func/SS: -0.005204 ns (at least 0), in_yst[62] to s01_yst_q[62]$_DFF_P_/D

The input path carries three HB2xp67 delay cells. Hold at SS needs them,
because the port's minimum delay of 0 is counted from the mean clock
arrival and the capturing flop is clocked up to 50 ps after the early
edge of that reference. The path takes 231 ps at SS, where hold needs
about 75 ps. The ECO (``flow/prop_tile/eco.tcl``) read sign-off's
parasitics, swapped one cell on that path to SLVT and routed its two nets
again. Its detailed routing still revisits the whole tile and took 20
minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - routed (base)
     - after the ECO
   * - setup slack, func, SS (sign-off)
     - -5.2 ps
     - +10.8 ps
   * - hold slack, FF (sign-off)
     - +7.0 ps
     - +7.0 ps
   * - cells changed
     - 
     - 1 resized, 2 nets routed again
   * - router markers
     - 0
     - 0

The first full sign-off of the ECO's database passed every check but two:

- ``structure``: ``in_mdl[62]`` and ``in_mdl[63]`` are unread. They are
  the reserved model bits, now listed under ``[[allow]]``.
- ``record``: runs/signoff.csv held no row for the tile yet.

We then rebuilt the tile with ``make tile-views`` from synthesis, which
gave the same databases (2,090 hold cells after the tree, the same ECO),
and the second full run gave ``SIGNOFF PASS prop_tile`` with 28 checks
passed.

Figures of that run: 29,288 cells placed, 4,368 um2 of cells (62.3% of
the core), 18.5 mW on the workload, static drop 0.39% against the tile's
0.4% share, clock skew 44 ps, clock slew 47 ps at TT, 133 mm of signal
wire. All 4,687 slice registers are on their sites, and the scan shift
simulation passes all four chains on the final netlist.

Not checked here: the tile's views against flat timing at the top, and
the drop with the top's grid above the tile. The drop is within 2% of
its limit, so a denser workload or a weaker top grid would break it.

Shift constraints
-----------------

Sign-off in ``shift`` held ``scan_en`` at 1 by case analysis. The clock
gates' test enable is wired to ``scan_en``, and with a constant of 1
there OpenSTA drops the gate's rising CLK to GCLK arc, so the registers
behind the 35 gates had no rising clock edge and no path to or from them
was timed. Read on the tile's clock-tree database (``4_cts.odb``) with
``SIGNOFF_MODE=shift`` and the SS views, the constraints of 9e45836 leave
4,692 of the 4,694 registers without a rising arrival. Commit 4c691bf
holds the scan flops' SE pins at 1 instead and leaves ``scan_en`` free,
and the same session then finds none without one.

The tile was rebuilt with these constraints from an empty build
directory on a new machine. The flow does not read the ``shift`` branch,
so the stages repeated the recorded run: 5,027 markers after the first
pass of detailed routing, the ECO's one resized cell, and a final
database whose sha256 begins 0419977d6a0508a5, the source that the
committed abstracts name. Its full ``signoff`` at 5166175 gave::

    PASS  slack        30 of 30 items passed, 287 s
    PASS  rebuilt      2 of 2 items passed, 1 s
    SIGNOFF PASS prop_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup
     - worst hold
   * - ``func`` SS
     - +10.8 ps
     - +25.1 ps
   * - ``func`` FF
     - +166.6 ps
     - +7.0 ps
   * - ``shift`` SS
     - +4,892 ps (``scan_en`` to ``u_gate_s26.u_icg/SE``)
     - +25.1 ps
   * - ``shift`` FF
     - +5,798 ps
     - +7.0 ps (``s17_iso_q`` to ``s18_iso_q``)

Each of the four ``shift`` sessions holds 4,694 SE pins at 1 and times
18,950 endpoints. The timer still checks the D pins behind a constant SE,
so ``shift`` hold repeats ``func`` hold.

The next machine again started with an empty build directory, and the
tile was built once more from the same files (``make tile-views`` with
the default four routing threads, then ``make tile-signoff`` at
4eaf057). It repeated the run above: 5,027 markers after the first pass
of detailed routing, the final database whose sha256 begins 0419977d6a0508a5,
SS and FF views byte for byte the committed abstracts below their
first line, and SIGNOFF PASS with 29 checks and every slack of the
table above the same.

A third new machine started empty too. ``make tile-views`` (default four
routing threads) again gave 5,027 markers after the first pass of
detailed routing, the ECO's one resized cell and the final database whose
sha256 begins 0419977d6a0508a5, with SS and FF views byte for byte the
committed abstracts below their first line. From commit 8527899 the
abstract LEF and the TT view are committed beside them, and the top's
flow reads all four from the checkout instead of from the tile's build
directory. Sign-off's comparison of a LEF is textual, so the first full
``signoff`` (8527899) failed ``rebuilt`` on the LEF's first line alone
(``flow/prop_tile/abstract/prop_tile.lef: differs from
build/flow/prop_tile/views/prop_tile.lef``). Commit 20c66a9 stages the
four files with their first line in the build directory and compares the
committed files with those; its full ``signoff`` gave::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        30 of 30 items passed, 558 s
    SIGNOFF PASS prop_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

with every slack of the table above the same.

A fourth and a fifth new machine started empty as well, at commit
37f3866. On the fifth, ``make tile-eco``, ``make tile-views`` and
``make tile-abstracts`` (default four routing threads, beside the top's
synthesis and global route) again gave 5,027 markers after the first
pass of detailed routing and the final database whose sha256 begins
0419977d6a0508a5, and the staged abstract equals the committed one. Its
full ``signoff`` (``make tile-signoff``, 16 minutes beside the top's
detailed route) gave SIGNOFF PASS with 29 checks, and the ``func`` and
``shift`` slacks of the table above the same (``shift`` setup
+4,892 ps at SS, hold +7.0 ps at FF).

A sixth new machine started empty at commit d050021, which changes only
the top's ECO files. ``make tile-eco``, ``make tile-views`` and
``make tile-abstracts`` (beside the top's synthesis and global route,
65 minutes in all) again gave 5,027 markers after the first pass of
detailed routing, the final database whose sha256 begins
0419977d6a0508a5 and a staged abstract equal to the committed one. Its
full ``signoff`` (``signoff run signoff/prop_tile.toml -j 3``, beside the
top's detailed route) gave SIGNOFF PASS with 29 checks and the same
slacks (``func`` setup +10.8 ps at SS, ``shift`` setup +4,892 ps at SS,
hold +7.0 ps at FF in both modes).
