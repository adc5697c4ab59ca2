Project checks
==============

The sign-off command judges function, timing and layout at each level,
but five targets of the specification are not measured by it: the SLVT
share, the utilization, the clock arrival at the port registers against
the specification's own figure, timing across the hierarchy, and the slew
that the top brings to the first cells inside each tile. We
check each of them with a short OpenROAD or OpenSTA script under
``scripts/``. Every script prints its figures (``FIGURE name value``
lines), then a PASS or FAIL line, and exits non-zero on FAIL. A missing
database, netlist, SPEF or Liberty file, a report that cannot be read
and a register without a clock edge are failures too.

The scripts only read the flow's results. Their make targets never build
a stage, so a level that has not reached its final database fails with
the missing file named. Logs go to ``build/checks`` (``CHECKS_BUILD``).

.. list-table::
   :header-rows: 1

   * - target
     - script
     - limit
     - reads
   * - ``check-slvt-tile``, ``check-slvt-top``
     - ``slvt_share.tcl``
     - at most 28% of the cells
     - final database
   * - ``check-utilization-tile``, ``check-utilization-top``
     - ``utilization.tcl``
     - 58% (tile), 50% (top)
     - floorplan and final databases
   * - ``check-port-clocks-tile``, ``check-port-clocks-top``
     - ``port_clocks.tcl``
     - 30 ps from the mean arrival
     - final database and SPEF, SS and FF
   * - ``check-flat-timing``
     - ``port_reference.tcl``, then ``flat_timing.tcl``
     - setup and hold slack of at least 0
     - final netlists and SPEF of both levels, the tile's Liberty view,
       SS and FF, ``func`` and ``shift``
   * - ``check-flat-slew``
     - ``flat_slew.tcl``
     - the kit's 320 ps at every pin of the flat top
     - final netlists and SPEF of both levels, SS, ``func``
   * - ``check-ir-top``
     - ``ir_top.tcl``
     - 1.6% static drop at the top, at its own cells and at the tiles
     - final top database; power report and feed points of the top's
       full sign-off run; the tile's power from its own run

``make checks`` runs them all and ``make checks-fails`` runs the
failure cases below. The final files are those that sign-off judges,
the ECO variant of the tile and the closing ECO's (eco2) of the top
(``CHECKS_TILE_FINAL``, ``CHECKS_TOP_FINAL``), and the floorplans come
from the base variant.

SLVT share
----------

The specification allows SLVT cells (``*_ASAP7_75t_SL``) for at most 28%
of the cells at each level (Caruaru-PROP specification, Budgets). The
script counts instances on the final database, by count and not by area.
Tap cells, fill and decap cells (LEF classes CORE WELLTAP and CORE
SPACER) and macros are left out, and the tiles at the top too, because
each tile is judged at its own level. The output gives the LVT and RVT
counts beside the SLVT count. A standard cell whose name carries no
threshold fails the check, since the share cannot then be decided.

The check does not weigh cells by area or by their place on critical
paths.

Utilization
-----------

The tile is sized for 58% and the top for 50% (Caruaru-PROP
specification, Floorplans). At the tile the figure is the cell area of
the synthesized and scan-swapped netlist over the core area, as the
outline script computes it. At the top it is the standard cell area
plus the area of the SRAMs and tiles, each by its outline, over the core
area. Taps, fill and decaps are left out at both levels.

The specification gives the figure as a whole percent and no tolerance,
so the script holds the floorplan's figure to that whole percent (57.5%
to 58.5% at the tile, 49.5% to 50.5% at the top). Repair, the clock
tree and hold buffers add cells after the floorplan, so the final
figure is printed and the final core is held to the floorplan's core,
which shows that the outline judged is the outline built. The output
says what is compared.

The check does not look at local density or at the placement density
setting.

Top floorplan
-------------

Streams enter the top on the west edge, results leave on the east edge,
AHB-Lite is on the north edge, and the channels between the tiles are
at most 10 um wide (Caruaru-PROP specification, Floorplans).
``check-top-floorplan`` reads the final top and gives each ``s_*``,
``m_res_*`` and ``ahb_*`` pin the die edge nearest its shapes. It then
sorts the eight tiles from south to north, requires each to stand above
the one before, and prints every channel, failing on one wider than
10 um or a tile that overlaps the one below. The clock, reset and scan
pins have no side in the specification and are not judged.

Port register clocks
--------------------

The port budgets count from the mean clock arrival at the registers
(the SDC's ``at_mean_arrival``). Tile and top registers must share one
mean arrival within 30 ps (Caruaru-PROP specification, Clocks and
scan). The limits files give no figure for port register skew, so that
30 ps is the limit.

For each clock of the level (``clk``, and ``hclk`` at the top) the
script reads the final database with its SPEF at one corner a session,
in functional mode on the built tree, and reports:

- the mean arrival over all registers of the clock, which is the
  insertion delay that the budgets rest on, beside the SDC's own
  ``mean_clock_arrival``;
- the registers that an input port reaches with no register between,
  and those that reach an output port, with their arrival range and
  mean;
- the largest distance of a port register from the mean, with the five
  furthest registers.

Each arrival is taken midway between the early and the late one, as
the SDC takes it. A port register more than 30 ps from the mean fails
the check. So does a clock with registers on its falling edge, which the
script does not measure, and a driver with loads but without
parasitics.

Shift mode is not checked, because its budgets of 3.0 ns at 10 ns leave
any skew of the tree far behind. At the top the tiles are blocks, so
their registers count at the tile's own run and not in the top's mean.
The agreement of the two levels' means is seen only in flat timing.

Flat timing
-----------

Flat timing must meet, with setup and hold slack of at least 0 in
every mode and at both corners. The script reads the top's final
netlist and the tile's final netlist together in OpenSTA and links them
at ``prop_top``, so that every path into, out of and inside a tile runs
through the tile's own cells. The kit's LVT and SLVT Liberty and the RVT
sequential and buffer views are read for the corner, as in the flows,
with the SRAMs' typical views. The tile's abstract Liberty is read only
by the reference session (below).

The top's SPEF is read for the top's nets and the tile's SPEF once for
each of the eight instances (``read_spef -path``). The top's SDC, as
the reference session writes it, is read with ``SIGNOFF_MODE`` set, and
it sets the derates that sign-off
requires, 5% early and late on cells and nets and 10% on the SRAMs. One
session covers one mode and one corner, so ``check-flat-timing`` runs
four sessions (``check-flat-timing-func-slow`` and so on) and may run
them in parallel with ``-j 4``.

Each session reports the worst setup and hold slack over every path
group, and the worst hold slack between two registers of one tile, with
start and end points. The ten worst paths of each kind go to
``build/checks/flat_MODE-CORNER/``. The session fails on a negative
slack, on a driver with loads but without parasitics, and on a register
whose active clock edge has no arrival.

That last rule matters in shift mode. With a constant of 1 on its test
enable, the ICGx1_ASAP7_75t_R clock gate loses its unconditional CLK to
GCLK arcs in the timer, and its conditional arcs are for the falling edge
only. Every register behind the gate then has no rising clock edge, and
none of its paths is timed. Both levels' SDCs therefore hold the scan
flops' SE pins at 1 in shift mode and leave ``scan_en``, and with it the
gates' test enable, free. The session reads them as they are. Until
commit 4c691bf the SDCs held ``scan_en`` itself, and the session moved
the constant to the SE pins on its own. The figures below come from
that version, and the session has not yet run with the new SDCs, which
hold the same pins.

Flat timing does not replace the levels' own sign-off. It checks no
slew, capacitance or fanout, no unconstrained endpoint and no
exception, and it uses the flow's extracted SPEF of each level
(``CHECKS_FLAT_TILE_SPEF`` names another tile SPEF).

The SDC picks the register that the port budgets refer to, the one
nearest the mean clock arrival, when it is read. Read in the flat
session, before the parasitics and with the tiles' registers among the
rest, it picked one that lay at 393.9 ps at SS once the parasitics were
read, 70.7 ps ahead of the top's own registers' mean (464.6 ps), which
the specification's budgets count from (closing ECO of top-route-5).
Hold from the input ports and setup to the output ports were then judged
about 70 ps harder, and setup from the input ports and hold to the
output ports about 70 ps easier, than specified; the stream inputs'
hold missed by 13.5 ps at SS. So a session of its own now resolves the
references first (``scripts/port_reference.tcl``): it reads the top's
netlist with the tile's Liberty view for the corner, the top's SPEF, the
SDC in the session's mode and the SPEF again, reports each clock's mean
and reference register, and writes the SDC with the reference pins
named, which the flat session reads instead of the top's SDC. Under
``sta`` the SDC's procedure cannot tell the macros, so the clock pins of
the 20 SRAMs and of the 8 tiles' views count in the mean there, unlike
in sign-off (464.4 against 464.9 ps
at SS on the closing ECO's database). The references that it reports
are read back from the SDC that it wrote. On the
same database the ``clk`` reference then lies at the mean (464.4 ps
against 464.4 ps at SS, 289.6 against 289.6 ps at FF), and flat timing
passes in both modes at both corners. The reference session fails on a
missing input, and ``check-flat-timing-fails`` runs it without the
tile's view.

Flat slew
---------

Sign-off's slew check at the top ends at the tile's pins, and the
tile's Liberty views give those pins no slew limit, so nothing there
holds the top's wires into a tile to any figure. The tile's own sign-off
drives each input from a BUFx4 (its SDC), so the cells behind the
tile's inputs are judged there with a strong driver beside the pin, not
with the top's wires. The slew that reaches those first cells is
therefore judged by this check, against the kit's limit
(``max_transition`` of 320 ps in every cell's Liberty).

``flat_slew.tcl`` loads the flat top as flat timing does (both final
netlists, the top's SPEF and the tile's once for each instance, the
top's SDC in ``func``), at SS, where slews are longest. It lists every
leaf pin that a tile input pin reaches with no cell between, with its
slew, in ``build/checks/flat_slew/first_cells.tsv``, and counts the pins
of the whole flat design that are over their Liberty limit
(``report_check_types -max_slew -violators`` goes to ``max_slew.rpt``
beside it). It fails on a first-cell pin over 320 ps and on any pin over
its limit. ``check-flat-slew-fails`` runs it with every resistance and
capacitance of the top's SPEF three times its value.

The check reads the flow's extraction, not sign-off's, and judges one
corner and one mode. It does not judge capacitance or fanout, which the
levels' sign-off runs judge at each level's own pins.

Static drop with the tiles spread
---------------------------------

Sign-off's drop analysis draws each tile's whole current (18.47 mW, from
the tile's own run) at one node at the tile's centre, on the tile's M6
pin straps. Its report of the final top of run top-route-3 shows it: in
``ir/VSS.current.csv`` 1.7 mA leaves the node (280.26, 41.649) of
``u_tile0`` along each M6 segment, and the drop it gives there (15.6 mV
on VSS, 13.4 mV on VDD at ``u_tile7``) is that node's spreading
resistance through the tile's own straps, while the top's cells round
the tiles read under 1 mV. The tile's own drop (0.39%) is judged in the
tile's run; at the top the figure that counts is where the tile's pins
meet the top's grid. The two add through the hierarchy: on the tile of
run tile-route-1 and the top of run top-route-3, the tile's own drop plus
the own check's worst drop at the tile parts is 1.06% on VDD and 0.99% on
VSS, against the specification's 2%. On the routed top of run
top-route-5 (before its ECO) the same sum is 0.68% + 0.39% = 1.07% on VDD
and 0.62% + 0.39% = 1.01% on VSS, against 2%, and it is the same after
the third ECO (0.675% and 0.621% at the tile parts; over the top's own
cells 1.09% on VDD and 1.24% on VSS, where the VSS row segment beside
``u_prv1.u_ram`` read 1.95% before the ECO added its via stacks).

signoff 1.6d behaves the same once the tile's power is given to it. It
no longer takes that power by itself: without an entry for ``prop_tile``
under ``[power] macro_mw`` it sets each tile's power to 0 (``u_tile0``
to ``u_tile7`` at 0.0 W in ``ir/VDD.tcl``), and on the final top of
top-route-3 with the current bump map its worst drop was then 1.22% on
VDD and 1.13% on VSS, both at top cells, with none of the tiles' 148 mW
in the grid. With the entry (18.47 mW, now in signoff/prop_top.toml) the
same database reads 1.92% on VDD at ``u_tile7`` and 2.23% on VSS at
``u_tile0``, at the tile nodes as before, and the routed top of
top-route-5 reads 1.89% and 2.12% at the same nodes, before its ECOs and
after the third. The entry stays, since a grid
without the tiles' current is not the design's.

``ir_top.tcl`` cuts each tile, in a scratch copy of the final database,
into 32 parts (8 columns, 4 rows), each a block with the pieces of the
tile's supply pins over it and a 32nd of the tile's power, and solves
the grid with OpenROAD's analyzer, fed at the same points as sign-off
(``signoff/prop_top.bumps.toml``) and with each instance's power from
the top's sign-off power report plus the SRAM powers that the
specification's limits add. It judges the worst drop over the top's own
cells and SRAMs and over the tile parts, each against 1.6%. Resistances
are the database's; M8 and M9 are raised to M7's value. It stands in
for sign-off's figure at the tiles only; the drop over the top's own
cells is sign-off's to judge, and the check reports it as a cross-check.

Common clock path (report)
--------------------------

``make report-common-clock`` (``scripts/common_clock.tcl``) is a report,
not a check: it has no limit and no failure case. It reads the final
top's database and SPEF at SS in ``func``, with the tile's Liberty view,
and takes the worst setup paths (200 by default, ``COMMON_PATHS``) from
the SRAMs to the mux registers and from the mux registers to the tiles.
For each it traces both clock pins up the tree to the clock port, finds
the last net that the two share, and prints that net's latency as a
share of the mean of the launch and capture clock latencies: the part
of the clock path that 5% OCV does not derate on that path. At a tile the
capture clock pin is the tile's pin, so the tile's own insertion delay,
which OCV derates too, is not in that figure. A missing input, a path
group with no path or a clock pin with no arrival stops it with an error.

Failure cases
-------------

Each check is seen to fail once on a bad input built into
``build/checks``. The target runs the check, requires a non-zero exit
and looks for the expected FAIL line.

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - expected failure
   * - ``check-slvt-fails``
     - final tile with every third LVT cell swapped to its SLVT twin
       (``tests/cases/slvt_swap.tcl``)
     - share above 28%
   * - ``check-utilization-fails``
     - tile floorplan with every tenth cell removed
       (``tests/cases/utilization_thinned.tcl``)
     - floorplan figure does not round to 58%
   * - ``check-port-clocks-fails``
     - final tile with the two clock buffers nearest to ``adv_q``
       swapped to HB4xp67_ASAP7_75t_L, nets unchanged, so that the SPEF
       still fits (``tests/cases/port_clock_slow.tcl``)
     - port registers more than 30 ps from the mean
   * - ``check-flat-timing-fails``
     - tile SPEF with every resistance and capacitance five times its
       value (``tests/cases/spef_scale.py``)
     - negative setup slack in ``func`` at SS
   * - ``check-flat-slew-fails``
     - top SPEF with every resistance and capacitance three times its
       value (``tests/cases/spef_scale.py``)
     - first-cell pins over 320 ps
   * - ``check-ir-top-fails``
     - every power three times its value (``IR_SCALE=3``)
     - drop over 1.6% at the tiles on VDD
   * - ``check-top-floorplan-fails``
     - final top with ``u_tile4`` moved 3 um north in the check's own
       session (``FLOORPLAN_MOVE``)
     - channel below ``u_tile4`` wider than 10 um

What has been run
-----------------

The tile's checks and the first three failure cases were run on the
tile's ECO database (``make checks`` targets for the tile, with
``CHECKS_BUILD`` outside the flow's folders). The top's checks, flat
timing in both modes at both corners and the flat-timing failure case
were run on the final top of run top-route-3 (its ECO database of commit
61e61f7; the checks ran at commit 8bb754c) with the tile's ECO netlist and SPEF in each of the eight
instances.

.. list-table::
   :header-rows: 1

   * - check
     - prop_tile
     - prop_top
   * - SLVT share
     - 1,167 of 29,288 cells, 4.0%
     - 3,676 of 40,917 cells, 9.0% (pass)
   * - utilization
     - 57.8% at the floorplan, 61.9% final, same core
     - 50.1% at the floorplan, 50.7% final, same core (pass)
   * - port registers, SS
     - mean 233.0 ps, 387 port registers within 22.8 ps
     - clk: mean 567.3 ps, 1,113 port registers within 182.4 ps, 740 of
       them more than 30 ps off (fail); hclk within 6.2 ps
   * - port registers, FF
     - mean 133.9 ps, 387 port registers within 15.5 ps
     - clk: mean 359.1 ps, within 155.0 ps, 446 more than 30 ps off
       (fail); hclk within 6.2 ps
   * - flat timing, ``func`` SS
     - (in the top's run)
     - setup -26.5 ps (fail), hold +6.2 ps, hold inside a tile +25.0 ps
   * - flat timing, ``func`` FF
     - (in the top's run)
     - setup +126.9 ps, hold +1.0 ps, hold inside a tile +6.9 ps (pass)
   * - flat timing, ``shift`` SS
     - (in the top's run)
     - setup +731.3 ps, hold +19.3 ps, hold inside a tile +25.0 ps (pass)
   * - flat timing, ``shift`` FF
     - (in the top's run)
     - setup +827.9 ps, hold +1.0 ps, hold inside a tile +6.9 ps (pass)
   * - static drop, tiles in parts
     - (judged in its own sign-off run, 0.39%)
     - VDD 1.22% over the top's cells, 0.67% at the tiles (pass); VSS
       1.76% over the top's cells (fail, 12.3 mV at the west edge), 0.64%
       at the tiles
   * - top scan shift
     - (its own four chains, tile bench)
     - 37 of 37 chains pass on the ECO netlist
   * - failure cases
     - all three fail as expected (35.9% SLVT, 52.0% utilization,
       146.1 ps off the mean)
     - flat timing with the tile's SPEF scaled fails (setup -940.2 ps);
       the scan test with two SI nets swapped fails (35 passed, 2 failed);
       the drop check with every power tripled fails (VDD 2.00% at the
       tiles)

On the closing ECO's database of top-route-5 (commit e9ebbd6; build
directories build/checks_eco10, and build/checks_ref for flat timing
with the reference session), the top's checks give:

- SLVT share and utilization pass (50.1% at the floorplan, 50.6%
  final);
- port registers: ``clk`` within 44.2 ps of the mean at SS and 40.7 ps
  at FF (fail against 30 ps), ``hclk`` within 15.6 and 9.2 ps;
- flat timing passes: ``func`` SS setup +4.4 ps and hold +11.9 ps,
  ``func`` FF hold +1.4 ps, ``shift`` SS hold +11.9 ps and FF +1.4 ps,
  hold inside a tile +25.1 ps at SS and +7.0 ps at FF. Before the
  reference session, the same database missed hold at SS by 13.5 ps;
- the drop with the tiles in parts passes (VDD 1.09% over the top's
  cells and 0.68% at the tiles, VSS 1.24% and 0.62%);
- the top's scan shift passes all 37 chains;
- the flat-timing failure cases fail as expected (setup -940.2 ps with
  the tile's SPEF scaled; the reference session without the tile's
  view);
- flat slew, run later on the same database (``make check-flat-slew``,
  build/checks), fails: 762 of the 6,024 first-cell pins behind the
  3,024 tile input pins are over 320 ps, behind 762 tile pins, worst
  738.2 ps at ``u_tile1/hold2335/A`` behind ``u_tile1/in_yst[137]``; they
  are the flat design's only pins over their limit. With the top's SPEF
  tripled it fails on 1,844 first-cell pins (5,419.7 ps at the same pin).

On the tile-pin ECO's database (run top-route-5 tile-pin ECO, build
directory build/checks_eco3, with ``CHECKS_TOP_FINAL`` pointed at it),
SLVT share (11.2%), utilization (50.7% final) and flat timing in both
modes at both corners pass (``func`` SS setup +40.9 ps, hold +6.5 ps; FF
hold +1.8 ps; hold inside a tile +7.0 ps at FF). The port-register
clocks fail (43.4 ps at SS, 41.3 ps at FF), and so does flat slew, with
2 first-cell pins over 320 ps (365.2 ps at ``u_tile1/hold3476/A``) and
one standard cell pin (``place26036/A``, 324.4 ps). The top's scan shift
passes all 37 chains on its netlist.

The top floorplan check was first run on the floorplan of the release
rebuild (commit 121a5fb, the floorplan of top-route-5 built again),
which is where the pins and tiles are fixed. It passes: 905 ``s_*``
pins on the west edge, 131 ``m_res_*`` on the east edge, 84 ``ahb_*``
on the north edge, and channels of 8.29 to 8.48 um between the tiles.
With ``u_tile4`` moved 3 um north it fails on an 11.29 um channel. It
has not yet run on a final top.

The failing figures are listed in signoff/pending
(``clock_latency_ports``, ``tile_input_slew``). The drop check ran on the final top of
top-route-3, on the third ECO's database and on the closing ECO's
database of top-route-5, each with the power report of its full
sign-off run.
