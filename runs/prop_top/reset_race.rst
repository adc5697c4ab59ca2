Reset races between hclk and clk
================================

Every crossing between ``hclk`` and ``clk`` is a toggle through a
``prop_sync`` chain of two flops, with the data held beside it. A reset of
either domain blocks both halves of both handshakes, and each side keeps
its toggles for two cycles and clears them on the third edge, so that the
other side is blocked before a cleared toggle can reach it. The
specification argues these hold cycles with input paths of up to 1.0 ns
and a chain that may resolve one cycle late, and gives a margin of 0.5 ns
for ``rst_n``. RTL simulation resolves every chain at the first edge with
no path delay, so the top bench could not show the race itself.

Model and benches
-----------------

``tb/race/prop_sync_random.v`` replaces ``rtl/prop_sync.v`` in simulation
only, with the same module name and ports. With ``+sync_seed=N`` the first
flop of each instance captures each change of its input one edge late with
a probability of one half, drawn independently per instance and per change.
With ``+sync_path_ps=P`` every change also reaches the first flop after its
own delay of 0 to P ps. Without ``+sync_seed`` it is the RTL chain, and
every other run of the project keeps ``rtl/prop_sync.v``.

``tb/race/prop_host_race_tb.v`` drives ``prop_host`` with the real sweep
queue (``prop_top_sweep``) behind it, and reduces the streams, sequencer
and result side to their done pulses. Every step starts idle, stops
``hclk`` for a random 1 to 2,499 ps so that the clocks meet at a new
phase, sets up a state and meets it with a reset:

.. list-table::
   :header-rows: 1

   * - step
     - reset
     - offsets
   * - NPLANES, GRAD_THR and START, back to back or the START alone, with a
       sweep running or not
     - ``ahb_hresetn``, 8 hclk cycles
     - 0 to 15 hclk cycles after the START
   * - the same
     - ``rst_n``, 32 clk cycles
     - 0 to 39 clk cycles after the START, at a random picosecond
   * - the same
     - both, independently placed
     - 0 to 15 hclk and 0 to 39 clk cycles
   * - a START waiting for queue room behind two held sweeps
     - each reset alone
     - every third hclk and every fourth clk cycle
   * - the status transfer after a sweep's ``engine_done``
     - each reset alone
     - 0 to 9 hclk and 0 to 18 clk cycles

The first access after every reset is sampled by the first rising edge
of ``hclk`` with the reset released. After ``ahb_hresetn`` it is a START
alone, NPLANES, GRAD_THR and START, or reads only, followed by STATUS and
the four registers. After ``rst_n`` it is a START or STATUS, followed by
NPLANES and GRAD_THR. Then the bench waits until the design is idle and
runs a fresh sweep. It checks:

- every sweep queued for the engine belongs to a START answered OKAY,
  carries that START's NPLANES and GRAD_THR, and comes in order. A START
  met by ``ahb_hresetn`` may be lost, but only until the first STATUS
  with ``CFG_PENDING`` 0. One met by ``rst_n`` never runs. Every other
  START runs exactly once;
- the register values and ``CFG_PENDING`` in the first access, ERROR for
  STATUS while the clk domain is in reset, OKAY and zero wait states
  otherwise, ERROR in two cycles, and ``ahb_irq`` low during
  ``ahb_hresetn``;
- once ``CFG_PENDING`` is 0, ``BUSY`` and ``SWEEPS_DONE`` against the clk
  side when it has been steady for 40 ns, and no START still unqueued when
  ``START_PENDING`` reads 0;
- no ``SWEEP_DONE`` without a sweep finished since the last clear, and
  ``SWEEP_DONE`` for a sweep that finished 100 ns after the reset;
- idle within 20 us, with the toggles of both sides equal;
- on the four toggles inside the block: every take in clk and every
  capture in hclk is owned by a send of the other side that no take or
  capture used before, with that send's data. A take or capture owned by
  the clear of a toggle is a toggle that moved without a request.

The top bench (``tb/prop_top_tb.v``) ran its ``resets`` and
``reset_sweep`` tests on the same model, built by Verilator. Its port
check holds ``tready`` and ``m_res_tvalid`` to the fourth clk edge after
``rst_n`` falls, and a late capture of the pin in ``u_sync_rst_clk``
moves them to the fifth. These runs therefore keep that one chain as the
RTL (``+sync_plain=u_sync_rst_clk``), and the focused bench covers it.

Results
-------

The runs used the RTL of commit 82d70dd. The register block and the
sweep queue are the same at fb2412a, where ``make test-race``,
``make test-race-fails`` and ``make test-race-top TOP_SEEDS=8`` (16 runs
on the changed data path) pass again. ``make test-race SEEDS=400``
runs odd seeds without path delay and even seeds with up to 1.0 ns, and
the case lines without their hold cut. It ran with the cases of seeds 3
and 7. The CI default of 24 seeds and the three cases takes 15 s on four
threads.

.. list-table::
   :header-rows: 1

   * - run
     - runs
     - reset steps
     - result
   * - ``make test-race SEEDS=400``
     - 402
     - 53,064
     - pass
   * - the same with ``+short_reset=1`` (17 clk and 5 hclk cycles, the
       handshake minimum of the specification, in half the steps)
     - 100
     - 13,200
     - pass
   * - top bench, seeds 1 to 100, no path delay
     - 200
     - 
     - pass
   * - top bench, seeds 1 to 100, paths up to 1.0 ns
     - 200
     - 
     - pass (both sets: 1,360,608 result beats, 663 of 1,600 STARTs met
       by ``ahb_hresetn`` ran)
   * - top bench with ``u_sync_rst_clk`` drawn as well, seeds 1 to 30
     - 60
     - 
     - 51 fail, all at the port check after ``rst_n`` falls
   * - clk side cleared one cycle early (``+cut_hold=1``), paths up to
       1.0 ns, seeds 1 to 200
     - 200
     - 
     - 1 fail (seed 120)
   * - clk side cleared on the first edge (``+cut_hold=2``), seeds 1 to 100
     - 100
     - 
     - 11 fail
   * - ``+cut_hold=2`` with the RTL chain, seeds 1 to 20
     - 20
     - 2,640
     - pass
   * - chains that may resolve two cycles late (``+sync_late=2``), seeds 1
       to 20, without and with 1.0 ns paths
     - 40
     - 
     - 5 and 1 fail

In the 402 runs, ``ahb_hresetn`` was asserted 28,944 times: 1,925 before
the launch of the START's transfer, at least 1,004 times in each of the
15 hclk cycles after it, and 6,332 times later. A START's transfer takes
at least 5 hclk cycles from its launch to the status that acknowledges
it, and up to 73 when it waits for room. ``rst_n`` was asserted 40,200 times, at
least 464 times in each of the 39 clk cycles after the launch. At the
assertion the configuration transfer was idle, waiting in hclk, launched,
seen by clk or taken and unacknowledged in 12,151, 6,018, 1,573, 2,054 and
7,148 cases for ``ahb_hresetn`` and 15,869, 7,215, 2,254, 3,142 and 11,720
for ``rst_n``. 2,461 STARTs were lost to ``ahb_hresetn``, as the interface
description allows.

.. list-table::
   :header-rows: 1

   * - chain
     - changes
     - captured late
   * - ``u_sync_rst_clk``
     - 81,204
     - 40,661
   * - ``u_sync_rst_hclk``
     - 81,204
     - 40,537
   * - ``u_sync_hresetn_clk``
     - 58,692
     - 29,346
   * - ``u_clk_side.u_sync_config``
     - 378,356
     - 189,480
   * - ``u_hclk_side.u_sync_status``
     - 498,470
     - 248,873
   * - ``u_clk_side.u_sync_status_ack``
     - 488,622
     - 245,037

No seed failed on the design of 82d70dd. Its failing cases were seed 120
with ``+cut_hold=1`` and seeds 3 and 7 with ``+cut_hold=2``. With one
hold cycle taken out, seed 120 fails, and its waveform shows why::

    RACE FAIL seed 120, ahb_hresetn 0 hclk cycles and rst_n 35 clk cycles after START:
      hclk captured a status (101) made by the clear of clk's toggle at 52602.500 ns (52607.598 ns)

    52599.212 rst_n                 0
    52599.303 u_sync_rst_clk in     0      path 91 ps
    52600.147 u_sync_rst_hclk in    0      path 935 ps, 49 ps after the hclk edge at 52600.098
    52600.500 clk_rst_n             0
    52602.500 status_toggle_q       0      cleared on the second edge
    52602.550 u_sync_status in      0      path 50 ps, 48 ps before the hclk edge at 52602.598
    52605.098 status_sync           0
    52607.598 rst_n_hclk            0      first stage captured late at 52602.598
    52607.598 capture, seen_q       0      the cleared toggle taken as a status

With both hold cycles the clear comes one clk cycle later, after the edge
at 52602.598, and hclk is blocked before it can show. This is the 0.5 ns
margin of the specification. One cycle less is a race that the random
chain reached once in 200 runs, and the RTL chain does not reach on the
same seed.

Launch split by ahb_hresetn
---------------------------

The steps above drive ``ahb_hresetn`` only at the bench's hclk drive
point, so every flop sees it alike. The bench now ends each round with 48
steps in which the pin falls 1 to 40 ps before the launch edge of the
START's transfer (36 steps) or the edge after it (12), and each bit of the
six flops that a launch enables takes the value that it would have with
the fall seen or not seen, at random (testbench notes, Reset-race bench).
Where the two evaluations agree nothing changes.

On the register block of 9e45836, whose hclk flops took the pin directly,
6 of the 24 CI seeds fail, all of them seeds with input paths of up to
1.0 ns, for example::

    RACE FAIL seed 18, ahb_hresetn in the setup window 0 hclk edges after the START's launch:
      clk took configuration 1a483393, launched 1a49e551 (86283.500 ns)

The toggle moved with old bits in ``GRAD_THR``, and clk took the transfer
before the reset reached it. Commit 4c691bf takes the assertion of
``ahb_hresetn`` in hclk only through ``hresetn_q`` (specification,
Resets under Crossings). Runs of its register block with the extended
bench:

.. list-table::
   :header-rows: 1

   * - run
     - runs
     - reset steps
     - result
   * - ``make test-race SEEDS=400`` (with the five case lines, without
       their cuts)
     - 405
     - 72,900
     - pass; 19,440 split edges, at none of which the two evaluations
       differed
   * - ``+short_reset=1``, seeds 1 to 200
     - 200
     - 36,000
     - pass; 9,600 split edges, none differing
   * - ``make test-race-fails``
     - 5
     - 
     - 5 of 5 fail as expected

The mend moves the hclk side's view of ``ahb_hresetn`` one edge later, and
the three earlier hold-cut cases then passed. The case file now holds
seed 352 with ``+cut_hold=1`` (the first of 352 seeds to fail) and seeds
36 and 30 with ``+cut_hold=2``. ``tests/cases/race_direct_hresetn.txt``
holds seeds 4 and 18 with ``+direct_hresetn``, which forces the hclk
logic to take the pin directly again, and both fail with the lines of
the old register block.

Findings
--------

- The ``rst_n`` port timing in the interface description (the ports follow
  ``rst_n`` three clk edges late, and are 0 from the fourth edge) holds
  only when the first flop of ``u_sync_rst_clk`` resolves at once. The pin
  is asynchronous, so a late capture moves the ports one edge later, and
  the top bench then fails its port check. We propose "three or four clk
  edges late" in the interface description and one more edge of grace in
  the top bench (``RESET_GRACE`` 4). No RTL change is needed.
- The hclk side's hold cycles carry more margin than the clk side needs.
  A copy of the hclk half with the hold removed and the toggles cleared on
  the first edge of the reset passed 48 runs with and without path delay,
  because ``ahb_hresetn`` reaches the clk chain directly and clk looks at
  a transfer one cycle before it takes it.
- The handshakes tolerate exactly the late resolution that the
  specification assumes. Chains that resolve two cycles late fail at
  ``rst_n``, in the same way as the cut hold cycle.

Not covered
-----------

- Delays on the held data. They reach the receiving flops at once, so the
  1.0 ns bound on held bits is not simulated.
- A reset asserted in the middle of an AHB-Lite transfer, and ``rst_n``
  pulses shorter than the minimum.
- Netlists. All runs are on RTL.
- In the focused bench the data path is a model of done pulses, and the
  streams and results after a reset are checked by the top bench runs
  alone, where ``u_sync_rst_clk`` keeps the RTL timing.
- ``make test-race-top`` (the top bench runs, about six minutes to build)
  is outside CI.
