Caruaru-PROP specification
==========================

Caruaru-PROP advances a tilted-anisotropy pure-qP wavefield by one time
step over a 32 x 32 brick with a four-cell halo. It sweeps in depth
through a programmed number of planes N and produces eight result cells
per cycle, one plane of 32 x 32 results every 160 cycles in steady state.
The design runs on ASAP7 at 1.0 GHz and is hardened as two levels:
``prop_tile``, placed eight times, and ``prop_top``, which holds the 20
SRAM macros, the feeders, the sequencer and all external interfaces.

Port lists, stream formats, the register map and the reset behaviour at
each port are in the interface description (Caruaru-PROP interface,
all sections). This note gives the function, the arithmetic, the
pipeline, the clocking and the floorplans.

The RTL is frozen at commit 1b3f144, whose last change gave each tile
scan chain a second pipeline register each way at the top. After it, an
RTL change needs a reason from a report, a review or a failing test, and
is recorded in the run table with that reason.

Data flow
---------

A plane with its halo is 40 x 40 cells, rows 0..39 and columns 0..39.
The interior cells are rows 4..35 and columns 4..35. We store a plane as
160 overlapping 16-cell words. Word (k, x), for block row k = 0..3 and
column x = 0..39, holds rows 8k to 8k+15 of column x, so neighbouring
block rows share eight rows. The linear word index is 40k + x, and every
stream and every buffer walks the words in that order.

A sweep of N result planes (1 <= N <= 4096) reads N + 8 wavefield planes,
z = -4 .. N+3, and N model and N previous-wavefield planes, z = 0 .. N-1.
It writes N result planes. The eight halo planes are paid once per sweep.

Each compute cycle the sequencer reads word (k, x) from the nine plane
buffers that hold planes z-4 .. z+4 of the plane z being computed.
The ten buffers are filled in turn, so the rotation mux maps physical
buffers to depth slots. Tile t (t = 0..7) computes the cell at
row r = 8k + 4 + t:

- ``in_yst`` carries rows r-4 .. r+4 of the centre plane at column x,
  lanes t .. t+8 of the centre word;
- ``in_zst`` carries row r of planes z-4, z-3, z-2, z-1, z+1, z+2, z+3,
  z+4 at column x, lane 4+t of each off-centre word.

A cell at column c = x - 4 is complete when column x arrives, so columns
0 to 7 of each block row only prime the window, and 32 of the 40 beats of
a block row complete an interior cell (``in_oen`` high). The tile needs
the off-centre planes only at the cell's own column, so off-centre words
are read for columns 4..35 alone. In columns 0..3 and 36..39 the
``in_zst`` lanes carry no defined value.

Arithmetic
----------

All arithmetic is on two's-complement integers. ``>>`` is an arithmetic
shift right, which rounds towards minus infinity. ``bitlen(v)`` of an
unsigned v is the position of its highest set bit plus one, and
``bitlen(0) = 0``. W is the parameter ``ANGLE_W`` (10 to 14, set to 10 from the first tile synthesis).

Inputs
~~~~~~

.. list-table::
   :header-rows: 1

   * - value
     - format
     - meaning
   * - u
     - 16-bit signed
     - wavefield code
   * - ``vel`` (model bits 15:0)
     - 16-bit unsigned
     - (v dt / h)^2 / 5040 x 2^30
   * - ``eps`` (model bits 23:16)
     - 8-bit unsigned
     - epsilon x 256
   * - ``dlt`` (model bits 31:24)
     - 8-bit signed
     - delta x 256
   * - ``ax``, ``ay``, ``az`` (model bits 41:32, 51:42, 61:52)
     - 10-bit signed each
     - symmetry-axis unit vector x 512
   * - model bits 63:62
     - 2 bits
     - reserved, ignored
   * - u_prev
     - 16-bit signed
     - wavefield of the previous time step at the cell
   * - ``cfg_grad_thr``
     - 16-bit unsigned
     - gradient threshold for the isotropic fallback

The x axis is the column, y the row and z the plane. u(x+i) is the centre
plane's value at row r and column c+i, u(y+i) at row r+i and column c,
u(z+i) the value of plane z+i at row r and column c. u0 is the cell
itself.

Laplacian
~~~~~~~~~

The eighth-order second derivative has the coefficients
(-1/560, 8/315, -1/5, 8/5, -205/72, ...) per h^2. Scaled by 5040 they are
the integers C0 = -14350, C1 = 8064, C2 = -1008, C3 = 128, C4 = -9::

    S = 3 C0 u0 + sum over i = 1..4 of C_i (u(x-i) + u(x+i) + u(y-i) + u(y+i) + u(z-i) + u(z+i))

S is kept at full width. Its magnitude is below 32768 x 98304 < 2^32, so
it fits 33 bits signed. The tile may split S into partial sums in any
order, because integer addition is exact.

Gradient
~~~~~~~~

The fourth-order first derivative is scaled by 12h::

    gx = u(x-2) - 8 u(x-1) + 8 u(x+1) - u(x+2)

and likewise gy and gz. Each fits 21 bits signed (``|g| <= 589824``).

Angle path
~~~~~~~~~~

1. ``mag = max(|gx|, |gy|, |gz|)``, 20-bit unsigned.
   ``iso = (mag < cfg_grad_thr) or (mag == 0)``, with the threshold
   zero-extended.
2. Block exponent ``e = max(0, bitlen(mag) - (W - 1))`` and
   ``g'x = gx >> e`` (likewise y and z). Each g' fits W bits signed.
3. Projection ``p = g'x ax + g'y ay + g'z az`` and its reduced form
   ``pr = p >> 9``, which fits W + 2 bits signed. Squared gradient
   ``q = g'x^2 + g'y^2 + g'z^2``, at most 2W bits unsigned.
   ``pp = pr^2``, at most 2W + 2 bits unsigned.
4. Normalize. ``n = bitlen(q) - 1``. When ``iso`` is 0, q is at least 1.
   The mantissa m and the scaled projection pn use the same shift::

       m  = q  >> (n - W)     if n >= W, else  q  << (W - n)
       pn = pp >> (n - W)     if n >= W, else  pp << (W - n)
       pn = min(pn, 2^(W+2) - 1)

   m lies in [2^W, 2^(W+1)). When ``iso`` is 1, q may be 0. For q = 0,
   n is taken as 0. The values of a cell with ``iso`` 1 are not used and
   need not fit the widths stated here.
5. Reciprocal. The seed table has 64 entries of 9 bits,
   ``R0[i] = floor(2^15 / (64 + i + 0.5) + 0.5)`` for i = 0..63, indexed
   by the six bits below the leading one of m,
   ``idx = (m >> (W - 6)) & 63``. With ``r0 = R0[idx]`` one
   Newton-Raphson step gives::

       t  = m r0
       d  = 2^(W+10) - t
       r1 = (r0 d) >> 17

   r1 approximates 2^(2W+1) / m, in about W + 1 bits.
6. Squared cosine and sine::

       c = (pn r1) >> (W + 1)
       c = min(c, 2^W)
       s = 2^W - c

   s is sin^2 of the angle between the gradient and the symmetry axis,
   scaled by 2^W, in W + 1 bits.
7. Correction polynomial. With ``s1 = 2^W - s``::

       a    = (s s1) >> W            (s (1 - s))
       b    = (s s)  >> W            (s^2)
       corr = (dlt a + eps b) >> 7   (2 delta s (1 - s) + 2 epsilon s^2, scaled by 2^W)
       F    = 2^W + corr             when iso is 0
       F    = 2^W                    when iso is 1 (isotropic fallback)

   F is unsigned and below 2^(W+2).

Time update
~~~~~~~~~~~

::

    D      = S vel F                  (exact, at most 33 + 16 + W + 2 bits)
    delta  = rne(D, 30 + W)
    u_next = sat16(2 u0 - u_prev + delta)

``rne(X, k)`` divides by 2^k and rounds half to even: with
``y = X >> k`` and ``rem = X - (y << k)``, it returns y + 1 when
rem > 2^(k-1), or when rem = 2^(k-1) and y is odd, and y otherwise.
``sat16`` clamps to -32768 .. 32767. The sum inside sat16 is kept at full
width. The rounding is the only one in the time update, and saturation
the only clamp.

The reference model (the Python package in model/) implements exactly
these steps. Its error against a floating-point evaluation of the same
formulas is tabulated for W = 10 to 14 in the model's error table.

Tile pipeline
-------------

Every pipeline register is named ``sNN_<signal>_q``, where NN is its stage.
A cell's window completes with the beat of column x = c + 4, which the
input register s01 captures. Its result is loaded into the output
register s33 32 advancing edges later and is on the east port during the
next advancing cycle, so the latency L is 33 cycles with ``in_adv`` high.
L is the same in every instance and does not depend on W.

.. list-table::
   :header-rows: 1

   * - stages
     - cycles
     - work
   * - s01
     - 1
     - input register
   * - s02
     - 1
     - input distribution across the tile
   * - s03 to s06
     - 4
     - y/z partial sums, x window, Laplacian S, gradients
   * - s07 to s10
     - 4
     - threshold, block exponent, projection, squared gradient
   * - s11 to s12
     - 2
     - normalize
   * - s13 to s17
     - 5
     - reciprocal (seed table, one Newton-Raphson step)
   * - s18 to s20
     - 3
     - cos^2 and sin^2
   * - s21 to s25
     - 5
     - correction polynomial and isotropic fallback
   * - s26 to s31
     - 6
     - S x vel x F, round half to even, saturate
   * - s32
     - 1
     - output distribution
   * - s33
     - 1
     - output register

The y and z terms of S and of the gradients are reduced to partial sums
for the arriving column and held for four valid beats until the x window
of nine centre values is complete. S is delayed alongside the angle path,
and S x vel may be formed early. The model word, u0 and u_prev travel with
the cell to the stages that use them.

The RTL places the work as follows.

- s03 forms the y/z pair sums and the y and z gradients. s04 reduces the
  y/z part of S to carry-save form.
- The x window (``s04_xwin_q`` with ``s04_u_q``) and the hold line
  (``s04_hold_yz_q``, ``s04_hold_grad_y_q``, ``s04_hold_grad_z_q``) sit at
  s04. With the beat of column x in s04, lane k of each holds column
  x-1-k, so the cell c = x-4 is formed on the way to s05. From s05 on, a
  valid flag marks a cell.
- s06 holds S in carry-save form, ``iso``, bitlen(mag) and 2 u0 - u_prev.
  s07 completes S and applies the block exponent.
- Every multiplication is carry-save in one stage and added in the next.
  The projection and the squared gradient use two carry-save stages (s08
  and s09). S x vel is complete in s09 and travels to s26.
- s27 keeps D >> (W+29) and one sticky bit for the bits below, s28 rounds
  and adds, and s29 saturates. s30 to s32 only carry the result.
- ``cfg_grad_thr`` is registered into s05 as each cell passes, so it must
  not change while cells are in the tile. The top changes it only between
  sweeps.

Stalls and clock gating
-----------------------

Every register from the SRAM read to the result collector advances on
one signal. The top drives ``in_adv`` one cycle ahead, and the tile
registers it. A cycle in which that register is high is an advancing
cycle, and every tile stage loads at its end. The advance falls only for
result back-pressure and during ``rst_n``. Buffer and stream readiness
only decide ``in_valid``, so a late plane or the end of a sweep sends
empty beats and the pipeline drains with L unchanged.

Valid flags are clocked on the advance alone. The x window and the y/z
hold line are gated on advance and ``in_valid``, and each data stage on
advance and its incoming valid, so idle stages stop. Every clock-gate
enable also takes the synchronized reset, because a synchronous reset
cannot reach a gated flop. Clock gates are the ``prop_clock_gate``
wrapper around ICGx1_ASAP7_75t_R with ``scan_en`` on its test enable.
Synchronizers are the ``prop_sync`` wrapper.

A tile delivers exactly 128 results a plane, one per beat with
``in_oen`` high, whatever the stalls and bubbles.

The tile has 35 clock gates, one for the valid flags, one for the data of
each stage s01 to s33 and one for the x window and hold line. Each enable
in the table below is ORed with ``reset_q``, the tile's own register of
the inverted ``rst_n``. The port reset reaches every gate enable through
that one flop, because a direct path crosses the whole tile.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
   * - ``u_gate_flag``
     - every ``sNN_valid_q`` and ``sNN_oen_q``
     - ``adv_q``
   * - ``u_gate_s01``
     - s01 data
     - ``adv_q`` (s01 loads empty beats too, which keeps ``in_valid`` off
       the gate enable)
   * - ``u_gate_s05``
     - s05 data
     - ``adv_q``, ``s04_valid_q`` and ``s04_oen_q``
   * - ``u_gate_line``
     - x window and hold line
     - ``adv_q`` and ``s04_valid_q``
   * - ``u_gate_sNN``, other stages
     - sNN data
     - ``adv_q`` and the valid flag of the stage before

``adv_q`` and ``reset_q`` are the only ungated registers. ``adv_q`` is
cleared at the first edge with ``rst_n`` low and the valid flags one
edge later. A reset of one cycle clears them all, so no result leaves after a reset until new cells have
passed the pipeline. Data registers have no reset. The window and the hold
line may keep values from before a reset, but they are never used, because
every block row begins with eight priming columns.

Top data path
-------------

The top holds ten plane buffers (``u_plane0`` .. ``u_plane9``,
fakeram7_256x256), two previous-wavefield buffers (``u_prv0``, ``u_prv1``,
fakeram_256x128) and eight model buffers (``u_mdl_a0`` .. ``u_mdl_a3``,
``u_mdl_b0`` .. ``u_mdl_b3``, fakeram7_64x256). Each macro sits behind its
wrapper (``prop_sram_256x256``, ``prop_sram_256x128``,
``prop_sram_64x256``) with the project's own behavioural model. Every
macro is single-port, so a macro is never read while it is being filled.
The data path is split into these modules:

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``u_sweep``
     - ``prop_top_sweep``
     - sweep queue, ``engine_busy``
   * - ``u_wf_fill``
     - ``prop_top_wf_fill``
     - wavefield input register, plane-buffer fill, write register
   * - ``u_mdl_fill``, ``u_prv_fill``
     - ``prop_top_set_fill``
     - model and previous-wavefield input registers and set fill
   * - ``u_plane_ctl``, ``u_mdl_ctl``, ``u_prv_ctl``
     - ``prop_top_sram_ctl``
     - address, ``ce_in`` and ``we_in`` registers of each macro
   * - ``u_seq``
     - ``prop_top_seq``
     - sequencer, read and SRAM stage flags, releases, threshold
   * - ``u_mux``
     - ``prop_top_mux``
     - rotation mux and feeder register
   * - ``u_adv``
     - ``prop_top_adv``
     - advance registers
   * - ``u_result``
     - ``prop_top_result``
     - collector, skid buffer, result stream, ``engine_done``

Pipeline
~~~~~~~~

One beat is a word address (k, x) of the plane being computed. It passes
these registers, and every one of them advances on the advance signal.

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - loads
   * - read
     - ``u_*_ctl`` address and enables, ``u_seq.rd_*_q``
     - when the next cycle advances (``adv_early``)
   * - SRAM
     - macro output, ``u_seq.sram_*_q`` (flags, one-hot mux selects)
     - every edge
   * - mux
     - ``u_mux.mux_zst_q`` (1,024), ``mux_yst_q`` (256), ``mux_mdl_q``
       (512), ``mux_prv_q`` (128), ``u_seq.mux_valid_q``, ``mux_oen_q``
     - when this cycle advances (``adv``)
   * - tile
     - ``s01`` .. ``s33`` of each tile
     - advancing cycles of the tile's own ``in_adv`` register
   * - collector
     - ``u_result.res_col_*_q``
     - an advancing cycle with ``out_valid``

The SRAM stage has no enable, because the output register is inside the
macro. The read stage therefore runs one cycle ahead: when the next cycle
does not advance, the address and ``ce_in`` stay as they are, the macro
reads the same word again, and the SRAM stage reloads the beat that the
mux register has not yet taken. The flags beside the macro outputs load
on every edge for the same reason. The mux register is the feeder. It
drives the tile pins directly, with the mux-to-tile budget.

Tile t takes lane 4+t of the eight off-centre slots (``in_zst``), lanes
t .. t+8 of the centre slot (``in_yst``), bits 64t+63 .. 64t of the model
word and lane t of the previous-wavefield word. Each slot is an AND-OR of
the ten buffer outputs with a registered one-hot select, three cell levels
in the trial synthesis. The off-centre lanes load only in columns 4..35,
the model and previous values only on beats with ``in_oen``, and nothing
loads on an empty beat. Twelve ``prop_clock_gate`` cells gate the wide
data registers, and every one takes ``scan_en`` on its test enable.

Mux selects
~~~~~~~~~~~

A select bit of the rotation mux ANDs the read port of one macro into one
slot, so its AND gates lie along that macro's pin edge. The plane selects
are the oldest-buffer flag rotated by the slot, and synthesis merges equal
registers. In the synthesis of run top-route-3 ten registers therefore
drove all 90 plane selects. Each reached 1,283 AND-OR inputs at nine of
the ten buffers, over the full height of both plane columns, through 143
buffers and inverters. One of them is the worst setup path of the routed top at SS (Top
sign-off run)::

    fail setup/func/SS: -0.026343 ns (at least 0), u_seq.sram_oldest_q[8]$_DFF_P_/QN
         to u_mux.mux_zst_q[409]$_DFF_P_/D; 2 of 17148 endpoints miss, by 0.03081 ns in all

Its last buffer branch had about 150 loads and ended in an ``OR4x1``
with 211 ps of output slew (Top global and detailed routing, ECO).

The SRAM stage now keeps one copy of every select for each 32 data bits
of the mux, and no copy drives another slice. 32 bits of a plane buffer's
read port span 4.6 um of its edge, so a copy serves a short stretch beside
one macro. The copies load from the read stage on every edge, as the
other SRAM-stage flags do, so the cycle behaviour is unchanged.

.. list-table::
   :header-rows: 1

   * - registers
     - select
     - slice of one copy
     - copies
   * - ``u_seq.sram_zst_select_q``
     - off-centre slot i, buffer b
     - lanes 4+2p and 5+2p (tiles 2p and 2p+1)
     - 320 (8 slots, 4 tile pairs, 10 buffers)
   * - ``u_seq.sram_centre_select_q``
     - centre slot, buffer b
     - lanes 2g and 2g+1
     - 80 (8 lane pairs, 10 buffers)
   * - ``u_seq.sram_mdl_select_q``
     - model macros 2j and 2j+1, j = 2s + h
     - model bits 32q+31 .. 32q (half of tile q/2)
     - 64 (16 groups, 4 selects)
   * - ``u_seq.sram_prv_select_q``
     - previous-wavefield buffer s
     - bits 32q+31 .. 32q (tiles 2q and 2q+1)
     - 8 (4 groups, 2 sets)

The ``keep`` attribute on the process of the copies holds them apart
through synthesis. The same attribute on the SRAM-stage flags keeps
``sram_oldest_q`` and ``sram_set_q``, which feed the releases, off the
copies. Yosys ``wreduce`` still drops the top bits of a register that
repeat the bit below them, so the model and previous-wavefield copies are
interleaved by select (bit 4q + j and bit 2q + s).

In the synthesized top (``make top-synth``) all 472 copies are separate
flops. Each reaches exactly 32 ``AO22x1`` inputs of its own slice, through
the inverter on its ``QN`` output and three buffers that synthesis adds.
The other control nets of the mux stay single:

- ``load_centre``, ``load_zst`` and ``load_side`` drive one clock-gate
  enable each, plus at most three gates of the releases.
- Each bit of ``rd_oldest_q`` loads 41 copies and one gate, with a whole
  cycle from the read stage.
- ``adv_early_q`` has 66 loads (70 before), which are the read stage, the
  macro controls and the eight ``in_adv`` pins, with a whole cycle.

The synthesized top has 23,412 cells against 22,479 in the synthesis of
run top-route-3. Of the 933 more, 467 are flops (472 copies,
``sram_oldest_q`` and ``sram_set_q`` in place of 16 merged registers) and
457 are the inverters on their outputs.

Plane buffers
~~~~~~~~~~~~~

The fill takes the ten buffers in turn and carries on across sweeps.
Plane z of a sweep is therefore in buffer (b0 + z + 4) mod 10, where b0 is
the buffer of the sweep's first plane, and the sequencer finds the oldest
plane of the next sweep nine buffers after the oldest plane of the last
one. After ``rst_n`` the first plane goes to buffer 0. Word (k, x) is at
address 40k + x. While plane z is computed, nine buffers are read and the
tenth fills with z+5.

- The centre plane is read for all 160 words. The eight off-centre
  planes are read only for columns 4..35.
- A buffer is full from the write of its last word until its release.
  The sequencer reads a plane only when it is full, so a read never meets
  a write on the single port, and a stalled read never has to give way.
  Columns 0..3 and 36..39 wait for the centre plane, the others for the
  newest plane, z+4. A beat that cannot be read goes out empty
  (``in_valid`` 0) and the same word is tried again.
- The oldest buffer is released on the edge at which the mux register
  takes its word (3, 35). After the last plane of a sweep, the eight
  younger buffers are released at (3, 39).
- While the advance is low, every read macro keeps ``ce_in`` high and its
  address fixed.

At full rate the handover has four spare cycles. From the release of a
buffer to the first read of the plane that refills it, at (0, 4) two
planes later, there are 160 + 8 = 168 cycles. The fill needs 160 beats
plus four cycles: the registered ``tready``, the input register, the write
register and the full flag.

Model and previous-wavefield buffers form sets A (``u_mdl_a*``,
``u_prv0``) and B (``u_mdl_b*``, ``u_prv1``), and the fill alternates
between them across sweeps. Model macro 4s + 2h + g holds set s, beats
64h .. 64h+63 and tiles 4g .. 4g+3, so the two halves of one model beat are
written in the same cycle. A set is full after its 128th write, is read
only when full, and is released when the mux register takes beat 127. The
set for plane z+1 fills while plane z is computed, and it has about 168
cycles for 128 beats.

Stream inputs
~~~~~~~~~~~~~

Every stream input pin goes straight into a register, and the fill works
from that registered beat in the next cycle. A beat is taken when its
registered ``tvalid`` is high and so was the ``tready`` presented in the
same cycle, which ``in_ready_q`` keeps. The data register loads in every
cycle with ``tready`` high. The input ``tlast`` signals are not used.

``tready`` is a register, decided one cycle ahead from the position of
the registered beat. That decision cannot see whether a beat arrives in
the current cycle, so a cycle with ``tready`` high counts as a beat. The
next beat then lies up to two places past the registered one, and
``tready`` stays high only while that place is in a free buffer (or set)
of a sweep held for the stream. At full rate the count is exact. A source
that pauses just before the end of a plane whose successor is not yet
free can see ``tready`` low for one cycle before the plane's last beat.
After the last beat of a sweep ``tready`` is low for two cycles while the
next sweep is looked up. ``tready`` never admits a beat without a place
for it, and a beat is counted only once it is taken.

The wavefield passes one more register (``wf_write_data_q``) beside the
plane buffers, so a plane buffer writes two cycles after its beat. The
model and previous-wavefield macros write straight from the input
register, one cycle after the beat. Their controls therefore load in the
cycle in which a beat is offered, at the place of the offered beat,
before it is known whether the beat comes. A cycle with ``tready`` high
and no beat writes junk at that place, and the next beat overwrites it.
The set is free, because ``tready`` was given for it, so nothing that
is read is disturbed.

Advance and result back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The advance is decided from the skid buffer alone: the pipeline may
advance while no beat waits behind the result output register. The
decision is registered twice in ``u_adv``:

- ``adv_early_q`` holds the advance of the next cycle. It drives the read
  stage and the ``in_adv`` pins, and each tile registers ``in_adv``.
- ``adv_q`` holds the advance of this cycle. It drives the mux register,
  the mux flags and the collector.

So the feeder and all eight tiles stop on the same edge. ``adv_early_q``
is the distribution register, with the whole cycle for the wire from the
result corner to the sequencer and the tile column. Both are cleared by
the reset, so the advance is low during it.

The skid buffer holds the stop round trip. A decision made in cycle d
from the skid state stops the pipeline from the edge that ends cycle
d + 2, so the results pushed at the ends of cycles d, d + 1 and d + 2
still arrive, three beats after a stop. Room means at most one beat held,
so the last go decision can be taken with the output register full and
the buffer empty, and it lets one more beat in at the end of its own
cycle. The buffer therefore needs 1 + 1 + 3 = 5 places: the output
register (``res_out_q``) and four entries (``res_skid_q``). In the worst
case all five are used, with none to spare, and the top bench's ``skid``
run holds ``m_res_tready`` low for 1 to 12 cycles from every phase of a
plane. With ``m_res_tready`` high a beat never waits behind the
output register, so the advance stays high and the throughput is that of
the input. ``m_res_tready`` arrives late in the cycle. Every register
that depends on it chooses between two next values prepared from
registers, and the acceptance of a sweep's last beat is registered before
it reaches the sweep queue. The output register ``res_out_q`` is one of
them. It is clocked by the free clock and holds by a select on D, which
loads the next beat when the register is free (no beat held, or
``m_res_tready`` high) and a beat is waiting, and it has no clock gate
(Clocks and scan). The register's 130 selects do not share one net: each
16-bit lane, which leaves on the east edge beside its tile, has its own
copy of the output valid (``g_lane[t].lane_valid_q``, equal to
``res_out_valid_q`` with the same reset and next value, kept apart
through synthesis) and forms its own select from that copy and
``m_res_tready``. The port so drives eight selects beside their lanes,
and the two beat marks stay with the control registers. One shared select
had to cross the 540 um of the east edge after the 550 ps budget, through
a chain of placement buffers, and missed setup by 71.1 ps at SS after
placement (run top-route-4)::

    -71.1   slack (VIOLATED)   m_res_tready (in) to u_result.res_out_q[1]$_DFFE_PP_/D

Each isolated ``m_res_tready`` drop stops the
pipeline for a few cycles, because the buffer holds no more than the
round trip.

Results
~~~~~~~

The collector takes the eight tile outputs into one 128-bit beat, lane t
from tile t, and marks beat 127 of each plane (``m_res_tlast``) and the
last beat of the sweep. The tiles run in step, so ``out_valid`` of tile
3, the tile nearest the handshake pins, marks the beat. The tile outputs
load only the collector register, and the plane and sweep marks are
formed from the counters as the beat leaves it. ``engine_done`` is a
one-cycle pulse in the cycle after the last beat of a sweep is accepted
on ``m_res``.

Sweeps
~~~~~~

The data path holds at most two sweeps from the register block, the one
being computed and the next. A sweep is held from the cycle it is taken
until its ``engine_done``. The data path takes the queued sweep
(``sweep_valid``/``sweep_ready``) when it holds fewer than two and one of
the input streams has accepted every plane of the sweeps held. A START
that waits for room is therefore taken as the results of a sweep
complete. Each stream and the sequencer keep their own place in
the queue. A sweep of N planes takes N + 8 wavefield planes and N model
and previous-wavefield planes.

The sequencer starts a sweep only after the collector has taken the last
result of the previous sweep. On that edge it loads the sweep's threshold
into ``cfg_grad_thr`` and its plane count into the collector, so the tiles
never hold cells of two sweeps. ``engine_busy`` rises in the cycle after a
sweep is taken and falls in the cycle after the ``engine_done`` of the
last sweep held.

Reset
~~~~~

Every control register of the data path is cleared synchronously by
``clk_rst_n`` in one edge, and the tiles take ``clk_rst_n`` through one
more register. Data registers, the skid entries and the macros are not
cleared. They are not read again before they are rewritten, because the
full flags, the valid flags and the skid pointers are. During the reset
the macro enables are low, so no macro is written.

One cycle of ``clk_rst_n`` is enough for the data path, so ``rst_n``
must be low for two ``clk`` cycles to be sampled by the synchronizer at
least once. The minimum of 32 cycles in the interface description covers
this with a wide margin and is set by the handshakes.

``rst_n`` reaches ``clk_rst_n`` through two synchronizer stages, so the
stream ports follow it three ``clk`` edges late. A beat can still be
accepted on the first three rising edges after ``rst_n`` falls, and it is
discarded with the sweep. From the fourth edge on, ``tready`` and
``m_res_tvalid`` are low until ``clk_rst_n`` has been high for a cycle,
and ``tready`` rises only when a new sweep has been taken.

Crossings
---------

Every crossing between hclk and clk is in the register block
(``prop_host``). Each single bit passes a ``prop_sync`` chain of two
flops with no reset, and the data beside it are held. The clk domain
takes its reset from ``rst_n`` through its own chain, and each reset also
has a chain into the other clock.

.. list-table::
   :header-rows: 1

   * - chain
     - from
     - into
     - use
   * - ``u_sync_rst_clk``
     - ``rst_n`` pin
     - clk
     - ``clk_rst_n``, the clk domain's reset
   * - ``u_sync_rst_hclk``
     - ``rst_n`` pin
     - hclk
     - clk domain in reset, as seen in hclk
   * - ``u_sync_hresetn_clk``
     - ``ahb_hresetn``
     - clk
     - hclk half in reset, as seen in clk
   * - ``u_clk_side.u_sync_config``
     - configuration toggle
     - clk
     - configuration transfer
   * - ``u_hclk_side.u_sync_status``
     - status toggle
     - hclk
     - status transfer
   * - ``u_clk_side.u_sync_status_ack``
     - status acknowledge
     - clk
     - status transfer

Configuration transfers
~~~~~~~~~~~~~~~~~~~~~~~

hclk starts a transfer when no transfer is in flight and a START or a
configuration write is waiting, or a reset has just ended. It loads the
held data {``NPLANES``, ``GRAD_THR``, START} and flips its toggle. When
clk sees the toggle change it first copies the START bit, and in the
next cycle takes the transfer (for a START only when the one-entry queue
is empty). Taking loads the queue entry and flips clk's taken bit.

The acknowledge is the taken bit, and it travels to hclk in the next
status transfer. hclk therefore learns that a START was taken in the same
capture that shows the ``BUSY`` it caused. A separate acknowledge chain
could arrive a cycle ahead of the status and let ``STATUS`` read idle
while the sweep waits in the queue.

Status transfers
~~~~~~~~~~~~~~~~

clk sends {taken, ``BUSY``, ``SWEEPS_DONE``} whenever it differs from
the last value sent, and once after any reset, but only after hclk has
acknowledged the previous transfer. ``BUSY`` is ``engine_busy``,
``engine_done`` or a queued sweep. ``engine_done`` is included because the
data path may drop ``engine_busy`` in the cycle of ``engine_done``, while
``SWEEPS_DONE`` advances only at its end. ``engine_busy`` must rise in the
cycle after a sweep is taken.

hclk captures a status when its synchronized toggle differs from the
last one taken, and returns that toggle as the acknowledge.
``SWEEP_DONE`` is set in the next cycle if ``SWEEPS_DONE`` changed and
an earlier status had arrived since the last reset.

Held data and timing
~~~~~~~~~~~~~~~~~~~~

The held data change only when a transfer starts, and a new transfer
waits for the acknowledge of the last one. The receiving side loads them
at least two of its own cycles after the toggle arrived. Every flop that
loads held data is enabled from a synchronizer output, and no held bit
reaches control logic before it has been copied.

Each chain input and each held bit is bounded by
``set_max_delay -ignore_clock_latency`` of 1.0 ns with
``set_false_path -hold``. This leaves one receiving cycle (1.0 ns into
clk, 2.5 ns into hclk) between the latest held bit and its capture.

Resets
~~~~~~

``rst_n`` is asynchronous at the pin and reaches only the two chains.
AHB-Lite may assert ``ahb_hresetn`` at any time and deasserts it on an
hclk edge. The hclk logic takes the assertion only through one register,
``hresetn_q``, so every hclk flop sees it on the same edge, the one after
the first edge that samples the pin low, and a transfer starts whole or
not at all. A flop that took the pin directly could resolve on its own
when the pin falls inside its setup window, and a toggle could then move
with held bits that were never written. The deassertion is taken from
the pin, because it is synchronous, so the register block takes a
transfer in the first cycle after the reset. ``ahb_irq`` is gated with
``hresetn_q`` and ``HREADYOUT`` is forced high while it is 0, so both
follow the reset from the first edge that samples it.

``hresetn_q`` is then the one hclk flop that samples the pin's fall. It
has one hclk cycle, less the paths behind it, to resolve. If it were
still unresolved at the next edge, the flops behind it could again see
the reset apart, and ``ahb_irq`` and ``HREADYOUT`` could glitch. A second
register would make this far less likely but would delay the reset, the
interrupt mask and ``HREADYOUT`` by one more edge, so the block has one.

Either reset clears both halves of both handshakes. On each side the
handshake reset is its own reset or the other domain's, seen through its
chain. From the first edge that sees it, the side starts and takes no
transfer. It keeps its toggles for two more cycles and clears them on
the third edge, and it stays blocked for two cycles after the reset ends.
The hold ensures that the other side sees the reset before the cleared
toggle, so a toggle never moves without a request:

- ``ahb_hresetn`` reaches the clk chain within 1.0 ns. The hclk toggles
  clear at least 7.5 ns after it falls (the fourth hclk edge, counting
  the one that loads ``hresetn_q``), so clk has blocked well before the
  change reaches it.
- ``rst_n`` clears the clk toggles at least 4 ns after it falls (two edges
  through the chain and two held cycles). The hclk chain takes ``rst_n``
  from the pin within 1.0 ns, so hclk blocks on an edge no later than the
  first edge at which the cleared toggle could show, even when the reset
  resolves a cycle late. The margin is 0.5 ns, and it is the reason the
  hclk chain takes the pin and not ``clk_rst_n``.

The held data are never reset. Clearing them with the toggles would
change them under a capture that the slower hclk side may still be
making, up to about 11 ns after ``rst_n`` falls.

The minimum reset lengths in the interface description cover the
handshakes. With 1.0 ns paths and a chain that may resolve one cycle
late, each cleared toggle must pass the other chain while that side is
still blocked:

- ``rst_n`` must last 17 ns (17 clk cycles). hclk blocks within 11 ns,
  its toggles clear by 16 ns and are seen in clk by 21 ns, and clk stays
  blocked until at least 4 ns after ``rst_n`` rises.
- ``ahb_hresetn`` must last 10.5 ns (5 hclk cycles). The clk toggles
  clear within 7 ns and are seen in hclk by 18 ns, and hclk stays blocked
  until 7.5 ns after the reset rises. The hclk toggles clear within
  10 ns and are seen in clk by 14 ns, and clk stays blocked until at
  least 4 ns after the reset rises, which asks for only 10 ns.

Clocks and scan
---------------

- ``clk`` enters the top on the west edge at mid-height and runs east
  along the data flow on a trunk of BUFx16f nodes at that height, one for
  each region of the floorplan: west strip, model column, mux zone, feeder
  zone, tile column (in the channel between tiles 3 and 4) and east strip.
  Each node has a tap. The tap feeds the CLK pins of the clock gates that
  serve the region, placed beside it, and the root buffer of the region's
  free register tree, so a gated and a free branch of one region share
  the trunk up to the tap. The tree builder works only below the taps.
  The trunk and tap nets carry a non-default rule of twice the width and
  spacing on M4 to M7. OpenROAD gives no layer range to a single net, so
  the router chooses their layers among the clock layers.
- A clock gate whose registers span more than 300 um of height is doubled
  in the layout, with a north copy on the same enable that takes the
  northern half, so each tree stays short. Left whole, the tree builder
  clones such a gate by itself and leaves the clone's registers with no
  tree (seen on ``u_mdl_fill``'s gate in the first trunk trial).
- The scan pipeline registers lie in bands between the south pins and
  the tiles, away from the other registers of their regions. They form
  groups by height, split where 40 um of height holds none of them (three
  groups), and each group has its own tree from a root at its centre. The
  roots hang on a tap of their own at the feeder node, through repeaters
  every 50 um, so that wire is no larger a share of their delay than on
  the other branches and the groups stay near the mean at FF as at SS.
  On one tree for all bands, the southern bands came out 43 ps late at SS
  and up to 62 ps at FF while those beside the tiles were 29 ps early;
  without the repeaters, the groups were within 26 ps at SS but up to
  78 ps late at FF (run top-route-5, after the tree).
- The SRAM clock pins hang on a binary spine of buffers for each SRAM
  column, split by height with at most two pins on a leaf buffer, from the
  trunk at the model or mux node. The tile clock pins hang on a spine of
  the same kind along the tiles' west edge, from the trunk at the mux
  node. The tree builder had left the macro pins of one column up to
  250 ps apart.
- After the trees, every branch (a gate's CLK pin, a free tree's root and
  each macro clock pin) is padded to one latency at SS by clock buffers
  ahead of its pin, with these leads against the register mean:

  .. list-table::
     :header-rows: 1

     * - branch
       - lead at SS
       - reason
     * - tile clock pin
       - the tile's own insertion delay, the mean of the shortest and
         longest clock tree path of its Liberty view (198.5 ps)
       - the tile's registers then sit on the top's register mean
     * - SRAM clock pin
       - 100 ps (about 55 ps at FF)
       - every fakeram input needs 50 ps of hold at every corner from its
         typical-only view, and the read path gains the same
     * - registers that take an input port
       - 20 ps
       - the ports' hold delay is 0 against the register nearest the mean,
         so hold from a port counts 5% OCV on both whole clock paths. The
         lead lowers that and stays inside the 50 ps port-skew limit with
         the leaves' own spread. A branch takes it when more than half of
         its registers take a port through buffers only
     * - every other register branch
       - none
       -

  With an SRAM lead of 30 ps the write paths into the plane buffers
  missed hold at FF by up to 70 ps on 713 pins (trunk trial on the placed
  top of run top-route-3). With 100 ps, on the placed top of run
  top-route-4 after the tree and before repair, the worst write hold into
  a plane buffer at FF is +18.3 ps, the worst write setup into one at SS
  +105.8 ps and the worst read path at SS +297.5 ps, so the lead costs the
  write paths no miss.
- The tree builder leaves some registers in sparse regions far from their
  leaf buffer. Registers more than 25 um from it are grouped into boxes
  20 um across, each with a buffer of its own at its centre on the same
  leaf net (far-leaf buffers).
- The padding is sized on estimated wires, and the routed tree does not
  follow the estimate: routed, the branches of run top-route-5 lay from
  -41 to +52 ps of the register mean at SS, in the order of their pads.
  The top's ECO therefore measures each register branch again on its
  routed wires with sign-off's parasitics and moves it to the targets of
  the table above by taking padding buffers out or adding them, in a
  round of its own, rerouted and extracted before any repair. On the
  routed top hold buffers stand between many ports and their registers,
  so there a branch takes the input-port lead when more than half of its
  registers are reached from an input port with no register between. The
  tile and SRAM clock pins keep their pads. A far-leaf buffer whose port
  registers would still lie more than 30 ps after the mean takes its
  input from one level up the tree.
- The leaf nets in the channels between tiles run 15 to 25 um along
  the channel on resistive wire, and their far clock pins saw up to
  87 ps at SS after the third ECO (sign-off's clock-slew limit is 60 ps
  at TT). The upper net of ``clk_gated_14`` drives 16 leaf buffers over
  70 by 90 um, and its far ones saw up to 323 ps (the slew limit is
  320 ps). In the same round of clock edits, the slow loads of a net of
  the tree (register clock pins over 55 ps at SS, tree buffers over
  280 ps) are grouped by distance, and each group, with the loads of
  its kind within 15 um of its centre that lie nearer to it than to the
  driver, gets a repeater of the driver's cell at its centre, on the
  same net. The repeater adds a stage and takes away the slow wire, so
  the loads keep about their arrival. On placement estimates in a probe
  on the third ECO's database, the scan-band pins moved by -6 to +7 ps,
  and the registers of ``clk_gated_14`` by 22 ps (west) and 26 ps
  (east of x 175 um) earlier on average, with their spread down from 94
  to 43 ps. Fed from the net ahead of
  the driver instead, the registers under those east leaf buffers came
  60 ps earlier than those under the west ones, and that net can be a
  padding net that the branch edits take out. A net whose every load is
  slow gets the next cell of its driver's family (BUFx4f, BUFx6f,
  BUFx12f, BUFx16f) instead. A larger driver alone is no fix where the
  wire sets the slew: a BUFx16f on ``clk_gated_14`` took 4 ps off.
- Hold from an input port counts 5% OCV on both whole clock paths, about
  47 ps at SS, against a path of one input buffer. The ECO repairs it
  first with the cells already on the port's path: the input buffer and
  any hold buffers of earlier repairs go up the order BUFx2, HB1xp67,
  HB2xp67, HB3xp67, HB4xp67 while their registers keep 20 ps of setup
  slack and the slew stays under the ECO's slew target. No cell is added.
  The flow's hold repair takes what is left. A chain whose registers
  keep the hold margin but miss 20 ps of setup goes down the same order,
  as far as hold allows: hold buffers that an earlier round put on a
  port's path can be left with more than 100 ps of hold slack once the
  nets around them are routed (third top ECO, ``scan_in[25]``).
- No clock gate takes its enable from a port, or from logic that a port
  drives in the same cycle. Such an enable must settle before the gate's
  own clock edge, which comes ahead of the registers behind it, so the
  port budget, counted from the register mean, leaves it short. Delaying
  the gate makes every register behind it late. The result stream's
  output gate was such a gate, with
  ``m_res_tready`` in its enable. The flow delayed its clock to pass the
  enable check, its port registers then missed the port-skew limit
  (sign-off pending row ``prop_top:clocks``), and the second ECO round of
  run top-route-3 could not move it (Top global and detailed routing,
  Second ECO round)::

      eco clocks: gate u_result.u_gate_out.u_icg stays, its 129 port registers 115.1 ps late, enable slack 37.8 ps

  ``res_out_q`` now sits on the free register tree (Advance and result
  back-pressure), and ``m_res_tready`` keeps its 550 ps input budget.
- ``hclk`` enters on the north edge and clocks only ``u_host``'s hclk
  half and the hclk side of the crossings. It has its own tree.
- In shift mode both clocks keep their names at 10 ns. Shift is timed
  with ``scan_en`` held at 1 and the scan pins at 3.0 ns each way.

The top's twelve clock gates take their enables from registers alone.
``in_valid_q`` is the input register of a port, so the write gate sees the
port one cycle late.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
   * - ``u_wf_fill.u_gate_in``, ``u_mdl_fill.u_gate_in``,
       ``u_prv_fill.u_gate_in``
     - ``in_data_q`` of each stream
     - ``tready_q``
   * - ``u_wf_fill.u_gate_write``
     - ``wf_write_data_q``
     - ``in_valid_q`` and ``in_ready_q``
   * - ``u_mux.u_gate_centre``, ``u_gate_zst``, ``u_gate_side``
     - ``mux_yst_q``, ``mux_zst_q``, ``mux_mdl_q`` with ``mux_prv_q``
     - ``u_seq.sram_load_centre_q``, ``sram_load_zst_q``,
       ``sram_load_side_q``
   * - ``u_result.u_gate_collect``
     - ``res_col_data_q``
     - ``u_adv.adv_q`` and ``out_valid`` of tile 3 (its ``s33_valid_q``)
   * - ``u_result.g_entry[e].u_gate_entry``, e = 0..3
     - ``res_skid_q`` of entry e
     - ``res_col_valid_q`` and ``skid_write_q``

Every flop is swapped for an SDFH scan flop by the project's own script
after synthesis, except the synchronizer flops. SDFHx1 has only an
inverted output, so a chain inverts its data at every flop. Each tile has
four chains (``scan_in[3:0]`` to ``scan_out[3:0]``). The top brings every
tile chain to its own pins, ``scan_in[4t+j]`` and ``scan_out[4t+j]``,
and has chains 32 to 35 on ``clk`` and chain 36 on ``hclk``, so no chain
crosses a clock domain. All scan pins are on the south edge.

- Every tile chain passes two registers at the top on the way in
  (``scan_pipe_in_q``, ``scan_pipe_in_tile_q``) and two on the way out
  (``scan_pipe_out_tile_q``, ``scan_pipe_out_q``), so it is four bits
  longer at the top. The south-edge pins are up to 560 um from the
  northern tiles, and with one register each way a path to tile 6 missed
  by 239 ps after global routing (run top-route-1). The stitch script
  places the registers a third and two thirds of the way between pin and
  tile.
- The top's own chains are stitched after global placement. The clock
  gates feed subtrees whose latencies differ by up to 200 ps, so a chain
  takes its flops one clock net at a time, in bands 10 um high. The clk
  flops are cut by x into four stripes of equal count, one for each of
  chains 32 to 35, and each chain runs north through the west half of its
  stripe and back south through the east half, so that both its ends lie
  near its pins. Their pins lie west of the feeder zone in the same
  order. Chain 36 takes the hclk flops the same way.

Floorplans
----------

The tile
~~~~~~~~

The tile is a 2:1 rectangle with its long side west to east, sized from
the synthesized and scan-swapped cell area at 58% utilization. The flow
computes it, so the outline follows the netlist. For the first placement
at ``ANGLE_W`` 10 (run tile-place-2 in the run table) the cells came to
4,138 um2 after placement, and the outline is 122 x 61 um to 126 x 63 um
depending on the netlist, against the plan's first guess of 98 x 49 um,
because the tile has 26,700 cells instead of 24,000 and about 0.155 um2
a cell instead of 0.115.

- Inputs are on the west edge on M4 and M6, in the order of the input
  register slice. Outputs are on the east edge.
- Stage NN's registers form a column at a fixed x, in stage order from
  west to east, bits stacked south to north. The slice script places them
  from their names before global placement and fixes them, so the logic
  is placed around them. At sign-off at least 95% of them must lie within
  1 um of their scripted sites.
- The grid has M1 and M2 rails and M5 and M6 straps, with the supply
  pins on M6 and nothing above M6.

The top
~~~~~~~

The top is placed by data flow from west to east. Stream pins are on the
west edge, result pins on the east edge, AHB-Lite on the north edge and
scan on the south edge.

.. list-table::
   :header-rows: 1

   * - columns from west to east
     - contents
   * - west strip
     - stream input registers
   * - model column
     - model buffers in one column of eight (sets A and B, tiles 0..3
       south, 4..7 north) and the two previous-wavefield buffers beside
       them
   * - plane column 1
     - plane buffers 0..4, mirrored so their pins face east
   * - mux zone
     - rotation mux and its registers, plane-buffer write data and
       addresses
   * - plane column 2
     - plane buffers 5..9, pins facing west
   * - feeder zone
     - feeder fan-out and sequencer
   * - tile column
     - ``u_tile0`` (south) to ``u_tile7`` (north), channels of at most
       10 um
   * - east strip
     - result collection, skid buffer

The outline comes from the measured areas at 50% utilization. The tile
column sets the height: eight tiles of 63 um and seven channels of
8.5 um need about 565 um, more than the first outline of 500 um.

The top grid adds M7, M8 and M9 straps over the whole die, with M8 and
M9 widened over the plane-buffer columns and the edge strips, and joins the tiles' M6 pins
and the SRAMs' M4 pins. Top signals use up to M7.

pdngen leaves out the via stack from a rail to the M5 straps where the
rail ends in the keep-out beside an SRAM's edge. On the routed top of run
top-route-5 one VSS rail under ``u_prv1.u_ram`` reached the straps only
at its west end, and the cells along it fed through 20 um of rail (1.95%
over the top's cells). The top's ECO therefore adds a stack at every
crossing of a rail with a strap of its net that lies at least 0.5 um
inside the rail and has none, as a copy of the nearest stack on the same
strap, and routes the signal wires that were in its way again.

Two faults of the routed top are left to a closing ECO after the top's
ECO, on its database and with sign-off's parasitics of it:

- A VIA23 on the first M3 track outside an upright edge of a block, 27 nm
  out, ends its M2 enclosure 13 nm from the block's M2 obstruction, where
  M2 wants 18 nm (25 nm at a line end), and the router does not move it
  (three markers against ``u_mdl_b1.u_ram`` and ``u_tile1`` after the
  fourth ECO of run top-route-5). V2 obstructions of the cut's size on
  every M3 track whose via would reach that close bar those tracks to
  vias beside every block; a via on the next track keeps 18 nm of cut
  spacing to them. The nets of the last route's markers are routed again.
- A two-pin net whose route goes round a block, where both L-shaped
  connections between its pins would cross a block, cannot be buffered
  by the flow's repair, which places along the straight tree. Six such
  nets round ``u_tile1`` ended over the 320 ps slew limit (fourth ECO).
  Where the load's slew is over the ECO's slew target, the net gets a
  repeater of its driver's cell half-way along its global route, at the
  nearest point outside any block. The tiles' input pins carry no slew
  limit in their views and are left out.

The tiles' input pins take the top's wires straight to the tile's first
cells, whose Liberty limit is 320 ps, but the tile's views give the pins
no limit, so neither the flow's repair nor sign-off's slew check at the
top sees them. On the closing ECO's database of run top-route-5, 762 of
those first-cell pins lie over 320 ps (up to 738.2 ps), mostly
``in_yst`` bits that one register drives into several tiles along the
tile column. A tile-pin ECO on the closing ECO's database reads a limit of
315 ps on the whole design with the top's SDC. It becomes the limit of
every pin whose Liberty gives none (the tiles' pins, the SRAMs' inputs
and the top's output ports), and 5 ps under the first cells' 320 ps it
leaves room for the tile's own wire from a pin to its cells. Only tile
input pins are over it on the closing ECO's database. The ECO repairs
to it with no slew margin, since the ECO's usual 15% would cost
more buffers than the top's cell limit leaves (1,259 against about 1,000
free). Flat slew at the tiles' first cells is an own check.

Budgets
~~~~~~~

- SRAM read to mux register: 1,000 ps less 30 ps of uncertainty, 240 ps
  of SRAM clock-to-output (218 ps with the 10% derate of a typical-only
  view) and about 30 ps of setup leaves about 700 ps for up to 250 um of
  wire and a three-level AND-OR mux.
- Mux register to tile input register: the tile's inputs get 650 ps of
  input delay and its outputs 700 ps of output delay. These budgets live
  in the tile's sign-off configuration.
- Top I/O: streams 550 ps in and 450 ps out (``tready`` of an input
  stream is held to 450 ps out and ``m_res_tready`` to 550 ps in), AHB-Lite
  1.0 ns each way, scan 3.0 ns each way in shift mode. In functional mode
  the scan pins get the stream budgets. Every port is driven by
  BUFx4_ASAP7_75t_R and loaded with 10 fF.
- Static IR drop: the 2% limit is shared as 0.4% inside the tile and
  1.6% at the top, because the drops add. The top is fed on M9 by bumps
  on a 50 um grid for each rail, VSS half a pitch off VDD in both
  directions, each modelled as its 16 um pad footprint on the M9 straps.
  That grid puts only VDD near the west edge and only VSS near the east
  edge, where the port registers and their clock buffers are dense, so a
  column of VSS pads runs along the west edge and one of VDD pads along
  the east edge, each in its own rail's rows. The M8 and M9 straps over
  the two edge strips are twice as wide, as over the plane-buffer
  columns. With the edge pads alone, on the routed top of run
  top-route-3, the worst VSS drop over the top's own cells fell from
  1.76% to 1.13% in sign-off's analysis. Macros count 6 mW (256x256) and
  3 mW (the others).
- Vt: LVT for flops, clock buffers and most logic, SLVT only where repair
  needs it, at most 28% of the cells at each level.
