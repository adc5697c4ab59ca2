Caruaru-PROP interface
======================

``prop_top`` has four AXI4-Stream interfaces on the compute clock ``clk``,
an AHB-Lite slave on ``hclk``, and scan. The two clocks are asynchronous.
This note gives every port of both levels, the stream formats, the
register map and what each reset does at each port. The function and
the arithmetic are in the specification (Caruaru-PROP specification).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     - 
     - compute clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - compute reset, active low, synchronized inside
   * - ``s_wf_tdata``, ``s_wf_tvalid``, ``s_wf_tready``, ``s_wf_tlast``
     - in, in, out, in
     - 256, 1, 1, 1
     - clk
     - wavefield input
   * - ``s_mdl_tdata``, ``s_mdl_tvalid``, ``s_mdl_tready``, ``s_mdl_tlast``
     - in, in, out, in
     - 512, 1, 1, 1
     - clk
     - model input
   * - ``s_prv_tdata``, ``s_prv_tvalid``, ``s_prv_tready``, ``s_prv_tlast``
     - in, in, out, in
     - 128, 1, 1, 1
     - clk
     - previous-wavefield input
   * - ``m_res_tdata``, ``m_res_tvalid``, ``m_res_tready``, ``m_res_tlast``
     - out, out, in, out
     - 128, 1, 1, 1
     - clk
     - result output
   * - ``hclk``
     - in
     - 1
     - 
     - AHB-Lite clock, 400 MHz
   * - ``ahb_hresetn``
     - in
     - 1
     - hclk
     - AHB-Lite reset, active low, deasserted on an hclk edge
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 8, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - hclk
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - hclk
     - sweep-done interrupt, level, active high
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37, 37
     - 
     - scan chains: 4t+j is chain j of tile t, 32..35 the top's clk chains, 36 its hclk chain

In functional mode ``scan_en`` is 0. The chains are stitched after
synthesis. The RTL ties the tile's ``scan_out`` low. Each tile chain
passes two registers at the top on its way in and two on its way out, so
at the top pins it is four flops longer than in the tile, and in the RTL
the top's ``scan_out`` is 0 from the second ``clk`` edge.

Stream formats
--------------

Every stream beat is accepted when ``tvalid`` and ``tready`` are both high
at a rising edge of ``clk``. Lane i of a beat is bits 16i+15 .. 16i
(bits 64i+63 .. 64i for the model stream).

.. list-table::
   :header-rows: 1

   * - stream
     - beats a plane
     - beat n of the plane
     - lane i
   * - ``s_wf``
     - 160
     - word (k, x) with n = 40k + x
     - row 8k + i, column x (i = 0..15)
   * - ``s_mdl``
     - 128
     - cell column c = 4 + (n mod 32) of block row k = n / 32
     - model word of row 8k + 4 + i (i = 0..7)
   * - ``s_prv``
     - 128
     - as ``s_mdl``
     - previous wavefield of row 8k + 4 + i
   * - ``m_res``
     - 128
     - as ``s_mdl``
     - result of row 8k + 4 + i

A sweep of N planes accepts N + 8 wavefield planes (z = -4 .. N+3), N model
planes and N previous-wavefield planes, and returns N result planes, all
in plane order. ``m_res_tlast`` is high on beat 127 of every result
plane. The input ``tlast`` signals are not used, because every plane has
a fixed length. The three input streams are independent of each other
and of the output: each may pause at any beat.

Each input stream accepts beats only for a started sweep, and only as far
as buffer space allows. A stream accepts the first plane of the next
queued sweep once it has accepted every plane of the current one and the
engine has taken that sweep. The engine holds two sweeps, the one being
computed and the next, so a stream that has finished both waits until
every result of the first has been accepted on ``m_res``. The ``tready``
outputs are registered, and each falls for at least two cycles after the
last beat of a sweep. A source that pauses just before the last beat of a
plane can see ``tready`` low for one cycle before that beat, when the
buffer for the next plane is not yet free. No input beat is ever dropped,
and no result beat is ever repeated or lost, whatever ``m_res_tready``
does.

Steady-state throughput is one plane every 160 cycles when the wavefield
stream delivers one beat per cycle and ``m_res_tready`` stays high.

Tile ports
----------

All inputs are on the west edge and all outputs on the east edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's synchronizer, active low
   * - ``in_adv``
     - in
     - 1
     - the next cycle is an advancing cycle
   * - ``in_valid``
     - in
     - 1
     - the beat carries a column
   * - ``in_oen``
     - in
     - 1
     - the beat completes an interior cell's x window
   * - ``in_zst``
     - in
     - 128
     - row r of planes z-4, z-3, z-2, z-1, z+1, z+2, z+3, z+4 (lanes 0..7)
   * - ``in_yst``
     - in
     - 144
     - rows r-4 .. r+4 of the centre plane (lanes 0..8)
   * - ``in_mdl``
     - in
     - 64
     - model word of the completed cell
   * - ``in_prv``
     - in
     - 16
     - previous wavefield of the completed cell
   * - ``cfg_grad_thr``
     - in
     - 16
     - gradient threshold, static during a sweep
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 4
     - scan
   * - ``out_valid``, ``out_u``
     - out
     - 1, 16
     - result of one cell
   * - ``scan_out``
     - out
     - 4
     - scan

A cycle in which the tile's registered ``in_adv`` is high is an
advancing cycle. The tile samples ``in_valid``, ``in_oen`` and the data at
the end of advancing cycles, and ``out_valid`` with ``out_u`` are read at
the end of advancing cycles. A beat that completes a cell in advancing
cycle a gives its result in advancing cycle a + 33. ``out_valid`` is high
in exactly one advancing cycle for every beat with ``in_valid`` and
``in_oen`` high.

The tile's ``rst_n`` must be low for at least two rising edges of
``clk``, because the tile registers it once before it reaches the clock
gates and valid flags. The top holds it far longer (see Resets).

Register map
------------

The AHB-Lite slave has zero wait states for OKAY responses and answers
ERROR in two cycles, as AHB-Lite requires. Only 32-bit accesses at
word-aligned addresses are supported. Any other size, a misaligned
address or an unmapped address gives ERROR and changes nothing. A write
to a read-only register is ignored and answers OKAY. Every response is
decided in the address phase. A read returns the value of every earlier
write, so a read right behind a write of the same register returns the
new value.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields and effect
   * - 0x00
     - ``ID``
     - RO
     - 0x50524F50
     - constant
   * - 0x04
     - ``CTRL``
     - WO
     - 0
     - bit 0 ``START``: writing 1 queues one sweep with the values of
       ``NPLANES`` and ``GRAD_THR`` at the time the request crosses to clk.
       Reads return 0.
   * - 0x08
     - ``NPLANES``
     - RW
     - 15
     - bits 11:0 hold N - 1 (N = 1 .. 4096)
   * - 0x0C
     - ``GRAD_THR``
     - RW
     - 0
     - bits 15:0, the gradient threshold
   * - 0x10
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BUSY`` (a sweep is running or queued in clk), bit 1
       ``START_PENDING`` (a START has not yet been taken by clk), bit 2
       ``CFG_PENDING`` (a transfer to clk is due or not yet
       acknowledged), bits 15:8 ``SWEEPS_DONE`` (count of completed
       sweeps, modulo 256)
   * - 0x14
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit 0 enables ``ahb_irq`` for ``SWEEP_DONE``
   * - 0x18
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 ``SWEEP_DONE``, set when ``SWEEPS_DONE`` advances; writing 1 clears it

``ahb_irq`` is ``IRQ_STATUS.SWEEP_DONE`` and ``IRQ_ENABLE`` bit 0. Unused
bits read as 0 and ignore writes.

``BUSY`` and ``SWEEPS_DONE`` are copies that clk sends whenever they
change, so they lag the clk side by up to two status transfers (under
30 ns). A write to ``NPLANES`` or ``GRAD_THR`` starts a transfer to clk
even without a START, and ``CFG_PENDING`` is 1 until clk has taken it.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A write to ``CTRL`` while ``STATUS.START_PENDING`` is 1 answers ERROR
  and queues nothing, whatever its data, so no START is ever lost
  silently. The START of a write still in its data phase counts as
  pending, so two back-to-back STARTs give OKAY and then ERROR.
- The clk side holds the engine's two sweeps and one more in a one-entry
  queue. A START that arrives while that entry is full is not
  acknowledged until the engine takes it, and ``START_PENDING`` stays 1
  until then.
- clk acknowledges a START in the same status transfer that reports its
  ``BUSY``, so ``STATUS`` never shows ``BUSY`` 0 with ``START_PENDING`` 0
  while that sweep is queued or running.
- Writes to ``NPLANES`` and ``GRAD_THR`` are last-write-wins. Values
  written while a transfer is in flight, or in the cycle that a transfer
  starts, are sent in the next transfer. A sweep uses the values that
  travelled with its START.
- A new sweep begins computing, and applies its threshold to the tiles,
  only after every result of the previous sweep has left the tiles.
  Its input streams may fill buffers before that.
- ``SWEEPS_DONE`` advances when the last result beat of a sweep has been
  accepted on ``m_res``. ``BUSY`` never falls before ``SWEEPS_DONE`` has
  advanced, so once ``STATUS`` reads with bits 2:0 all 0 its
  ``SWEEPS_DONE`` is final.
- ``SWEEP_DONE`` is set when a status transfer shows ``SWEEPS_DONE``
  changed from the one before. A write of 1 to ``IRQ_STATUS`` in the same
  hclk cycle as a new ``SWEEP_DONE`` leaves the bit set.

Resets
------

Both resets act synchronously inside the design. ``ahb_hresetn`` may be
asserted at any time and must be deasserted on an hclk edge. The register
block acts on it from the first hclk edge that samples it low, when
``ahb_irq`` falls to 0 and ``ahb_hreadyout`` is held at 1, and clears its
registers and the hclk half of both handshakes on the next edge. Each
reset alone and both together must be held for at least the minimum
length below. The
handshakes between the clocks alone need 17 clk cycles of ``rst_n`` and
5 hclk cycles of ``ahb_hresetn``, including the two cycles for which each
side holds its toggles (specification, Crossings).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 32 clk cycles
     - the sequencer, every sweep (running and queued), the stream input
       registers, all buffer state, the tiles' valid flags, the result
       skid buffer, ``SWEEPS_DONE``, and the clk half of both handshakes
   * - ``ahb_hresetn``
     - 8 hclk cycles
     - every AHB-Lite register, the hclk half of both handshakes, and
       ``IRQ_STATUS``

What each reset does at the ports:

- During ``rst_n`` and until the design has left it, ``s_wf_tready``,
  ``s_mdl_tready``, ``s_prv_tready`` and ``m_res_tvalid`` are 0.
  ``m_res_tdata`` and ``m_res_tlast`` are then unspecified. Because
  ``rst_n`` is synchronized, these ports follow it three ``clk`` edges
  late, or four when the synchronizer's first flop resolves a cycle late.
  A beat that a port takes or gives on the first four rising edges after
  ``rst_n`` falls belongs to the cancelled sweep. From the fifth edge
  until ``rst_n`` has been high for three edges (four with a late
  capture), they are 0.
- While the clk domain is in reset, a write to ``CTRL`` and a read of
  ``STATUS`` answer ERROR. This holds for an address phase that ends on
  the third hclk edge after ``rst_n`` falls or later, up to the second
  hclk edge after it rises, each one edge later with a late capture.
  ``ID``, ``NPLANES``, ``GRAD_THR``, ``IRQ_ENABLE`` and ``IRQ_STATUS`` are
  still served.
- After either reset ends, the hclk side sends ``NPLANES`` and
  ``GRAD_THR`` to clk again, and the clk side sends its status again.
  ``STATUS.CFG_PENDING`` is 1 in the first access after the reset and
  stays 1 until clk acknowledges the transfer, and ``STATUS`` is correct
  once it is 0. A START written meanwhile is accepted and travels with
  the first transfer that has not yet started.
- The first status after either reset never sets ``SWEEP_DONE``, so a
  sweep that ends while a reset is in progress raises no interrupt. It
  carries every sweep whose last result beat is accepted up to the third
  clk edge after the reset ends (fourth with a late capture), and a sweep
  that ends less than 30 ns before ``rst_n`` falls may raise no
  ``SWEEP_DONE`` either.
- ``rst_n`` alone cancels the running and the queued sweep and a START in
  flight. After it, ``STATUS`` reads ``BUSY`` 0, ``START_PENDING`` 0 and
  ``SWEEPS_DONE`` 0. The AHB-Lite registers keep their values.
- ``ahb_hresetn`` alone does not stop a running or queued sweep, and
  ``SWEEPS_DONE`` keeps counting. A START whose transfer is in flight
  when the reset is asserted may or may not be queued, and ``BUSY``
  shows which once ``CFG_PENDING`` is 0 and ``SWEEPS_DONE`` counts every
  sweep started before it. A transfer that starts is sent whole, with
  the values written before it.
- The first AHB-Lite transfer may start in the first hclk cycle after
  ``ahb_hresetn`` rises, and completes normally.
