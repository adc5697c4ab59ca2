`timescale 1ns/100fs

module prop_host_race_tb;

  // REGISTER MAP
  localparam [7:0]  REG_ID         = 8'h00;
  localparam [7:0]  REG_CTRL       = 8'h04;
  localparam [7:0]  REG_NPLANES    = 8'h08;
  localparam [7:0]  REG_GRAD_THR   = 8'h0C;
  localparam [7:0]  REG_STATUS     = 8'h10;
  localparam [7:0]  REG_IRQ_ENABLE = 8'h14;
  localparam [7:0]  REG_IRQ_STATUS = 8'h18;
  localparam [31:0] ID_VALUE       = 32'h50524F50;

  localparam BUSY          = 0;
  localparam START_PENDING = 1;
  localparam CFG_PENDING   = 2;

  // RESET LENGTHS
  // The interface minimum, and the shorter one that the handshakes alone
  // are specified to need.
  localparam RST_CYCLES          = 32;
  localparam HRESET_CYCLES       = 8;
  localparam RST_HANDSHAKE       = 17;
  localparam HRESET_HANDSHAKE    = 5;

  // STATUS and the interrupt lag the clk side by up to two status transfers.
  localparam real STATUS_LAG_NS  = 40.0;
  localparam real IRQ_SETTLE_NS  = 100.0;
  localparam real IDLE_LIMIT_NS  = 20000.0;

  // STEP KINDS
  localparam HRESET_CONFIG = 0;         // ahb_hresetn through a configuration transfer
  localparam RST_CONFIG    = 1;         // rst_n through a configuration transfer
  localparam BOTH_CONFIG   = 2;         // both, at independent offsets
  localparam HRESET_QUEUE  = 3;         // ahb_hresetn while a START waits for queue room
  localparam RST_QUEUE     = 4;
  localparam HRESET_STATUS = 5;         // ahb_hresetn through the status transfer of a finished sweep
  localparam RST_STATUS    = 6;
  localparam HRESET_SPLIT  = 7;         // ahb_hresetn inside the setup window of a launch edge

  localparam HRESET_OFFSETS = 16;       // hclk cycles stepped after the START
  localparam RST_OFFSETS    = 40;       // clk cycles stepped after the START
  localparam STATUS_OFFSETS = 10;
  localparam SPLIT_STEPS    = 48;       // every fourth one edge after the launch, the rest at it

  // PLUSARGS
  integer seed        = 1;
  integer rounds      = 1;
  integer short_reset = 0;              // +short_reset=1 also steps the handshake minimum
  integer cut_hold    = 0;              // +cut_hold=N takes N hold cycles out of the clk side
  integer verbose     = 0;

  // FAILURE
  string step_name = "power-up";

  task automatic fail(input string message);
    begin
      $display("RACE FAIL seed %0d, %s: %s (%0.3f ns)", seed, step_name, message, $realtime);
      $finish;
    end
  endtask

  // RANDOM NUMBERS
  reg [31:0] rng = 32'h1;

  function automatic [31:0] random_word(input integer dummy);
    begin
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 17);
      rng = rng ^ (rng << 5);
      random_word = rng;
    end
  endfunction

  function automatic integer random_below(input integer limit);
    random_below = random_word(0) % limit;
  endfunction

  // CLOCKS
  // hclk stops for a random time between steps, so every step meets clk at
  // another phase. A clock may stretch, and the register block must not care.
  reg     clk        = 1'b0;
  reg     hclk       = 1'b0;
  integer stretch_ps = 0;

  always #0.5 clk = ~clk;

  initial begin
    #(0.001 * (1 + random_below(999)));
    forever begin
      #1.25 hclk = 1'b1;
      #1.25 hclk = 1'b0;
      if (stretch_ps > 0) begin
        #(0.001 * stretch_ps);
        stretch_ps = 0;
      end
    end
  end

  // DUT
  reg         rst_n       = 1'b0;
  reg         ahb_hresetn = 1'b0;
  reg         ahb_hsel    = 1'b0;
  reg  [7:0]  ahb_haddr   = 8'd0;
  reg  [1:0]  ahb_htrans  = 2'b00;
  reg         ahb_hwrite  = 1'b0;
  reg  [2:0]  ahb_hsize   = 3'b010;
  reg  [31:0] ahb_hwdata  = 32'd0;
  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;
  wire        ahb_irq;
  wire        clk_rst_n;
  wire        sweep_valid;
  wire        sweep_ready;
  wire [11:0] sweep_nplanes_m1;
  wire [15:0] sweep_thr;
  wire        engine_busy;
  reg         wf_done     = 1'b0;
  reg         mdl_done    = 1'b0;
  reg         prv_done    = 1'b0;
  reg         seq_done    = 1'b0;
  reg         result_done = 1'b0;
  wire        wf_avail;
  wire        mdl_avail;
  wire        prv_avail;
  wire        seq_avail;

  /* verilator lint_off PINCONNECTEMPTY */
  prop_host u_host (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .ahb_hresetn      (ahb_hresetn),
    .scan_en          (1'b0),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .ahb_irq          (ahb_irq),
    .clk_rst_n        (clk_rst_n),
    .sweep_valid      (sweep_valid),
    .sweep_ready      (sweep_ready),
    .sweep_nplanes_m1 (sweep_nplanes_m1),
    .sweep_thr        (sweep_thr),
    .engine_busy      (engine_busy),
    .engine_done      (result_done)
  );

  prop_top_sweep u_sweep (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .sweep_valid      (sweep_valid),
    .sweep_ready      (sweep_ready),
    .sweep_nplanes_m1 (sweep_nplanes_m1),
    .sweep_thr        (sweep_thr),
    .wf_done          (wf_done),
    .mdl_done         (mdl_done),
    .prv_done         (prv_done),
    .seq_done         (seq_done),
    .result_done      (result_done),
    .wf_avail         (wf_avail),
    .wf_nplanes_m1    (),
    .mdl_avail        (mdl_avail),
    .mdl_nplanes_m1   (),
    .prv_avail        (prv_avail),
    .prv_nplanes_m1   (),
    .seq_avail        (seq_avail),
    .seq_nplanes_m1   (),
    .seq_thr          (),
    .engine_busy      (engine_busy)
  );

  // SHADOW COPY
  // u_shadow is driven like u_host, except that it sees ahb_hresetn fall
  // just after a split edge where u_host sees it just before. Its six
  // synchronizer outputs are forced to those of u_host, so that the copies
  // never draw different captures and stay in step between splits.
  reg  split_hold     = 1'b0;
  wire shadow_hresetn = ahb_hresetn | split_hold;

  prop_host u_shadow (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .ahb_hresetn      (shadow_hresetn),
    .scan_en          (1'b0),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hreadyout    (),
    .ahb_hrdata       (),
    .ahb_hresp        (),
    .ahb_irq          (),
    .clk_rst_n        (),
    .sweep_valid      (),
    .sweep_ready      (sweep_ready),
    .sweep_nplanes_m1 (),
    .sweep_thr        (),
    .engine_busy      (engine_busy),
    .engine_done      (result_done)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // synchronizers of u_host
  initial begin
    force u_shadow.clk_rst_n = u_host.clk_rst_n;
    force u_shadow.rst_n_hclk = u_host.rst_n_hclk;
    force u_shadow.hresetn_clk = u_host.hresetn_clk;
    force u_shadow.u_clk_side.config_sync = u_host.u_clk_side.config_sync;
    force u_shadow.u_clk_side.ack_sync = u_host.u_clk_side.ack_sync;
    force u_shadow.u_hclk_side.status_sync = u_host.u_hclk_side.status_sync;
  end

  // HOLD CUT
  // The bad input for the failing run: the clk side clears its toggles and
  // leaves its block one or two cycles early.
  wire cut_clear = cut_hold > 1 ? u_host.u_clk_side.handshake_reset : u_host.u_clk_side.reset_delay_q[0];
  wire cut_block = u_host.u_clk_side.handshake_reset | (cut_hold > 1 ? 1'b0 : u_host.u_clk_side.reset_delay_q[0]);
  wire shadow_cut_clear = cut_hold > 1 ? u_shadow.u_clk_side.handshake_reset : u_shadow.u_clk_side.reset_delay_q[0];
  wire shadow_cut_block = u_shadow.u_clk_side.handshake_reset
                          | (cut_hold > 1 ? 1'b0 : u_shadow.u_clk_side.reset_delay_q[0]);

  initial begin
    if ($value$plusargs("cut_hold=%d", cut_hold) && cut_hold > 0) begin
      force u_host.u_clk_side.toggle_clear = cut_clear;
      force u_host.u_clk_side.blocked = cut_block;
      force u_shadow.u_clk_side.toggle_clear = shadow_cut_clear;
      force u_shadow.u_clk_side.blocked = shadow_cut_block;
    end
  end

  // ENGINE
  // The streams, the sequencer and the result side reduced to their done
  // pulses. Each stream finishes a sweep some cycles after it becomes
  // available, the sequencer finishes one after all three streams and the
  // last result of the sweep before, and engine_done follows the sequencer.
  integer wf_left     = -1;
  integer mdl_left    = -1;
  integer prv_left    = -1;
  integer seq_left    = -1;
  integer result_left = -1;
  integer wf_count    = 0;
  integer mdl_count   = 0;
  integer prv_count   = 0;
  integer seq_count   = 0;
  integer done_count  = 0;              // engine_done since the clk domain left reset
  real    done_ns     = -1.0e9;         // last engine_done

  function automatic integer stream_cycles(input integer dummy);
    stream_cycles = 40 + random_below(160);
  endfunction

  always @(posedge clk) begin
    wf_done <= 1'b0;
    mdl_done <= 1'b0;
    prv_done <= 1'b0;
    seq_done <= 1'b0;
    result_done <= 1'b0;
    if (!clk_rst_n) begin
      wf_left = -1;
      mdl_left = -1;
      prv_left = -1;
      seq_left = -1;
      result_left = -1;
      wf_count = 0;
      mdl_count = 0;
      prv_count = 0;
      seq_count = 0;
      done_count = 0;
    end else begin
      // streams
      if (wf_left > 0)
        wf_left = wf_left - 1;
      else if (wf_left == 0) begin
        wf_done <= 1'b1;
        wf_count = wf_count + 1;
        wf_left = -1;
      end else if (wf_avail && !wf_done)
        wf_left = stream_cycles(0);

      if (mdl_left > 0)
        mdl_left = mdl_left - 1;
      else if (mdl_left == 0) begin
        mdl_done <= 1'b1;
        mdl_count = mdl_count + 1;
        mdl_left = -1;
      end else if (mdl_avail && !mdl_done)
        mdl_left = stream_cycles(0);

      if (prv_left > 0)
        prv_left = prv_left - 1;
      else if (prv_left == 0) begin
        prv_done <= 1'b1;
        prv_count = prv_count + 1;
        prv_left = -1;
      end else if (prv_avail && !prv_done)
        prv_left = stream_cycles(0);

      // sequencer and results
      if (seq_left > 0)
        seq_left = seq_left - 1;
      else if (seq_left == 0) begin
        if (wf_count > seq_count && mdl_count > seq_count && prv_count > seq_count) begin
          seq_done <= 1'b1;
          seq_count = seq_count + 1;
          seq_left = -1;
          result_left = 20 + random_below(40);
        end
      end else if (seq_avail && !seq_done && result_left < 0)
        seq_left = stream_cycles(0);

      if (result_left > 0)
        result_left = result_left - 1;
      else if (result_left == 0) begin
        result_done <= 1'b1;
        done_count = done_count + 1;
        done_ns = $realtime;
        result_left = -1;
      end
    end
  end

  // BUSY as the clk side defines it, with the time of its last change
  reg  busy_seen    = 1'b0;
  real busy_turn_ns = 0.0;

  always @(posedge clk) begin
    if ((engine_busy | result_done | sweep_valid) !== busy_seen) begin
      busy_seen = engine_busy | result_done | sweep_valid;
      busy_turn_ns = $realtime;
    end
  end

  // STARTS
  // Every START answered OKAY is kept with the NPLANES and GRAD_THR that it
  // must carry. A START is due until it is queued for the engine. ahb_hresetn makes
  // the due ones optional, since they may or may not be queued, and rst_n
  // cancels them.
  localparam STARTS    = 4096;
  localparam GONE      = 0;
  localparam DUE       = 1;
  localparam MAY_RUN   = 2;
  localparam CANCELLED = 3;

  reg [11:0] start_nplanes [0:STARTS-1];
  reg [15:0] start_thr     [0:STARTS-1];
  integer    start_state   [0:STARTS-1];
  integer    start_count   = 0;
  integer    start_oldest  = 0;
  integer    taken_count   = 0;
  integer    lost_count    = 0;

  task automatic add_start(input [11:0] nplanes, input [15:0] thr, input integer state);
    begin
      if (start_count >= STARTS)
        fail("too many STARTs for the testbench");
      start_nplanes[start_count] = nplanes;
      start_thr[start_count] = thr;
      start_state[start_count] = state;
      start_count = start_count + 1;
    end
  endtask

  task automatic mark_starts(input integer from, input integer to);
    integer index;
    begin
      for (index = start_oldest; index < start_count; index = index + 1)
        if (start_state[index] == from)
          start_state[index] = to;
    end
  endtask

  function automatic integer live_starts(input integer state);
    integer index;
    begin
      live_starts = 0;
      for (index = start_oldest; index < start_count; index = index + 1)
        if (start_state[index] == state)
          live_starts = live_starts + 1;
    end
  endfunction

  // A new entry on the sweep interface must be the oldest START still due,
  // or an optional one ahead of it, with that START's own values.
  reg        entry_valid = 1'b0;        // sweep_valid at the last edge
  reg        entry_taken = 1'b0;        // and taken by the engine there
  reg [27:0] entry_value = 28'd0;

  always @(posedge clk) begin
    if (sweep_valid === 1'b1 && entry_valid && !entry_taken && {sweep_nplanes_m1, sweep_thr} !== entry_value)
      fail($sformatf("the waiting sweep changed from %h to %h", entry_value, {sweep_nplanes_m1, sweep_thr}));
    if (sweep_valid === 1'b1 && (!entry_valid || entry_taken)) begin : queue_entry
      integer index;
      integer found;
      found = -1;
      for (index = start_oldest; index < start_count && found < 0; index = index + 1) begin
        if (start_state[index] != GONE) begin
          if (start_nplanes[index] == sweep_nplanes_m1 && start_thr[index] == sweep_thr)
            found = index;
          else if (start_state[index] == DUE)
            fail($sformatf("a sweep with NPLANES %h, GRAD_THR %h was queued while the START with %h, %h was due",
                           sweep_nplanes_m1, sweep_thr, start_nplanes[index], start_thr[index]));
        end
      end
      if (found < 0)
        fail($sformatf("a sweep with NPLANES %h, GRAD_THR %h was queued with no START outstanding",
                       sweep_nplanes_m1, sweep_thr));
      for (index = start_oldest; index < found; index = index + 1)
        if (start_state[index] != GONE) begin
          start_state[index] = GONE;
          lost_count = lost_count + 1;
        end
      start_state[found] = GONE;
      start_oldest = found + 1;
      taken_count = taken_count + 1;
      if (verbose)
        $display("%0.3f ns: sweep queued with NPLANES %h GRAD_THR %h", $realtime, sweep_nplanes_m1, sweep_thr);
    end
    entry_valid = sweep_valid === 1'b1;
    entry_taken = sweep_valid === 1'b1 && sweep_ready === 1'b1;
    entry_value = {sweep_nplanes_m1, sweep_thr};
  end

  // HANDSHAKE MONITOR
  // Every move of a sending toggle is kept as a send, with the data held
  // beside it, or as a clear by a reset. When the receiver's synchronizer
  // output changes, it is owned by the latest move to its new value. A take
  // or capture must be owned by a send that no take or capture has used
  // before, and must see that send's data. A toggle that moved without a
  // request shows as a take or capture owned by a clear.
  localparam MOVES = 64;                // kept moves of each toggle
  localparam SEND  = 1;
  localparam CLEAR = 2;

  integer    config_moves = 0;
  integer    config_kind  [0:MOVES-1];
  reg        config_value [0:MOVES-1];
  reg [28:0] config_data  [0:MOVES-1];
  real       config_ns    [0:MOVES-1];
  reg        config_used  [0:MOVES-1];
  integer    config_owner = -1;
  integer    status_moves = 0;
  integer    status_kind  [0:MOVES-1];
  reg        status_value [0:MOVES-1];
  reg [9:0]  status_data  [0:MOVES-1];
  real       status_ns    [0:MOVES-1];
  reg        status_used  [0:MOVES-1];
  integer    status_owner = -1;
  integer    config_launches = 0;
  integer    status_sends    = 0;
  reg        config_cleared  = 1'b1;    // hclk cleared its toggle since its last launch
  reg        status_cleared  = 1'b1;

  // Launch of the transfer that carries a START, and its length in hclk
  // cycles up to the status that acknowledges it, where no reset met it
  real       start_launch_ns = -1.0e9;
  reg        start_open      = 1'b0;
  integer    start_shortest  = 1000;
  integer    start_longest   = 0;

  function automatic string move_name(input integer kind);
    move_name = kind == SEND ? "send" : "clear";
  endfunction

  // sending toggles
  always @(posedge hclk) begin
    if (u_host.u_hclk_side.launch) begin
      if (!config_cleared && !config_used[(config_moves - 1) % MOVES])
        fail("hclk launched a configuration transfer before clk had taken the last one");
      config_cleared = 1'b0;
      config_kind[config_moves % MOVES] = SEND;
      config_value[config_moves % MOVES] = ~u_host.u_hclk_side.toggle_q;
      config_data[config_moves % MOVES] = {u_host.u_hclk_side.nplanes, u_host.u_hclk_side.grad_thr,
                                           u_host.u_hclk_side.start_request_q};
      config_ns[config_moves % MOVES] = $realtime;
      config_used[config_moves % MOVES] = 1'b0;
      config_moves = config_moves + 1;
      config_launches = config_launches + 1;
      if (u_host.u_hclk_side.start_request_q) begin
        start_launch_ns = $realtime;
        start_open = 1'b1;
      end
    end else if (u_host.u_hclk_side.toggle_clear && u_host.u_hclk_side.toggle_q === 1'b1) begin
      config_cleared = 1'b1;
      config_kind[config_moves % MOVES] = CLEAR;
      config_value[config_moves % MOVES] = 1'b0;
      config_ns[config_moves % MOVES] = $realtime;
      config_used[config_moves % MOVES] = 1'b0;
      config_moves = config_moves + 1;
    end
    if (u_host.u_hclk_side.toggle_clear)
      config_cleared = 1'b1;
    if (start_open && u_host.u_hclk_side.toggle_q === u_host.u_hclk_side.taken_q
        && $realtime > start_launch_ns) begin
      if ($rtoi(($realtime - start_launch_ns) / 2.5 + 0.5) < start_shortest)
        start_shortest = $rtoi(($realtime - start_launch_ns) / 2.5 + 0.5);
      if ($rtoi(($realtime - start_launch_ns) / 2.5 + 0.5) > start_longest)
        start_longest = $rtoi(($realtime - start_launch_ns) / 2.5 + 0.5);
      start_open = 1'b0;
    end
    if (u_host.u_hclk_side.blocked)
      start_open = 1'b0;
  end

  // A toggle that a split edge moved against u_host's own evaluation is
  // booked as a launch with the data of the whole launch in u_shadow, or as
  // a clear when the split took u_host's launch back.
  task automatic book_split_move(input reg value, input reg [28:0] data, input bit send);
    begin
      config_kind[config_moves % MOVES] = send ? SEND : CLEAR;
      config_value[config_moves % MOVES] = value;
      config_data[config_moves % MOVES] = data;
      config_ns[config_moves % MOVES] = $realtime;
      config_used[config_moves % MOVES] = 1'b0;
      config_moves = config_moves + 1;
      if (send) begin
        config_cleared = 1'b0;
        config_launches = config_launches + 1;
        if (data[0]) begin
          start_launch_ns = $realtime;
          start_open = 1'b1;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (u_host.u_clk_side.send) begin
      if (!status_cleared && !status_used[(status_moves - 1) % MOVES])
        fail("clk sent a status before hclk had captured the last one");
      status_cleared = 1'b0;
      status_kind[status_moves % MOVES] = SEND;
      status_value[status_moves % MOVES] = ~u_host.u_clk_side.status_toggle_q;
      status_data[status_moves % MOVES] = u_host.u_clk_side.current;
      status_ns[status_moves % MOVES] = $realtime;
      status_used[status_moves % MOVES] = 1'b0;
      status_moves = status_moves + 1;
      status_sends = status_sends + 1;
    end else if (u_host.u_clk_side.toggle_clear && u_host.u_clk_side.status_toggle_q === 1'b1) begin
      status_cleared = 1'b1;
      status_kind[status_moves % MOVES] = CLEAR;
      status_value[status_moves % MOVES] = 1'b0;
      status_ns[status_moves % MOVES] = $realtime;
      status_used[status_moves % MOVES] = 1'b0;
      status_moves = status_moves + 1;
    end
    if (u_host.u_clk_side.toggle_clear)
      status_cleared = 1'b1;
  end

  // owners of the synchronizer outputs
  function automatic integer owner(input integer moves, input reg value, input integer channel);
    integer index;
    begin
      owner = -1;
      for (index = moves - 1; index >= 0 && index >= moves - MOVES && owner < 0; index = index - 1)
        if ((channel == 0 ? config_value[index % MOVES] : status_value[index % MOVES]) === value
            && (channel == 0 ? config_ns[index % MOVES] : status_ns[index % MOVES]) < $realtime)
          owner = index;
    end
  endfunction

  always @(u_host.u_clk_side.config_sync)
    config_owner = owner(config_moves, u_host.u_clk_side.config_sync, 0);

  always @(u_host.u_hclk_side.status_sync)
    status_owner = owner(status_moves, u_host.u_hclk_side.status_sync, 1);

  // receiving sides
  always @(posedge clk) begin
    if (u_host.u_clk_side.take) begin
      if (config_owner < 0)
        fail("clk took a configuration transfer with no toggle move behind it");
      else if (config_kind[config_owner % MOVES] == CLEAR)
        fail($sformatf("clk took a configuration transfer made by the clear of hclk's toggle at %0.3f ns",
                       config_ns[config_owner % MOVES]));
      else if (config_used[config_owner % MOVES])
        fail($sformatf("clk took the configuration transfer launched at %0.3f ns a second time",
                       config_ns[config_owner % MOVES]));
      else if ({u_host.u_clk_side.config_nplanes, u_host.u_clk_side.config_thr, u_host.u_clk_side.start_q}
               !== config_data[config_owner % MOVES])
        fail($sformatf("clk took configuration %h, launched %h",
                       {u_host.u_clk_side.config_nplanes, u_host.u_clk_side.config_thr, u_host.u_clk_side.start_q},
                       config_data[config_owner % MOVES]));
      config_used[config_owner % MOVES] = 1'b1;
    end
  end

  always @(posedge hclk) begin
    if (u_host.u_hclk_side.capture) begin
      if (status_owner < 0)
        fail("hclk captured a status with no toggle move behind it");
      else if (status_kind[status_owner % MOVES] == CLEAR)
        fail($sformatf("hclk captured a status (%h) made by the clear of clk's toggle at %0.3f ns",
                       u_host.u_hclk_side.status_data, status_ns[status_owner % MOVES]));
      else if (status_used[status_owner % MOVES])
        fail($sformatf("hclk captured the status sent at %0.3f ns a second time", status_ns[status_owner % MOVES]));
      else if (u_host.u_hclk_side.status_data !== status_data[status_owner % MOVES])
        fail($sformatf("hclk captured status %h, sent %h", u_host.u_hclk_side.status_data,
                       status_data[status_owner % MOVES]));
      status_used[status_owner % MOVES] = 1'b1;
    end
  end

  // Where a configuration transfer stands: 0 idle, 1 waiting in hclk, 2
  // launched, 3 seen by clk, 4 taken and not yet acknowledged
  function automatic integer config_phase(input integer dummy);
    begin
      if (u_host.u_hclk_side.toggle_q !== u_host.u_hclk_side.taken_q) begin
        if (u_host.u_clk_side.taken_q !== u_host.u_hclk_side.toggle_q)
          config_phase = u_host.u_clk_side.config_sync !== u_host.u_clk_side.taken_q ? 3 : 2;
        else
          config_phase = 4;
      end else if (u_host.u_hclk_side.start_request_q || u_host.u_hclk_side.dirty_q)
        config_phase = 1;
      else
        config_phase = 0;
    end
  endfunction

  // Where a status transfer stands: 0 idle, 1 sent, 2 seen by hclk, 3
  // captured and the acknowledge not yet back
  function automatic integer status_phase(input integer dummy);
    begin
      if (u_host.u_clk_side.status_toggle_q !== u_host.u_hclk_side.seen_q)
        status_phase = u_host.u_hclk_side.status_sync !== u_host.u_hclk_side.seen_q ? 2 : 1;
      else if (u_host.u_clk_side.ack_sync !== u_host.u_clk_side.status_toggle_q)
        status_phase = 3;
      else
        status_phase = 0;
    end
  endfunction

  integer config_hits [0:2*5-1];        // by reset (ahb_hresetn, rst_n) and phase
  integer status_hits [0:2*4-1];

  // Resets by the cycle of the START's transfer in which they were asserted.
  // Slot 0 is before the launch, slot k + 1 the k-th cycle after the launch
  // edge, and the last slot all later ones.
  localparam HRESET_SPAN = 16;
  localparam RST_SPAN    = 40;

  integer hreset_cycle_hits [0:HRESET_SPAN];
  integer rst_cycle_hits    [0:RST_SPAN];
  real    step_begin_ns = 0.0;

  function automatic integer launch_cycle(input real period_ns, input integer span);
    begin
      if (start_launch_ns < step_begin_ns)
        launch_cycle = 0;
      else if (($realtime - start_launch_ns) / period_ns >= span - 1)
        launch_cycle = span;
      else
        launch_cycle = 1 + $rtoi(($realtime - start_launch_ns) / period_ns);
    end
  endfunction

  // AHB-LITE MONITOR
  integer hreset_edges = 0;

  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      hreset_edges = hreset_edges + 1;
      if (hreset_edges > 1 && ahb_irq)
        fail("ahb_irq is high during ahb_hresetn");
    end else
      hreset_edges = 0;
  end

  // AHB-LITE MANAGER
  // Requests are run back to back, each address phase in the data phase of
  // the one before. The inputs change drive_ns after the rising edge.
  localparam REQUESTS = 16;

  real       drive_ns  = 0.3005;
  integer    req_count = 0;
  reg        req_write [0:REQUESTS-1];
  reg [7:0]  req_addr  [0:REQUESTS-1];
  reg [31:0] req_wdata [0:REQUESTS-1];
  reg [31:0] rsp_rdata [0:REQUESTS-1];
  reg        rsp_error [0:REQUESTS-1];
  real       rsp_ns    [0:REQUESTS-1];  // end of the address phase

  task automatic ahb_push(input bit write, input [7:0] address, input [31:0] value);
    begin
      if (req_count >= REQUESTS)
        fail("too many AHB-Lite requests queued");
      req_write[req_count] = write;
      req_addr[req_count] = address;
      req_wdata[req_count] = value;
      req_count = req_count + 1;
    end
  endtask

  task automatic ahb_address(input integer index);
    if (index < req_count) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = req_addr[index];
      ahb_hwrite = req_write[index];
      ahb_hsize = 3'b010;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = random_word(0);
      ahb_hwrite = random_word(0) & 1;
      ahb_hsize = random_word(0);
    end
  endtask

  task automatic to_drive_point;
    begin
      @(posedge hclk);
      #(drive_ns);
    end
  endtask

  // With now set the first address phase is driven at once, else at the
  // next drive point.
  task automatic ahb_go(input bit now);
    integer    issue;
    integer    data;
    integer    waits;
    bit        busy;
    bit        ready;
    bit        response;
    bit        done;
    reg [31:0] read_data;
    begin
      issue = 0;
      data = 0;
      waits = 0;
      busy = 1'b0;
      done = 1'b0;
      if (!now)
        to_drive_point;
      ahb_address(issue);
      while (!done) begin
        @(posedge hclk);
        ready = ahb_hreadyout;
        response = ahb_hresp;
        read_data = ahb_hrdata;
        if (ready) begin
          if (busy) begin
            rsp_rdata[data] = read_data;
            rsp_error[data] = response;
            if (response && waits != 1)
              fail($sformatf("ERROR at 0x%02h took %0d cycles, not two", req_addr[data], waits + 1));
            if (!response && waits != 0)
              fail($sformatf("OKAY at 0x%02h after %0d wait states", req_addr[data], waits));
          end
          busy = issue < req_count;
          if (busy) begin
            rsp_ns[issue] = $realtime;
            data = issue;
            issue = issue + 1;
            waits = 0;
          end
        end else begin
          if (!busy || !response)
            fail("wait state without an ERROR response");
          if (waits > 0)
            fail($sformatf("ERROR at 0x%02h lasts over two cycles", req_addr[data]));
          waits = waits + 1;
        end
        #(drive_ns);
        if (!ahb_hresetn)
          fail("testbench: ahb_hresetn fell during a transfer");
        if (ready)
          ahb_address(issue);
        if (busy && req_write[data])
          ahb_hwdata = req_wdata[data];
        else
          ahb_hwdata = random_word(0);
        done = !busy && issue >= req_count;
      end
      req_count = 0;
    end
  endtask

  task automatic ahb_read(input [7:0] address, output [31:0] value);
    begin
      ahb_push(1'b0, address, 0);
      ahb_go(1'b0);
      if (rsp_error[0])
        fail($sformatf("read of 0x%02h answered ERROR", address));
      value = rsp_rdata[0];
    end
  endtask

  task automatic ahb_write(input [7:0] address, input [31:0] value);
    begin
      ahb_push(1'b1, address, value);
      ahb_go(1'b0);
      if (rsp_error[0])
        fail($sformatf("write of %h to 0x%02h answered ERROR", value, address));
    end
  endtask

  task automatic expect_register(input [7:0] address, input [31:0] value);
    reg [31:0] got;
    begin
      ahb_read(address, got);
      if (got !== value)
        fail($sformatf("register 0x%02h reads %h, expected %h", address, got, value));
    end
  endtask

  // REGISTER STATE
  reg [11:0] nplanes_now = 12'd15;
  reg [15:0] thr_now     = 16'd0;
  reg        irq_enabled = 1'b0;
  real       irq_clear_ns = 0.0;        // IRQ_STATUS last cleared
  real       reset_end_ns = 0.0;        // last reset released

  // New NPLANES and GRAD_THR for each START, never the reset values, so that
  // every sweep shows which START it came from.
  task automatic program_values(output [11:0] nplanes, output [15:0] thr);
    begin
      nplanes = 16 + random_below(4080);
      thr = 1 + random_below(65535);
      ahb_push(1'b1, REG_NPLANES, nplanes);
      ahb_push(1'b1, REG_GRAD_THR, thr);
    end
  endtask

  // STATUS CHECKS
  // Once CFG_PENDING is 0, BUSY must follow the clk side when that has been
  // steady for longer than the lag, SWEEPS_DONE must count every engine_done
  // since rst_n, and no START may still be due when START_PENDING reads 0.
  task automatic check_status(input [31:0] status);
    begin
      if (status & ~32'h0000FF07)
        fail($sformatf("STATUS reads %h, with bits outside its fields", status));
      if (!status[CFG_PENDING]) begin
        if ($realtime - busy_turn_ns > STATUS_LAG_NS && status[BUSY] !== busy_seen)
          fail($sformatf("STATUS reads %h, but the clk side has shown BUSY %b for %0.1f ns", status, busy_seen,
                         $realtime - busy_turn_ns));
        if ($realtime - done_ns > STATUS_LAG_NS && clk_rst_n && status[15:8] !== (done_count & 255))
          fail($sformatf("STATUS reads %h, SWEEPS_DONE should be %0d", status, done_count & 255));
        if (!status[START_PENDING] && live_starts(DUE) > 0)
          fail($sformatf("STATUS reads %h with %0d STARTs answered OKAY and not queued", status,
                         live_starts(DUE)));
      end
    end
  endtask

  // Poll until everything has settled: no transfer pending, the engine idle
  // and every START either taken or lost to a reset.
  task automatic wait_idle;
    reg [31:0] status;
    real       begin_ns;
    bit        idle;
    begin
      begin_ns = $realtime;
      idle = 1'b0;
      while (!idle) begin
        ahb_push(1'b0, REG_STATUS, 0);
        ahb_go(1'b0);
        status = rsp_rdata[0];
        if (!rsp_error[0]) begin
          check_status(status);
          if (!status[CFG_PENDING]) begin
            // optional STARTs that have not been queued by now are lost
            lost_count = lost_count + live_starts(MAY_RUN);
            mark_starts(MAY_RUN, GONE);
            idle = status[2:0] == 3'b000 && $realtime - busy_turn_ns > STATUS_LAG_NS && !busy_seen;
          end
        end
        if (!idle && $realtime - begin_ns > IDLE_LIMIT_NS)
          fail($sformatf("not idle after %0.0f ns: STATUS %h (error %b), %0d STARTs due, engine busy %b",
                         IDLE_LIMIT_NS, status, rsp_error[0], live_starts(DUE), busy_seen));
        if (!idle)
          repeat (random_below(4)) @(posedge hclk);
      end
      if (live_starts(DUE) > 0)
        fail($sformatf("idle with %0d STARTs answered OKAY and never run", live_starts(DUE)));
      if (u_host.u_hclk_side.toggle_q !== u_host.u_clk_side.taken_q
          || u_host.u_clk_side.status_toggle_q !== u_host.u_hclk_side.seen_q)
        fail("idle, but the toggles of the two sides differ");
    end
  endtask

  // SWEEP_DONE must not be set without a sweep finishing after the last
  // clear, and must be set for a sweep that finished well after the reset.
  task automatic check_irq(input bit expect_set);
    reg [31:0] value;
    begin
      ahb_read(REG_IRQ_STATUS, value);
      if (done_ns < irq_clear_ns - STATUS_LAG_NS && value !== 0)
        fail("IRQ_STATUS.SWEEP_DONE is set with no sweep finished since it was cleared");
      if (expect_set && done_ns > reset_end_ns + IRQ_SETTLE_NS && value !== 1)
        fail("IRQ_STATUS.SWEEP_DONE is not set for a sweep that finished after the reset");
      @(negedge hclk);
      if (ahb_irq !== (value[0] & irq_enabled))
        fail($sformatf("ahb_irq is %b with IRQ_STATUS %h and IRQ_ENABLE %b", ahb_irq, value, irq_enabled));
      ahb_write(REG_IRQ_STATUS, 1);
      irq_clear_ns = $realtime;
    end
  endtask

  task automatic start_now(input [11:0] nplanes, input [15:0] thr);
    begin
      ahb_push(1'b1, REG_NPLANES, nplanes);
      ahb_push(1'b1, REG_GRAD_THR, thr);
      ahb_push(1'b1, REG_CTRL, 1);
      add_start(nplanes, thr, DUE);
      ahb_go(1'b0);
      if (rsp_error[0] || rsp_error[1] || rsp_error[2])
        fail("NPLANES, GRAD_THR or START answered ERROR");
      nplanes_now = nplanes;
      thr_now = thr;
    end
  endtask

  // A fresh sweep runs to its end
  task automatic fresh_sweep;
    reg [11:0] nplanes;
    reg [15:0] thr;
    begin
      nplanes = 16 + random_below(4080);
      thr = 1 + random_below(65535);
      start_now(nplanes, thr);
      wait_idle;
      check_irq(1'b1);
    end
  endtask

  // Poll until hclk has seen every START and configuration taken by clk
  task automatic wait_sent;
    reg [31:0] status;
    real       begin_ns;
    begin
      begin_ns = $realtime;
      status = 32'h7;
      while (status[START_PENDING] || status[CFG_PENDING]) begin
        ahb_push(1'b0, REG_STATUS, 0);
        ahb_go(1'b0);
        status = rsp_rdata[0];
        if (rsp_error[0])
          fail("STATUS answered ERROR with no reset");
        check_status(status);
        if ((status[START_PENDING] || status[CFG_PENDING]) && $realtime - begin_ns > IDLE_LIMIT_NS)
          fail($sformatf("START still pending after %0.0f ns: STATUS %h", IDLE_LIMIT_NS, status));
      end
    end
  endtask

  // RESETS
  // ahb_hresetn changes at the drive point, and the first transfer after it
  // is driven in the same instant, so that the first rising edge of hclk
  // with the reset high samples it. rst_n changes half a picosecond off the
  // grid of both clocks, so that it never meets an edge in the same instant.
  integer hreset_length = HRESET_CYCLES;
  integer rst_length    = RST_CYCLES;
  real    rst_fall_ns   = -1.0e9;
  real    rst_rise_ns   = -1.0e9;

  task automatic hresetn_low;
    integer index;
    begin
      index = config_phase(0);
      config_hits[index] = config_hits[index] + 1;
      index = status_phase(0);
      status_hits[index] = status_hits[index] + 1;
      index = launch_cycle(2.5, HRESET_SPAN);
      hreset_cycle_hits[index] = hreset_cycle_hits[index] + 1;
      ahb_hresetn = 1'b0;
      mark_starts(DUE, MAY_RUN);
      irq_enabled = 1'b0;
    end
  endtask

  task automatic rst_low;
    integer index;
    begin
      index = 5 + config_phase(0);
      config_hits[index] = config_hits[index] + 1;
      index = 4 + status_phase(0);
      status_hits[index] = status_hits[index] + 1;
      index = launch_cycle(1.0, RST_SPAN);
      rst_cycle_hits[index] = rst_cycle_hits[index] + 1;
      rst_n = 1'b0;
      rst_fall_ns = $realtime;
      mark_starts(DUE, CANCELLED);
      mark_starts(MAY_RUN, CANCELLED);
    end
  endtask

  // After rst_n every START answered before it is cancelled for good
  task automatic rst_high;
    begin
      rst_n = 1'b1;
      rst_rise_ns = $realtime;
      reset_end_ns = $realtime;
      mark_starts(CANCELLED, GONE);
    end
  endtask

  // Whether hclk sees the clk domain in reset at an edge at time t: 0 no,
  // 1 yes, 2 either. The chain into hclk takes up to four edges with a
  // late capture and its input path, so 12.5 ns covers it.
  function automatic integer clk_in_reset(input real t);
    begin
      if (rst_fall_ns < 0.0 || t < rst_fall_ns)
        clk_in_reset = 0;
      else if (rst_rise_ns < rst_fall_ns || t < rst_rise_ns)
        clk_in_reset = t >= rst_fall_ns + 12.5 ? 1 : 2;
      else
        clk_in_reset = t >= rst_rise_ns + 12.5 ? 0 : 2;
    end
  endfunction

  task automatic wait_clk_random(input integer cycles);
    begin
      @(posedge clk);
      repeat (cycles) @(posedge clk);
      #(0.0005 + 0.001 * random_below(1000));
    end
  endtask

  // Accesses in the first hclk cycle after ahb_hresetn. With the clk domain
  // out of reset a START may be among them, and it runs with the values
  // written with it or else the reset values.
  task automatic first_after_hresetn(input bit allow_start);
    integer    choice;
    integer    index;
    integer    state;
    reg [11:0] nplanes;
    reg [15:0] thr;
    begin
      choice = allow_start ? random_below(3) : 0;
      // the START is booked before it is made, since it may be queued
      // before the last of these transfers ends
      if (choice == 1) begin
        program_values(nplanes, thr);
        ahb_push(1'b1, REG_CTRL, 1);
        add_start(nplanes, thr, DUE);
      end else if (choice == 2) begin
        ahb_push(1'b1, REG_CTRL, 1);
        add_start(12'd15, 16'd0, DUE);
      end
      ahb_push(1'b0, REG_STATUS, 0);
      ahb_push(1'b0, REG_NPLANES, 0);
      ahb_push(1'b0, REG_GRAD_THR, 0);
      ahb_push(1'b0, REG_IRQ_ENABLE, 0);
      ahb_push(1'b0, REG_IRQ_STATUS, 0);
      ahb_hresetn = 1'b1;
      reset_end_ns = $realtime;
      nplanes_now = 12'd15;
      thr_now = 16'd0;
      ahb_go(1'b1);

      index = 0;
      if (choice == 1) begin
        if (rsp_error[0] || rsp_error[1] || rsp_error[2])
          fail("NPLANES, GRAD_THR or START in the first cycles after ahb_hresetn answered ERROR");
        nplanes_now = nplanes;
        thr_now = thr;
        index = 3;
      end else if (choice == 2) begin
        if (rsp_error[0])
          fail("START in the first cycle after ahb_hresetn answered ERROR");
        index = 1;
      end

      state = clk_in_reset(rsp_ns[index]);
      if (state == 1 && !rsp_error[index])
        fail($sformatf("STATUS reads %h after ahb_hresetn with the clk domain in reset, expected ERROR",
                       rsp_rdata[index]));
      if (state == 0 && rsp_error[index])
        fail("STATUS answered ERROR after ahb_hresetn with the clk domain out of reset");
      if (!rsp_error[index] && !rsp_rdata[index][CFG_PENDING])
        fail($sformatf("STATUS reads %h in the first cycles after ahb_hresetn, expected CFG_PENDING",
                       rsp_rdata[index]));
      if (rsp_error[index + 1] || rsp_rdata[index + 1] !== nplanes_now || rsp_error[index + 2]
          || rsp_rdata[index + 2] !== thr_now || rsp_error[index + 3] || rsp_rdata[index + 3] !== 0
          || rsp_error[index + 4] || rsp_rdata[index + 4] !== 0)
        fail($sformatf("after ahb_hresetn NPLANES, GRAD_THR, IRQ_ENABLE, IRQ_STATUS read %h %h %h %h",
                       rsp_rdata[index + 1], rsp_rdata[index + 2], rsp_rdata[index + 3], rsp_rdata[index + 4]));
    end
  endtask

  // Accesses in the first hclk cycle after rst_n. STATUS and START may
  // answer ERROR while the clk domain leaves reset, an accepted START must
  // run, and the AHB-Lite registers keep their values.
  task automatic first_after_rst;
    integer    first;
    reg [31:0] status;
    begin
      first = random_below(2);
      rst_high;
      if (first == 1) begin
        add_start(nplanes_now, thr_now, DUE);
        ahb_push(1'b1, REG_CTRL, 1);
      end
      ahb_push(1'b0, REG_STATUS, 0);
      ahb_push(1'b0, REG_NPLANES, 0);
      ahb_push(1'b0, REG_GRAD_THR, 0);
      ahb_go(1'b1);
      if (first == 1 && rsp_error[0])
        start_state[start_count - 1] = GONE;
      status = rsp_rdata[first];
      if (!rsp_error[first] && !status[CFG_PENDING])
        fail($sformatf("STATUS reads %h in the first cycles after rst_n, expected CFG_PENDING", status));
      if (rsp_error[first + 1] || rsp_rdata[first + 1] !== nplanes_now || rsp_error[first + 2]
          || rsp_rdata[first + 2] !== thr_now)
        fail($sformatf("after rst_n NPLANES and GRAD_THR read %h and %h, written %h and %h",
                       rsp_rdata[first + 1], rsp_rdata[first + 2], nplanes_now, thr_now));
    end
  endtask

  task automatic pulse_hresetn;
    begin
      to_drive_point;
      hresetn_low;
      repeat (hreset_length) @(posedge hclk);
      #(drive_ns);
      first_after_hresetn(1'b1);
    end
  endtask

  task automatic pulse_rst(input integer offset);
    begin
      wait_clk_random(offset);
      rst_low;
      #(1.0 * rst_length);
      first_after_rst;
    end
  endtask

  // ahb_hresetn from drive point h and rst_n from clk edge c after the
  // START, each at its own length, so either may end first.
  task automatic pulse_both(input integer h, input integer c);
    begin
      fork
        begin
          wait_clk_random(c);
          rst_low;
          #(1.0 * rst_length);
          rst_high;
        end
        begin
          repeat (h) @(posedge hclk);
          to_drive_point;
          hresetn_low;
          repeat (hreset_length) @(posedge hclk);
          #(drive_ns);
          first_after_hresetn(1'b0);
        end
      join
      reset_end_ns = rst_rise_ns > reset_end_ns ? rst_rise_ns : reset_end_ns;
    end
  endtask

  // SPLIT EDGE
  // ahb_hresetn falls 1 to 40 ps before an hclk edge, inside the setup
  // window of every flop that takes it. u_host takes that edge with the
  // reset low and u_shadow with it high. 100 fs after the edge, each bit of
  // the six flops that a launch enables takes the value of one copy at
  // random, in both copies, as flops that resolve on their own would. Every
  // other flop keeps the value of u_host.
  real    hclk_rise_ns = 0.0;
  integer split_edges  = 0;
  integer split_differ = 0;             // edges at which the two copies differ in those flops
  integer split_moves  = 0;             // toggles moved against u_host's own evaluation

  always @(posedge hclk)
    hclk_rise_ns = $realtime;

  function automatic [31:0] host_launch_flops(input integer dummy);
    host_launch_flops = {u_host.u_hclk_side.toggle_q, u_host.u_hclk_side.held_nplanes_q, u_host.u_hclk_side.held_thr_q,
                         u_host.u_hclk_side.held_start_q, u_host.u_hclk_side.start_request_q,
                         u_host.u_hclk_side.dirty_q};
  endfunction

  function automatic [31:0] shadow_launch_flops(input integer dummy);
    shadow_launch_flops = {u_shadow.u_hclk_side.toggle_q, u_shadow.u_hclk_side.held_nplanes_q,
                           u_shadow.u_hclk_side.held_thr_q, u_shadow.u_hclk_side.held_start_q,
                           u_shadow.u_hclk_side.start_request_q, u_shadow.u_hclk_side.dirty_q};
  endfunction

  task automatic set_launch_flops(input [31:0] value);
    begin
      u_host.u_hclk_side.toggle_q = value[31];
      u_host.u_hclk_side.held_nplanes_q = value[30:19];
      u_host.u_hclk_side.held_thr_q = value[18:3];
      u_host.u_hclk_side.held_start_q = value[2];
      u_host.u_hclk_side.start_request_q = value[1];
      u_host.u_hclk_side.dirty_q = value[0];
      u_shadow.u_hclk_side.toggle_q = value[31];
      u_shadow.u_hclk_side.held_nplanes_q = value[30:19];
      u_shadow.u_hclk_side.held_thr_q = value[18:3];
      u_shadow.u_hclk_side.held_start_q = value[2];
      u_shadow.u_hclk_side.start_request_q = value[1];
      u_shadow.u_hclk_side.dirty_q = value[0];
    end
  endtask

  // The first part of the two copies that differs, or an empty string
  function automatic string shadow_mismatch(input integer dummy);
    begin
      shadow_mismatch = "";
      if (host_launch_flops(0) !== shadow_launch_flops(0))
        shadow_mismatch = "the launch flops";
      else if ({u_host.u_hclk_side.taken_q, u_host.u_hclk_side.seen_q, u_host.u_hclk_side.valid_q,
                u_host.u_hclk_side.busy_q, u_host.u_hclk_side.count_q, u_host.u_hclk_side.reset_delay_q,
                u_host.u_hclk_side.launch}
               !== {u_shadow.u_hclk_side.taken_q, u_shadow.u_hclk_side.seen_q, u_shadow.u_hclk_side.valid_q,
                    u_shadow.u_hclk_side.busy_q, u_shadow.u_hclk_side.count_q, u_shadow.u_hclk_side.reset_delay_q,
                    u_shadow.u_hclk_side.launch})
        shadow_mismatch = "the hclk half of the handshakes";
      else if ({u_host.u_regs.nplanes_q, u_host.u_regs.grad_thr_q, u_host.u_regs.irq_enable_q,
                u_host.u_regs.irq_status_q, u_host.u_regs.write_q, u_host.u_regs.read_q}
               !== {u_shadow.u_regs.nplanes_q, u_shadow.u_regs.grad_thr_q, u_shadow.u_regs.irq_enable_q,
                    u_shadow.u_regs.irq_status_q, u_shadow.u_regs.write_q, u_shadow.u_regs.read_q})
        shadow_mismatch = "the registers";
      else if ({u_host.u_clk_side.taken_q, u_host.u_clk_side.looked_q, u_host.u_clk_side.start_q,
                u_host.u_clk_side.sweep_valid_q, u_host.u_clk_side.nplanes_q, u_host.u_clk_side.thr_q,
                u_host.u_clk_side.status_toggle_q, u_host.u_clk_side.held_q, u_host.u_clk_side.fresh_q,
                u_host.u_clk_side.done_count_q, u_host.u_clk_side.reset_delay_q}
               !== {u_shadow.u_clk_side.taken_q, u_shadow.u_clk_side.looked_q, u_shadow.u_clk_side.start_q,
                    u_shadow.u_clk_side.sweep_valid_q, u_shadow.u_clk_side.nplanes_q, u_shadow.u_clk_side.thr_q,
                    u_shadow.u_clk_side.status_toggle_q, u_shadow.u_clk_side.held_q, u_shadow.u_clk_side.fresh_q,
                    u_shadow.u_clk_side.done_count_q, u_shadow.u_clk_side.reset_delay_q})
        shadow_mismatch = "the clk half of the handshakes";
    end
  endfunction

  // ahb_hresetn split at the launch edge of the START's transfer, or offset
  // edges after it
  task automatic split_pulse(input integer offset);
    real       setup_ns;
    real       wait_ns;
    integer    cycles;
    reg        toggle_before;
    reg [31:0] early;
    reg [31:0] late;
    reg [31:0] pick;
    reg [31:0] mixed;
    string     mismatch;
    begin
      setup_ns = 0.001 * (1 + random_below(40));
      if (stretch_ps != 0)
        fail("testbench: hclk is still to be stretched at the split");

      // The launch shows before the edge, while the reset is still high.
      wait_ns = hclk_rise_ns + 2.5 - setup_ns - $realtime;
      if (wait_ns > 0.0)
        #(wait_ns);
      else begin
        @(posedge hclk);
        #(2.5 - setup_ns);
      end
      cycles = 0;
      while (u_host.u_hclk_side.launch !== 1'b1 || u_host.u_hclk_side.start_request_q !== 1'b1) begin
        cycles = cycles + 1;
        if (cycles > 200)
          fail("testbench: the START's transfer did not launch");
        @(posedge hclk);
        #(2.5 - setup_ns);
      end
      repeat (offset) begin
        @(posedge hclk);
        #(2.5 - setup_ns);
      end

      mismatch = shadow_mismatch(0);
      if (mismatch.len() > 0)
        fail({"testbench: the shadow copy is out of step in ", mismatch});
      toggle_before = u_host.u_hclk_side.toggle_q;
      split_hold = 1'b1;
      hresetn_low;

      // resolve the launch flops bit by bit
      @(posedge hclk);
      #0.0001;
      early = host_launch_flops(0);
      late = shadow_launch_flops(0);
      pick = random_word(0);
      mixed = (late & pick) | (early & ~pick);
      split_edges = split_edges + 1;
      if (early !== late)
        split_differ = split_differ + 1;
      set_launch_flops(mixed);
      if (mixed[31] !== early[31]) begin
        split_moves = split_moves + 1;
        book_split_move(mixed[31], late[30:2], mixed[31] !== toggle_before);
      end
      split_hold = 1'b0;

      // The reset ends at the drive point after the length-th edge that
      // follows the split, so that it lasts at least its length in time too.
      repeat (hreset_length) @(posedge hclk);
      #(drive_ns);
      first_after_hresetn(1'b1);
    end
  endtask

  // STEPS
  // Every step begins idle with a new phase between the clocks, sets up a
  // state, meets it with a reset at a given offset, makes its first access,
  // waits until the design is idle again and runs a fresh sweep.
  task automatic begin_step(input string name);
    begin
      step_name = name;
      stretch_ps = 1 + random_below(2499);
      @(posedge hclk);
      drive_ns = 0.0005 + 0.001 * (100 + random_below(900));
      hreset_length = short_reset && random_below(2) ? HRESET_HANDSHAKE : HRESET_CYCLES;
      rst_length = short_reset && random_below(2) ? RST_HANDSHAKE : RST_CYCLES;
      step_begin_ns = $realtime;
      if (verbose)
        $display("%0.3f ns: %s", $realtime, name);
    end
  endtask

  task automatic end_step;
    begin
      if (!irq_enabled) begin
        ahb_write(REG_IRQ_ENABLE, 1);
        irq_enabled = 1'b1;
      end
      wait_idle;
      check_irq(1'b0);
      fresh_sweep;
    end
  endtask

  // A sweep running or not, then NPLANES, GRAD_THR and START, either back to
  // back (the START then waits for the first transfer) or the START alone
  // once the values have crossed.
  task automatic setup_config;
    reg [11:0] nplanes;
    reg [15:0] thr;
    begin
      if (random_below(2)) begin
        start_now(16 + random_below(4080), 1 + random_below(65535));
        wait_sent;
      end
      if (random_below(2)) begin
        start_now(16 + random_below(4080), 1 + random_below(65535));
      end else begin
        program_values(nplanes, thr);
        ahb_go(1'b0);
        nplanes_now = nplanes;
        thr_now = thr;
        wait_sent;
        ahb_push(1'b1, REG_CTRL, 1);
        add_start(nplanes, thr, DUE);
        ahb_go(1'b0);
        if (rsp_error[0])
          fail("START answered ERROR");
      end
    end
  endtask

  // Two sweeps held by the engine and a third START waiting at clk
  task automatic setup_queue;
    integer count;
    begin
      for (count = 0; count < 2; count = count + 1) begin
        start_now(16 + random_below(4080), 1 + random_below(65535));
        wait_sent;
      end
      start_now(16 + random_below(4080), 1 + random_below(65535));
    end
  endtask

  // A sweep whose engine_done the reset then meets
  task automatic setup_status;
    begin
      start_now(16 + random_below(4080), 1 + random_below(65535));
      wait_sent;
      @(posedge result_done);
    end
  endtask

  task automatic run_step(input integer kind, input integer offset);
    integer other;
    begin
      case (kind)
        HRESET_CONFIG: begin
          begin_step($sformatf("ahb_hresetn %0d hclk cycles after START", offset));
          setup_config;
          repeat (offset) @(posedge hclk);
          pulse_hresetn;
        end
        RST_CONFIG: begin
          begin_step($sformatf("rst_n %0d clk cycles after START", offset));
          setup_config;
          pulse_rst(offset);
        end
        BOTH_CONFIG: begin
          other = random_below(HRESET_OFFSETS);
          begin_step($sformatf("ahb_hresetn %0d hclk cycles and rst_n %0d clk cycles after START", other, offset));
          setup_config;
          pulse_both(other, offset);
        end
        HRESET_QUEUE: begin
          begin_step($sformatf("ahb_hresetn %0d hclk cycles after a START that waits for room", offset));
          setup_queue;
          repeat (offset) @(posedge hclk);
          pulse_hresetn;
        end
        RST_QUEUE: begin
          begin_step($sformatf("rst_n %0d clk cycles after a START that waits for room", offset));
          setup_queue;
          pulse_rst(offset);
        end
        HRESET_SPLIT: begin
          begin_step($sformatf("ahb_hresetn in the setup window %0d hclk edges after the START's launch", offset));
          setup_config;
          split_pulse(offset);
        end
        HRESET_STATUS: begin
          begin_step($sformatf("ahb_hresetn %0d hclk cycles after engine_done", offset));
          setup_status;
          repeat (offset) @(posedge hclk);
          pulse_hresetn;
        end
        default: begin
          begin_step($sformatf("rst_n %0d clk cycles after engine_done", offset));
          setup_status;
          pulse_rst(offset);
        end
      endcase
      end_step;
    end
  endtask

  // MAIN
  integer round;
  integer offset;
  integer steps = 0;
  integer index;
  string  line;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 1;
    if (!$value$plusargs("short_reset=%d", short_reset))
      short_reset = 0;
    if (!$value$plusargs("verbose=%d", verbose))
      verbose = 0;
    rng = (seed * 32'h9E3779B9) ^ 32'h85EBCA6B | 32'h1;
    for (index = 0; index < 10; index = index + 1)
      config_hits[index] = 0;
    for (index = 0; index < 8; index = index + 1)
      status_hits[index] = 0;
    for (index = 0; index <= HRESET_SPAN; index = index + 1)
      hreset_cycle_hits[index] = 0;
    for (index = 0; index <= RST_SPAN; index = index + 1)
      rst_cycle_hits[index] = 0;

    // power-up
    repeat (RST_CYCLES + 4) @(posedge clk);
    #0.2505;
    rst_high;
    repeat (HRESET_CYCLES + 2) @(posedge hclk);
    #(drive_ns);
    first_after_hresetn(1'b0);
    end_step;

    for (round = 0; round < rounds; round = round + 1) begin
      for (offset = 0; offset < HRESET_OFFSETS; offset = offset + 1)
        run_step(HRESET_CONFIG, offset);
      for (offset = 0; offset < HRESET_OFFSETS; offset = offset + 3)
        run_step(HRESET_QUEUE, offset);
      for (offset = 0; offset < RST_OFFSETS; offset = offset + 1) begin
        run_step(RST_CONFIG, offset);
        run_step(BOTH_CONFIG, offset);
      end
      for (offset = 0; offset < RST_OFFSETS; offset = offset + 4)
        run_step(RST_QUEUE, offset);
      for (offset = 0; offset < STATUS_OFFSETS; offset = offset + 1) begin
        run_step(HRESET_STATUS, offset);
        run_step(RST_STATUS, 2 * offset);
      end
      for (offset = 0; offset < SPLIT_STEPS; offset = offset + 1)
        run_step(HRESET_SPLIT, offset % 4 == 3);
      steps = steps + HRESET_OFFSETS + (HRESET_OFFSETS + 2) / 3 + 2 * RST_OFFSETS + RST_OFFSETS / 4
              + 2 * STATUS_OFFSETS + SPLIT_STEPS;
    end

    // coverage, counts by phase and by cycle of the START's transfer
    $display("COVER config_phase ahb_hresetn %0d %0d %0d %0d %0d rst_n %0d %0d %0d %0d %0d", config_hits[0],
             config_hits[1], config_hits[2], config_hits[3], config_hits[4], config_hits[5], config_hits[6],
             config_hits[7], config_hits[8], config_hits[9]);
    $display("COVER status_phase ahb_hresetn %0d %0d %0d %0d rst_n %0d %0d %0d %0d", status_hits[0],
             status_hits[1], status_hits[2], status_hits[3], status_hits[4], status_hits[5], status_hits[6],
             status_hits[7]);
    line = "COVER hresetn_cycle";
    for (index = 0; index <= HRESET_SPAN; index = index + 1)
      line = {line, $sformatf(" %0d", hreset_cycle_hits[index])};
    $display("%s", line);
    line = "COVER rst_cycle";
    for (index = 0; index <= RST_SPAN; index = index + 1)
      line = {line, $sformatf(" %0d", rst_cycle_hits[index])};
    $display("%s", line);
    $display("COVER start_transfer_cycles %0d %0d", start_shortest, start_longest);
    $display("COVER split edges %0d differing %0d moved %0d", split_edges, split_differ, split_moves);
    $display("race seed %0d: %0d steps, %0d STARTs, %0d queued, %0d lost to ahb_hresetn, %0d launches, %0d status sends, %0.1f us",
             seed, steps, start_count, taken_count, lost_count, config_launches, status_sends, $realtime / 1000.0);
    $display("RACE PASS");
    $finish;
  end

  // A failing seed is traced with +vcd=FILE
  string vcd_file;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(0, prop_host_race_tb);
    end
  end

  // WATCHDOG
  initial begin
    #(20.0e6);
    fail("watchdog");
  end

endmodule
