Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below gives the failing
case, its severity, the fix that the specification now carries, and the
test or run that covers it. Rows R1 to R9 come from the first review of
the plan, rows C1 to C4 from a second reading of the same plan, and rows
D1 to D6 from a review of the changes made for the top's closure (Mux
selects, Advance and result back-pressure, Clocks and scan, Budgets),
in which the reviewer had only the requirements and the changed
sections. Rows E1 to E8 come from a review of the top ECO's clock and
hold edits (Clocks and scan, the bullets on far-leaf buffers, the
routed branches and hold from an input port), with the two ECO scripts
that carry them; they were found after the ECO run of top-route-5 had
started, so a fix in a script waits for the next ECO run.
Rows F1 to F5 come from a review of the long leaf wires (Clocks and
scan, the bullet after the far-leaf buffers) and its section of
``clock_balance.tcl``, read with the probe logs and the log of the ECO
run that carries it; they too were found after that run had started.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The advance also fell when a buffer was not ready, so no plane could
       be written at a sweep's start, and the last result beats of a sweep
       stayed inside the tiles until more wavefield arrived.
     - high
     - The advance falls only for result back-pressure and reset.
       Readiness only decides ``in_valid``, so the pipeline drains through
       empty beats.
     - top bench ``drain`` and ``workload``
   * - R2
     - The SRAM output register is not gated, so a one-cycle stall lost
       the word on the output, and a fill could overwrite word 0 before
       the mux took column 39.
     - high
     - Read macros keep ``ce_in`` high and the address fixed while the
       advance is low. A buffer is released only after the mux register
       holds its last word. The macro models drive X after an idle cycle.
     - top bench ``backpressure`` and ``handover``
   * - R3
     - One gate per stage on advance and stage valid repeats the last cell
       of a block row or never wakes an empty stage, and a synchronous
       reset cannot reach a gated flop.
     - high
     - Valid flags on the advance alone, window and hold line on advance
       and ``in_valid``, data on advance and incoming valid, reset ORed
       into every enable.
     - tile bench (128 results a plane in every run), tile bench ``reset``
   * - R4
     - A 32-plane brick needs 40 input planes, so a figure taken inside
       one brick overstates the throughput.
     - medium
     - The sweep depth N is programmed and the halo planes are paid once
       per sweep. ``plane_cycles`` is measured over a 16-plane sweep.
     - top bench ``workload`` (``FIGURE plane_cycles``)
   * - R5
     - A reset of one domain alone reset one half of a toggle handshake,
       which loaded a reset value into the running engine or lost a
       completed write.
     - high
     - Either reset clears both halves. Accesses behind clk answer ERROR
       during ``rst_n``. Status is sent again after ``ahb_hresetn``, and
       each sweep carries its own configuration.
     - top bench ``resets`` and ``reset_sweep``
   * - R6
     - With ``ahb_hresetn`` through a synchronizer, a transfer in the first
       cycle after release met an internal reset and was lost with OKAY.
     - medium
     - The deassertion of ``ahb_hresetn`` is taken from the pin and timed
       as an AHB-Lite input. Its assertion acts through one register, so
       every hclk flop sees it on the same edge.
     - top bench ``resets`` (access in the first cycle after each reset)
   * - R7
     - A plane-buffer column draws about 1.5 W/mm2, and single-point feeds
       on a 50 um bump grid gave 2.6% of drop against a 1.5% share.
     - high
     - Bumps are modelled as pad footprints on the M9 straps, M8 and M9
       are widened over the plane columns, and the limit is split 0.4% in
       the tile and 1.6% at the top.
     - tile: full ``signoff`` run, static drop 0.39% against 0.4%; top:
       full ``signoff`` run with the bump feed (run top-route-3 after its
       ECO), power passes and the static drop is 1.92% on VDD and 2.23%
       on VSS against 1.6%, worst over the tiles; listed as pending
   * - R8
     - Hold repair on 5,048 fakeram inputs could add 5,000 to 10,000
       buffers and pass the top's cell estimate.
     - high
     - SRAM clock pins hang about 30 ps ahead of the register mean. Stream
       inputs have no skid entries. The top is counted at its first
       synthesis.
     - top synthesis cell count in the run table (22,479 at 1b3f144);
       after the tree of run top-route-2 the SRAM clock pins are 543 to
       640 ps against a register mean of 593 ps, and repair added 2,094
       hold buffers, 1,024 more for the result gate and 1,289 at global
       route (4,407), so the top has 40,564 cells against the ceiling of
       36,000; the final top of run top-route-3 has 40,917 after 285 more
       hold buffers in its ECO; listed as open (top clock tree record)
   * - R9
     - Choosing ``ANGLE_W`` for a cell count could look like logic added
       for size and changes the bit-exact model after the RTL exists.
     - medium
     - The model and the RTL take ``ANGLE_W`` as a parameter from the
       start, and the model's error is tabulated for every width.
     - model error table, tile bench at the chosen width
   * - C1
     - The oldest plane buffer was released only after its last word at
       column 39, so its refill could not finish before it was read again
       and a plane took at least 161 cycles.
     - high
     - Off-centre planes are read only for columns 4..35. The oldest
       buffer is released after word (3, 35) and the newest is first read
       at (0, 4), which leaves eight cycles for the handover.
     - top bench ``workload`` (160 cycles a plane) and ``handover``
   * - C2
     - A queued sweep could start while cells of the previous sweep were
       still in the tiles and change their gradient threshold.
     - high
     - A sweep starts computing and applies its threshold only after the
       previous sweep's last result has left the tiles.
     - top bench ``queued``
   * - C3
     - After one reset alone, the AHB-Lite registers and the clk-side
       configuration could disagree, so the next sweep used a stale plane
       count or threshold.
     - high
     - The hclk side sends the whole configuration again when either
       reset ends, and a START waits until it is acknowledged.
     - top bench ``reset_sweep``
   * - C4
     - ``ahb_hresetn`` falling just before an hclk edge cleared the request
       toggle, and the toggle could reach clk before the reset did, which
       is a false request.
     - high
     - When a reset is seen, new requests stop on that edge but the toggle
       and held data stay for two more cycles. ``ahb_hresetn`` is seen
       through one register, so every flop that a transfer start loads
       sees it on the same edge. The minimum reset lengths include these
       cycles.
     - top bench ``reset_sweep`` (in RTL simulation, which has no path
       delays), crossing bounds in the constraints, and ``make test-race``
       with a synchronizer model that resolves a cycle late
   * - D1
     - By the text, a stop of ``m_res_tready`` decided one cycle after a
       go still lets four more beats into the skid buffer, which with the
       output register makes six beats for five places.
     - high
     - The RTL stops the pushes one cycle sooner than the text said:
       three beats arrive after a stop, and one more from the last go,
       so the five places are exactly enough. The text now counts them
       so. A copy with one more advance register fails the bench's first
       stall.
     - top bench ``skid`` (1,920 stalls of 1 to 12 cycles over all 160
       phases of a plane, sweep ends and pulse patterns)
   * - D2
     - The text's own SRAM-lead trials (30 ps and 80 ps) showed almost
       no gain at FF, so 100 ps was not shown to close the write hold.
     - high
     - The 80 ps trial had its pads at the macros' origin, 80 um from the
       pins, and is not comparable. The specification now gives the
       figures of the run with 100 ps: write hold into the plane buffers
       +18.3 ps at FF, write setup +105.8 ps and the read path +297.5 ps
       at SS, after the tree and before repair.
     - run top-route-4 after the tree (runs/prop_top/clock_tree.rst)
   * - D3
     - The SRAM lead takes 100 ps from every path into an SRAM, while the
       text still gave the macro controls a whole cycle.
     - medium
     - The lead and its cost on the write paths are stated with the
       measured slack (D2). The paths into the SRAMs are timed by the flow
       and by sign-off like every other path.
     - run top-route-4, timing reports after the tree and global route
   * - D4
     - The text did not show that ``m_res_tready`` closes into
       ``res_out_q`` with its 550 ps budget once its select fans out to 130
       registers.
     - medium
     - After the tree of run top-route-4 the path missed by 69.2 ps at
       SS: one select's buffer chain spanned the 540 um of the east edge,
       and a fence of the registers around the port failed detailed
       placement in the crowded east strip. The RTL now gives each 16-bit
       lane its own copy of the output valid and so its own select beside
       its pins (specification, Advance and result back-pressure). After
       the tree of run top-route-5 the worst path from ``m_res_tready``
       meets setup by 42.2 ps at SS (placement parasitics), and routed,
       before the ECO, by 12.4 ps at SS (sign-off at stage base, into
       ``res_out_q[18]``, whose branch the routed tree clocks 69 ps before
       the mean).
     - top bench (all runs, ``skid`` among them), coverage and mutants on
       the changed RTL; run top-route-5 after the tree
   * - D5
     - The 20 ps lead of the input-port branches cannot cancel the OCV on
       their hold from the port, and the text did not give the hold delay
       it is sized against.
     - low
     - The specification gives the hold delay (0, against the register
       nearest the mean) and says the lead lowers the OCV cost rather
       than cancels it. The rest is repaired by hold buffers.
     - run top-route-4 after the tree (about 850 input-port hold
       endpoints, runs/prop_top/clock_tree.rst)
   * - D6
     - One free tree per region can mix input-port registers with others,
       and the text did not say which lead such a branch takes.
     - low
     - A branch takes the input-port lead when more than half of its
       registers take a port through buffers only (specification, Clocks
       and scan).
     - ``cts_repair.tcl``; port-skew figures of run top-route-4
   * - E1
     - A gated branch is moved at its clock gate's CLK pin, so taking pads
       out moves the gate's own edge earlier and takes the same time from
       its enable's setup; the edit reads no enable slack.
     - medium
     - Open in the script. The enable checks are setup and hold checks
       like any other, so round 0's extraction and the repair rounds time
       them, and sign-off's slack check judges them.
     - ECO run of top-route-5 (round 0 extracted: no setup miss),
       sign-off slack
   * - E2
     - A far-leaf buffer whose parent is a branch's root would take its
       input from a net that a removed pad destroys, or from ahead of
       added pads.
     - medium (latent)
     - Open in the script: the net is to be taken after the pad edits, and
       a parent that is a root or a pad skipped. In the ECO run of
       top-route-5 the four parents are inner tree buffers
       (``clkbuf_2_0__f_clk_free_scan1`` and the like), so the case did not
       arise.
     - ECO log of top-route-5 (FLW-0940 lines)
   * - E3
     - Moving a far-leaf buffer up a level saves one buffer's delay, while
       its long wire moves onto the upper net, so the gain is assumed.
     - low
     - Round 0 extracts and times the result, and sign-off's port-skew
       check judges it.
     - sign-off clocks
   * - E4
     - Arrivals and steps are read at SS only, while the port-skew limit
       holds at FF too, where a pad gives about 0.55 of its SS delay.
     - medium
     - Open in the script (a second corner in the plan). Sign-off's
       port-skew check at TT and FF judges the result.
     - sign-off clocks
   * - E5
     - A branch whose chain has fewer pads than the edit wants is clamped
       without a warning.
     - medium
     - Open in the script (a warning with the remainder). In the ECO run
       of top-route-5 no branch was clamped: every branch that lost pads
       kept at least two.
     - ECO log of top-route-5 (FLW-0940 lines)
   * - E6
     - A step of up to 30 ps can leave an input-port branch 15 ps from its
       target, which leaves little room on the early side of the window.
     - low
     - Sign-off's port-skew check judges the result.
     - sign-off clocks
   * - E7
     - The step divides the chain's whole delay, with its last net, by
       the number of pads, so a chain far from its pin gets a step larger
       than one pad gives.
     - low
     - Open in the script (the pads' own delay as the step).
     - ECO log of top-route-5 (steps of 16.9 to 25.5 ps)
   * - E8
     - The text and the scripts differed: an optional later target mean
       for the tiles that the text does not give, the setup margin that
       the hold sizing keeps, and registers counted as port-fed through
       any logic where the table says through buffers.
     - low
     - The later target mean is unset in the ECO's settings and goes from
       the script with the next change. The text now names the ECO's
       setup margin (20 ps, ECO_SETUP_MARGIN). Counting through any logic
       stands on the routed top, where hold buffers of other types and
       load-enable muxes lie between a port and its register, and the
       text says so.
     - the top ECO's settings (make top-eco)
   * - F1
     - The split is timed on placement estimates, in which the wire that
       still runs from the old driver to the new buffer's input counts
       almost nothing (``clk_split_0/A`` read 17.3 ps of slew in the probe
       while a register 7 um from the driver read 42.1 ps), so a choice of
       feed made on those arrivals, and the branch pads that follow, rest
       on figures that the routed wire may raise by 10 to 20 ps (a
       reasoned estimate).
     - medium
     - The split is now always a repeater on the same net, so no choice
       rests on the estimate. The pads still do: round 0's extraction
       times the result, and the repair rounds and sign-off's port-skew
       and hold checks judge it.
     - ECO run of top-route-5 (fourth ECO), sign-off clocks and slack
   * - F2
     - Sizing the ``clk_gated_14`` upper driver up to BUFx16f takes only
       4 to 5 ps off its leaf-buffer inputs (worst 323.2 to 318.8 ps at SS
       in the probe), because the 60 to 70 um wire sets their slew; the
       script's first comment claimed that all 16 fell under 280 ps. A net
       whose driver is already a BUFx16f was passed over without a
       message.
     - medium
     - Slow tree buffers now get a repeater like slow register pins (in
       the probe, the east group of ten on one BUFx12f at its centre), and
       a net passed over is reported. The comment and the specification
       give the probe's figures.
     - sign-off electrical (slew at FF)
   * - F3
     - Slow pins in two groups on either side of the driver get one buffer
       at their common centre, which can lie nearer the driver than either
       group and lengthen a pin's wire (``clk_leaf_net_111`` if its pins
       read 1.6 ps more).
     - low (latent)
     - The slow loads are grouped by distance (each within 15 um of
       another of its group), each group gets its own repeater, and a
       group whose centre lies within 5 um of the driver keeps it.
     - ECO log (``clock_balance:`` lines)
   * - F4
     - Fed from the net ahead of its driver, a split buffer under a
       branch's root would hang on the last pad's net, which the branch
       edits destroy when they take that pad out, or on a trunk tap,
       outside every branch.
     - high (latent)
     - The upper feed is gone: a repeater takes its input from the net
       that it splits.
     - ECO log (``clock_balance:`` lines)
   * - F5
     - A far-leaf buffer moved under a split buffer counts as one pin in
       the split's arrival, while the registers under it move by more
       (``clk_leaf_103``, -21.8 ps under it in the probe), and the retap
       of far-leaf buffers would then take the split buffer as the parent.
     - low (latent)
     - A group takes only loads of its own kind, so register groups leave
       far-leaf buffers where they are. A slow far-leaf buffer can still
       go under a repeater, and its retap would then move it back onto
       the split net; none is slow on this database.
     - ECO log (FLW-0940 lines)
