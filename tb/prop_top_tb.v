`timescale 1ns/1ps

module prop_top_tb;

  // REGISTER MAP
  localparam [7:0]  REG_ID         = 8'h00;
  localparam [7:0]  REG_CTRL       = 8'h04;
  localparam [7:0]  REG_NPLANES    = 8'h08;
  localparam [7:0]  REG_GRAD_THR   = 8'h0C;
  localparam [7:0]  REG_STATUS     = 8'h10;
  localparam [7:0]  REG_IRQ_ENABLE = 8'h14;
  localparam [7:0]  REG_IRQ_STATUS = 8'h18;
  localparam [31:0] ID_VALUE       = 32'h50524F50;
  localparam [31:0] STATUS_FIELDS  = 32'h0000FF07;

  localparam BUSY          = 0;
  localparam START_PENDING = 1;
  localparam CFG_PENDING   = 2;

  // AHB-LITE CODES
  localparam [1:0] IDLE     = 2'b00;
  localparam [1:0] NONSEQ   = 2'b10;
  localparam [2:0] WORD     = 3'b010;
  localparam       SELECTED = 0;        // request kinds
  localparam       IDLE_SEL = 1;
  localparam       NOT_SEL  = 2;

  // CASES AND SIZES
  localparam WORKLOAD = 0;
  localparam SMALL    = 1;
  localparam THR      = 2;
  localparam TIES     = 3;

  localparam RESULT_WORKLOAD = 0;
  localparam RESULT_SMALL    = 1;
  localparam RESULT_THR_A    = 2;
  localparam RESULT_THR_B    = 3;
  localparam RESULT_TIES     = 4;

  localparam WF_WORDS   = 8192;
  localparam CELL_WORDS = 4096;
  localparam SWEEPS     = 256;
  localparam REQUESTS   = 24;

  localparam real HCLK_PERIOD = 2.5;
  localparam RST_CYCLES       = 32;     // minimum lengths of the interface description
  localparam HRESET_CYCLES    = 8;
  localparam PLANE_BUDGET     = 160;

  // The synchronized rst_n needs a few clk edges to reach the stream ports.
  // Outputs are judged from the fourth edge with rst_n low and for two edges
  // after it rises, which any two-flop synchronizer meets.
  localparam RESET_GRACE = 3;

  localparam STALL_LIMIT  = 4000;       // clk cycles with no beat on any stream
  localparam WATCHDOG_NS  = 400000;

  // RANDOM STREAMS
  localparam RNG_WF   = 0;
  localparam RNG_MDL  = 1;
  localparam RNG_PRV  = 2;
  localparam RNG_RES  = 3;
  localparam RNG_AHB  = 4;
  localparam RNG_TEST = 5;
  localparam RNG_JUNK = 6;

  // CLOCKS AND PLUSARGS
  real    period_ns   = 1.0;
  real    hclk_phase_ns;
  string  test        = "workload";
  integer seed        = 1;
  reg     clk         = 1'b0;
  reg     hclk        = 1'b0;

  // DUT PORTS
  reg          rst_n          = 1'b0;
  reg  [255:0] s_wf_tdata     = 256'd0;
  reg          s_wf_tvalid    = 1'b0;
  wire         s_wf_tready;
  reg          s_wf_tlast     = 1'b0;
  reg  [511:0] s_mdl_tdata    = 512'd0;
  reg          s_mdl_tvalid   = 1'b0;
  wire         s_mdl_tready;
  reg          s_mdl_tlast    = 1'b0;
  reg  [127:0] s_prv_tdata    = 128'd0;
  reg          s_prv_tvalid   = 1'b0;
  wire         s_prv_tready;
  reg          s_prv_tlast    = 1'b0;
  wire [127:0] m_res_tdata;
  wire         m_res_tvalid;
  reg          m_res_tready   = 1'b1;
  wire         m_res_tlast;
  reg          ahb_hresetn    = 1'b0;
  reg          ahb_hsel       = 1'b0;
  reg  [7:0]   ahb_haddr      = 8'd0;
  reg  [1:0]   ahb_htrans     = IDLE;
  reg          ahb_hwrite     = 1'b0;
  reg  [2:0]   ahb_hsize      = WORD;
  reg  [31:0]  ahb_hwdata     = 32'd0;
  reg          ahb_hready     = 1'b1;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  wire         ahb_irq;
  reg          scan_en        = 1'b0;
  reg  [36:0]  scan_in        = 37'd0;
  wire [36:0]  scan_out;

  prop_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_wf_tdata    (s_wf_tdata),
    .s_wf_tvalid   (s_wf_tvalid),
    .s_wf_tready   (s_wf_tready),
    .s_wf_tlast    (s_wf_tlast),
    .s_mdl_tdata   (s_mdl_tdata),
    .s_mdl_tvalid  (s_mdl_tvalid),
    .s_mdl_tready  (s_mdl_tready),
    .s_mdl_tlast   (s_mdl_tlast),
    .s_prv_tdata   (s_prv_tdata),
    .s_prv_tvalid  (s_prv_tvalid),
    .s_prv_tready  (s_prv_tready),
    .s_prv_tlast   (s_prv_tlast),
    .m_res_tdata   (m_res_tdata),
    .m_res_tvalid  (m_res_tvalid),
    .m_res_tready  (m_res_tready),
    .m_res_tlast   (m_res_tlast),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // FAILURE
  integer cycle = 0;                    // clk rising edges since time zero

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (%0.3f ns, clk cycle %0d)", test, message, $realtime, cycle);
    $finish;
  endtask

  // RANDOM NUMBERS
  // xorshift32 for each stream, seeded from +seed, so that a run repeats
  // whatever the simulator does with $urandom.
  reg [31:0] rng [0:7];

  function automatic [31:0] random_word(input integer stream);
    reg [31:0] x;
    begin
      x = rng[stream];
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      rng[stream] = x;
      random_word = x;
    end
  endfunction

  function automatic integer random_below(input integer stream, input integer limit);
    random_below = random_word(stream) % limit;
  endfunction

  function automatic [511:0] junk(input integer dummy);
    integer i;
    begin
      for (i = 0; i < 16; i = i + 1)
        junk[32 * i +: 32] = random_word(RNG_JUNK);
    end
  endfunction

  // CASE DATA
  reg [255:0] wf_mem  [0:WF_WORDS-1];
  reg [511:0] mdl_mem [0:CELL_WORDS-1];
  reg [127:0] prv_mem [0:CELL_WORDS-1];
  reg [127:0] res_mem [0:CELL_WORDS-1];
  reg [31:0]  cfg_mem [0:3];

  integer case_planes    [0:3];
  integer case_threshold [0:3];
  integer threshold_b    = 0;
  integer wf_base        [0:3];
  integer cell_base      [0:3];
  integer result_base    [0:4];
  integer wf_fill        = 0;
  integer cell_fill      = 0;
  integer result_fill    = 0;

  function automatic string case_name(input integer which);
    case (which)
      WORKLOAD: case_name = "workload";
      SMALL:    case_name = "small";
      TIES:     case_name = "ties";
      default:  case_name = "thr";
    endcase
  endfunction

  function automatic string result_name(input integer which);
    case (which)
      RESULT_WORKLOAD: result_name = "workload";
      RESULT_SMALL:    result_name = "small";
      RESULT_THR_A:    result_name = "thr A";
      RESULT_THR_B:    result_name = "thr B";
      default:         result_name = "ties";
    endcase
  endfunction

  function automatic bit is_hex(input byte character);
    is_hex = (character >= "0" && character <= "9") || (character >= "a" && character <= "f")
             || (character >= "A" && character <= "F");
  endfunction

  // One beat a line, lane 0 in the least significant bits, with // comments.
  // Every data line must carry the full width, so a short or long line fails.
  task automatic load_hex(input string name, input integer target, input integer base, input integer width,
                          input integer limit, output integer count);
    integer     file;
    integer     first;
    integer     digits;
    string      line;
    reg [511:0] value;
    begin
      file = $fopen(name, "r");
      if (file == 0)
        fail({"cannot open ", name});
      count = 0;
      while ($fgets(line, file) > 0) begin
        first = 0;
        while (first < line.len() && (line[first] == " " || line[first] == "\t" || line[first] == "\n" || line[first] == "\r"))
          first = first + 1;
        if (first >= line.len())
          continue;
        if (first + 1 < line.len() && line[first] == "/" && line[first + 1] == "/")
          continue;
        digits = 0;
        while (first + digits < line.len() && is_hex(line[first + digits]))
          digits = digits + 1;
        if (digits == 0 || (width > 0 && digits != width / 4))
          fail($sformatf("%s line %0d has %0d hex digits, not %0d", name, count + 1, digits, width / 4));
        if ($sscanf(line.substr(first, first + digits - 1), "%h", value) != 1)
          fail($sformatf("%s line %0d does not read as hex", name, count + 1));
        if (base + count >= limit)
          fail($sformatf("%s holds more beats than the testbench has room for", name));
        case (target)
          0: wf_mem[base + count] = value[255:0];
          1: mdl_mem[base + count] = value;
          2: prv_mem[base + count] = value[127:0];
          3: res_mem[base + count] = value[127:0];
          default: cfg_mem[base + count] = value[31:0];
        endcase
        count = count + 1;
      end
      $fclose(file);
    end
  endtask

  task automatic expect_lines(input string name, input integer count, input integer wanted);
    if (count != wanted)
      fail($sformatf("%s has %0d beats, expected %0d", name, count, wanted));
  endtask

  task automatic load_results(input string name, input integer which, input integer beats);
    integer count;
    begin
      result_base[which] = result_fill;
      load_hex(name, 3, result_fill, 128, CELL_WORDS, count);
      expect_lines(name, count, beats);
      result_fill = result_fill + count;
    end
  endtask

  task automatic load_case(input integer which);
    string  prefix;
    integer count;
    integer planes;
    begin
      prefix = {"tests/cases/top_", case_name(which), "_"};
      load_hex({prefix, "cfg.hex"}, 4, 0, 0, 4, count);
      expect_lines({prefix, "cfg.hex"}, count, which == THR ? 3 : 2);
      planes = cfg_mem[0];
      if (planes < 1 || planes > 4096)
        fail($sformatf("%scfg.hex gives %0d planes", prefix, planes));
      if (which == WORKLOAD && planes < 16)
        fail("the workload needs at least 16 planes");
      case_planes[which] = planes;
      case_threshold[which] = cfg_mem[1] & 32'hFFFF;
      if (which == THR)
        threshold_b = cfg_mem[2] & 32'hFFFF;

      wf_base[which] = wf_fill;
      load_hex({prefix, "wf.hex"}, 0, wf_fill, 256, WF_WORDS, count);
      expect_lines({prefix, "wf.hex"}, count, (planes + 8) * 160);
      wf_fill = wf_fill + count;

      cell_base[which] = cell_fill;
      load_hex({prefix, "mdl.hex"}, 1, cell_fill, 512, CELL_WORDS, count);
      expect_lines({prefix, "mdl.hex"}, count, planes * 128);
      load_hex({prefix, "prv.hex"}, 2, cell_fill, 128, CELL_WORDS, count);
      expect_lines({prefix, "prv.hex"}, count, planes * 128);
      cell_fill = cell_fill + count;

      case (which)
        WORKLOAD: load_results({prefix, "res.hex"}, RESULT_WORKLOAD, planes * 128);
        SMALL:    load_results({prefix, "res.hex"}, RESULT_SMALL, planes * 128);
        TIES:     load_results({prefix, "res.hex"}, RESULT_TIES, planes * 128);
        default: begin
          load_results({prefix, "res.hex"}, RESULT_THR_A, planes * 128);
          load_results({prefix, "res_b.hex"}, RESULT_THR_B, planes * 128);
        end
      endcase
    end
  endtask

  // Lanes of the expected results that sit at the ends of the 16-bit range
  function automatic integer limit_lanes(input integer which, input integer beats);
    integer beat;
    integer lane;
    reg [15:0] value;
    begin
      limit_lanes = 0;
      for (beat = 0; beat < beats; beat = beat + 1)
        for (lane = 0; lane < 8; lane = lane + 1) begin
          value = res_mem[result_base[which] + beat][16 * lane +: 16];
          if (value == 16'h7FFF || value == 16'h8000)
            limit_lanes = limit_lanes + 1;
        end
    end
  endfunction

  // SWEEP BOOKKEEPING
  // A sweep is armed when its inputs are offered, started when its START is
  // answered OKAY, and cancelled by rst_n (every sweep below live_from).
  reg [1:0] sweep_case   [0:SWEEPS-1];
  reg [2:0] sweep_result [0:SWEEPS-1];
  integer   armed        = 0;
  integer   started      = 0;
  integer   live_from    = 0;
  integer   completions  = 0;           // sweeps whose last result was accepted

  function automatic integer wf_beats(input integer sweep);
    wf_beats = (case_planes[sweep_case[sweep]] + 8) * 160;
  endfunction

  function automatic integer cell_beats(input integer sweep);
    cell_beats = case_planes[sweep_case[sweep]] * 128;
  endfunction

  // INPUT STREAMS
  // Each source offers the beats of armed sweeps in order, changes its beat
  // only after a handshake, and drives tdata with junk while tvalid is low.
  integer wf_sweep   = 0;
  integer wf_beat    = 0;
  integer wf_total   = 0;
  reg     wf_taken   = 1'b0;
  integer wf_rate    = 256;             // chance of a beat each cycle, in 256ths
  integer wf_gap     = 0;
  integer mdl_sweep  = 0;
  integer mdl_beat   = 0;
  integer mdl_total  = 0;
  reg     mdl_taken  = 1'b0;
  integer mdl_rate   = 256;
  integer mdl_gap    = 0;
  integer prv_sweep  = 0;
  integer prv_beat   = 0;
  integer prv_total  = 0;
  reg     prv_taken  = 1'b0;
  integer prv_rate   = 256;
  integer prv_gap    = 0;
  reg     bubbles    = 1'b0;            // random rates and gaps on the inputs
  integer slow_sweep = -1;              // model and previous values of this sweep at 1/16 rate

  // handshakes
  always @(posedge clk) begin
    wf_taken <= s_wf_tvalid && s_wf_tready;
    if (s_wf_tvalid && s_wf_tready) begin
      wf_total <= wf_total + 1;
      if (wf_sweep >= live_from) begin
        if (wf_sweep >= started)
          fail($sformatf("s_wf took beat %0d of sweep %0d, whose START was not given", wf_beat, wf_sweep));
        if (wf_beat + 1 == wf_beats(wf_sweep)) begin
          wf_sweep <= wf_sweep + 1;
          wf_beat <= 0;
        end else
          wf_beat <= wf_beat + 1;
      end
    end
    if (wf_sweep < live_from) begin
      wf_sweep <= live_from;
      wf_beat <= 0;
    end
  end

  always @(posedge clk) begin
    mdl_taken <= s_mdl_tvalid && s_mdl_tready;
    if (s_mdl_tvalid && s_mdl_tready) begin
      mdl_total <= mdl_total + 1;
      if (mdl_sweep >= live_from) begin
        if (mdl_sweep >= started)
          fail($sformatf("s_mdl took beat %0d of sweep %0d, whose START was not given", mdl_beat, mdl_sweep));
        if (mdl_beat + 1 == cell_beats(mdl_sweep)) begin
          mdl_sweep <= mdl_sweep + 1;
          mdl_beat <= 0;
        end else
          mdl_beat <= mdl_beat + 1;
      end
    end
    if (mdl_sweep < live_from) begin
      mdl_sweep <= live_from;
      mdl_beat <= 0;
    end
  end

  always @(posedge clk) begin
    prv_taken <= s_prv_tvalid && s_prv_tready;
    if (s_prv_tvalid && s_prv_tready) begin
      prv_total <= prv_total + 1;
      if (prv_sweep >= live_from) begin
        if (prv_sweep >= started)
          fail($sformatf("s_prv took beat %0d of sweep %0d, whose START was not given", prv_beat, prv_sweep));
        if (prv_beat + 1 == cell_beats(prv_sweep)) begin
          prv_sweep <= prv_sweep + 1;
          prv_beat <= 0;
        end else
          prv_beat <= prv_beat + 1;
      end
    end
    if (prv_sweep < live_from) begin
      prv_sweep <= live_from;
      prv_beat <= 0;
    end
  end

  // drive at the falling edge
  function automatic integer bubble_rate(input integer stream);
    case (random_below(stream, 5))
      0: bubble_rate = 32;
      1: bubble_rate = 96;
      2: bubble_rate = 160;
      3: bubble_rate = 224;
      default: bubble_rate = 256;
    endcase
  endfunction

  always @(negedge clk) begin
    if (bubbles && cycle % 128 == 0)
      wf_rate <= bubble_rate(RNG_WF);
    if (wf_gap > 0)
      wf_gap <= wf_gap - 1;
    else if (bubbles && random_below(RNG_WF, 700) == 0)
      wf_gap <= 20 + random_below(RNG_WF, 280);
    if (!s_wf_tvalid || wf_taken) begin
      if (wf_sweep >= live_from && wf_sweep < armed && wf_gap == 0 && random_below(RNG_WF, 256) < wf_rate) begin
        s_wf_tvalid <= 1'b1;
        s_wf_tdata <= wf_mem[wf_base[sweep_case[wf_sweep]] + wf_beat];
        s_wf_tlast <= wf_beat % 160 == 159;
      end else begin
        s_wf_tvalid <= 1'b0;
        s_wf_tdata <= junk(0);
        s_wf_tlast <= random_word(RNG_JUNK) & 1;
      end
    end
    if (wf_sweep < live_from)
      s_wf_tvalid <= 1'b0;
  end

  always @(negedge clk) begin
    if (bubbles && cycle % 128 == 0)
      mdl_rate <= bubble_rate(RNG_MDL);
    if (mdl_gap > 0)
      mdl_gap <= mdl_gap - 1;
    else if (bubbles && random_below(RNG_MDL, 700) == 0)
      mdl_gap <= 20 + random_below(RNG_MDL, 280);
    if (!s_mdl_tvalid || mdl_taken) begin
      if (mdl_sweep >= live_from && mdl_sweep < armed && mdl_gap == 0
          && random_below(RNG_MDL, 256) < (mdl_sweep == slow_sweep ? 16 : mdl_rate)) begin
        s_mdl_tvalid <= 1'b1;
        s_mdl_tdata <= mdl_mem[cell_base[sweep_case[mdl_sweep]] + mdl_beat];
        s_mdl_tlast <= mdl_beat % 128 == 127;
      end else begin
        s_mdl_tvalid <= 1'b0;
        s_mdl_tdata <= junk(0);
        s_mdl_tlast <= random_word(RNG_JUNK) & 1;
      end
    end
    if (mdl_sweep < live_from)
      s_mdl_tvalid <= 1'b0;
  end

  always @(negedge clk) begin
    if (bubbles && cycle % 128 == 0)
      prv_rate <= bubble_rate(RNG_PRV);
    if (prv_gap > 0)
      prv_gap <= prv_gap - 1;
    else if (bubbles && random_below(RNG_PRV, 700) == 0)
      prv_gap <= 20 + random_below(RNG_PRV, 280);
    if (!s_prv_tvalid || prv_taken) begin
      if (prv_sweep >= live_from && prv_sweep < armed && prv_gap == 0
          && random_below(RNG_PRV, 256) < (prv_sweep == slow_sweep ? 16 : prv_rate)) begin
        s_prv_tvalid <= 1'b1;
        s_prv_tdata <= prv_mem[cell_base[sweep_case[prv_sweep]] + prv_beat];
        s_prv_tlast <= prv_beat % 128 == 127;
      end else begin
        s_prv_tvalid <= 1'b0;
        s_prv_tdata <= junk(0);
        s_prv_tlast <= random_word(RNG_JUNK) & 1;
      end
    end
    if (prv_sweep < live_from)
      s_prv_tvalid <= 1'b0;
  end

  // RESULT SINK
  integer     res_sweep        = 0;
  integer     res_beat         = 0;
  integer     res_total        = 0;
  integer     plane_end        = 0;
  integer     plane_worst      = 0;     // largest plane interval of the current sweep
  integer     sweep_worst      [0:SWEEPS-1];
  integer     sweep_end_cycle  [0:SWEEPS-1];
  integer     rst_low_edges    = 0;
  integer     rst_high_edges   = 0;
  reg         held             = 1'b0;  // m_res beat offered and not taken
  reg [127:0] held_data        = 128'd0;
  reg         held_last        = 1'b0;
  reg [127:0] expected;
  integer     lane;
  integer     bad_lane;
  integer     stall_serial     = 0;     // stall requests from the sink to the driver
  integer     stall_length     = 0;
  integer     stall;
  integer     long_stalls      = 0;

  integer plan = 0;                     // 1 back-pressure, 2 handover, 3 skid buffer

  function automatic integer stall_plan(input integer plane, input integer beat);
    integer phase;
    begin
      stall_plan = 0;
      if (plan == 1) begin
        if (long_stalls < 4 && random_below(RNG_RES, 400) == 0)
          stall_plan = 300 + random_below(RNG_RES, 400);
      end else if (plan == 2) begin
        // Short stalls step through the second half of each plane and the
        // first beats of the next, where the reads cross the buffer
        // handover, and every fourth plane stops for 150 cycles near its end.
        phase = (plane * 5) % 24;
        if (beat >= 64 + phase && (beat - 64 - phase) % 8 == 0)
          stall_plan = 1 + (beat + plane) % 12;
        if (beat < 8 && beat == plane % 8)
          stall_plan = 6;
        if (plane % 4 == 3 && beat == 80 + 12 * (plane / 4) % 48)
          stall_plan = 150;
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;

    // rst_n window
    if (!rst_n) begin
      rst_low_edges = rst_low_edges + 1;
      rst_high_edges = 0;
    end else begin
      rst_low_edges = 0;
      rst_high_edges = rst_high_edges + 1;
    end
    if ((!rst_n && rst_low_edges > RESET_GRACE) || (rst_n && rst_high_edges <= 2)) begin
      if (s_wf_tready || s_mdl_tready || s_prv_tready || m_res_tvalid)
        fail($sformatf("during rst_n: s_wf_tready %b s_mdl_tready %b s_prv_tready %b m_res_tvalid %b",
                       s_wf_tready, s_mdl_tready, s_prv_tready, m_res_tvalid));
      held = 1'b0;
    end
    if (!rst_n && rst_low_edges == RESET_GRACE + 1 && res_sweep < live_from) begin
      res_sweep = live_from;
      res_beat = 0;
    end

    // a beat once offered stays until it is taken
    if (held && rst_n && rst_low_edges == 0 && rst_high_edges > 2) begin
      if (!m_res_tvalid || m_res_tdata !== held_data || m_res_tlast !== held_last)
        fail($sformatf("m_res changed before it was taken: tvalid %b, tdata %h (was %h), tlast %b",
                       m_res_tvalid, m_res_tdata, held_data, m_res_tlast));
    end
    held = m_res_tvalid && !m_res_tready;
    held_data = m_res_tdata;
    held_last = m_res_tlast;

    // Beats taken while rst_n is low belong to cancelled sweeps, and at
    // power-up the outputs are unknown until the reset has reached them.
    if (m_res_tvalid && m_res_tready && rst_n) begin
      res_total = res_total + 1;
      if (res_sweep >= started || res_sweep >= armed)
        fail($sformatf("m_res gave a beat (%h) with no sweep outstanding", m_res_tdata));
      expected = res_mem[result_base[sweep_result[res_sweep]] + res_beat];
      if (m_res_tdata !== expected) begin
        for (lane = 7; lane >= 0; lane = lane - 1)
          if (m_res_tdata[16 * lane +: 16] !== expected[16 * lane +: 16])
            bad_lane = lane;
        fail($sformatf("result beat %0d of plane %0d in sweep %0d (%s): lane %0d is %h, expected %h; beat %h, expected %h",
                       res_beat % 128, res_beat / 128, res_sweep, result_name(sweep_result[res_sweep]), bad_lane,
                       m_res_tdata[16 * bad_lane +: 16], expected[16 * bad_lane +: 16], m_res_tdata, expected));
      end
      if (m_res_tlast !== (res_beat % 128 == 127))
        fail($sformatf("m_res_tlast is %b on beat %0d of plane %0d in sweep %0d", m_res_tlast, res_beat % 128,
                       res_beat / 128, res_sweep));

      // plane intervals
      if (res_beat % 128 == 127) begin
        if (res_beat == 127)
          plane_worst = 0;
        else if (cycle - plane_end > plane_worst)
          plane_worst = cycle - plane_end;
        plane_end = cycle;
      end

      stall = stall_plan(res_beat / 128, res_beat % 128);
      if (stall > 0) begin
        stall_length <= stall;
        stall_serial <= stall_serial + 1;
        if (stall >= 300)
          long_stalls = long_stalls + 1;
      end

      if (res_beat + 1 == cell_beats(res_sweep)) begin
        sweep_worst[res_sweep] = plane_worst;
        sweep_end_cycle[res_sweep] = cycle;
        res_sweep = res_sweep + 1;
        res_beat = 0;
        completions = completions + 1;
      end else
        res_beat = res_beat + 1;
    end
  end

  // SKID BUFFER CASE
  // Every stall length from 1 to 12 cycles starts at each of the 160 cycle
  // phases of a plane, and ten shapes of pulses start at five phases. Phase
  // 40r + q is beat 32r + q on offer for q below 32, else idle cycle q - 31
  // after block row r.
  //
  // Every stall starts from a steady stream. An idle cycle on m_res shows
  // the output register and the skid buffer empty, and with no beat refused
  // since then every advance decision from that cycle on is a go. From the
  // fifth cycle after it, the four pushes of the stop round trip are all in
  // flight. A gap phase needs the last beat of its block row to have come
  // steady.
  localparam SKID_PHASES  = 160;
  localparam SKID_LENGTHS = 12;
  localparam SKID_SETTLE  = 4;
  localparam SKID_SHAPES  = 10;
  localparam SKID_PLACES  = 5;
  localparam SKID_AHEAD   = 4;

  integer skid_count  [0:SKID_PHASES-1]; // stalls begun at each phase
  integer skid_played [0:SKID_PLACES-1]; // shapes begun at each place
  integer skid_stalls     = 0;
  integer skid_patterns   = 0;
  integer skid_ends       = 0;          // first and last beats of sweeps held
  integer skid_first      = -1;         // last sweep whose first beat was held
  integer skid_last       = -1;
  integer skid_left       = 0;
  integer skid_shape      = -1;
  integer skid_step       = 0;
  integer skid_since      = 1000;       // cycles after the first idle cycle since a refused beat
  reg     skid_beat_steady = 1'b0;      // the last beat on offer came steady
  integer skid_idle_run   = 0;          // cycles with m_res_tvalid low
  reg     skid_low        = 1'b0;

  function automatic integer skid_phase(input integer dummy);
    integer beat;
    begin
      skid_phase = -1;
      if (m_res_tvalid) begin
        beat = res_beat % 128;
        skid_phase = (beat / 32) * 40 + beat % 32;
      end else if (res_beat > 0 && res_beat % 32 == 0 && skid_idle_run <= 8) begin
        beat = (res_beat - 1) % 128;
        skid_phase = (beat / 32) * 40 + 31 + skid_idle_run;
      end
    end
  endfunction

  function automatic integer skid_place(input integer index);
    case (index)
      0: skid_place = 0;                // first beat of a plane
      1: skid_place = 20;
      2: skid_place = 71;               // last beat of a block row
      3: skid_place = 76;
      default: skid_place = 151;        // last beat of a plane
    endcase
  endfunction

  function automatic integer shape_steps(input integer shape);
    case (shape)
      0, 1:    shape_steps = 44;
      2:       shape_steps = 52;
      3:       shape_steps = 88;
      4:       shape_steps = 94;
      5:       shape_steps = 80;
      6, 7:    shape_steps = 60;
      8:       shape_steps = 90;
      default: shape_steps = 200;
    endcase
  endfunction

  // Shapes 0 to 4 hold m_res_tready low for 20 or 40 cycles and then give
  // single-cycle pulses 2 to 9 cycles apart. Shape 8 gives lows of 1 to 12
  // cycles, each followed by one high cycle.
  function automatic bit shape_low(input integer shape, input integer step);
    integer length;
    integer left;
    begin
      case (shape)
        0: shape_low = step < 20 || (step - 20) % 2 != 0;
        1: shape_low = step < 20 || (step - 20) % 3 != 0;
        2: shape_low = step < 20 || (step - 20) % 4 != 0;
        3: shape_low = step < 40 || (step - 40) % 6 != 0;
        4: shape_low = step < 40 || (step - 40) % 9 != 0;
        5: shape_low = step % 2 == 0;
        6: shape_low = step % 3 == 0;
        7: shape_low = step % 3 != 2;
        8: begin
          left = step;
          length = 1;
          while (left > length) begin
            left = left - length - 1;
            length = length + 1;
          end
          shape_low = left < length;
        end
        default: shape_low = random_below(RNG_RES, 2) == 0;
      endcase
    end
  endfunction

  // stalls and shapes not yet begun
  function automatic integer skid_missing(input integer dummy);
    integer phase;
    begin
      skid_missing = SKID_SHAPES * SKID_PLACES - skid_patterns;
      for (phase = 0; phase < SKID_PHASES; phase = phase + 1)
        skid_missing = skid_missing + SKID_LENGTHS - skid_count[phase];
    end
  endfunction

  // A phase gives way to one that has had fewer stalls and comes within the
  // next few cycles, so that no phase is left to the last sweeps.
  function automatic bit skid_defer(input integer phase);
    integer ahead;
    begin
      skid_defer = 1'b0;
      for (ahead = 1; ahead <= SKID_AHEAD; ahead = ahead + 1)
        if (skid_count[(phase + ahead) % SKID_PHASES] < skid_count[phase])
          skid_defer = 1'b1;
    end
  endfunction

  // Decide m_res_tready for this cycle from what the sink sees at the falling edge
  task automatic skid_schedule(output bit low);
    integer phase;
    integer place;
    bit     last_beat;
    begin
      skid_idle_run = m_res_tvalid ? 0 : skid_idle_run + 1;
      last_beat = m_res_tvalid && res_sweep < armed && res_beat + 1 == cell_beats(res_sweep);
      if (m_res_tvalid)
        skid_beat_steady = skid_since >= SKID_SETTLE;
      if (skid_left == 0 && skid_shape < 0) begin
        phase = skid_phase(0);

        // The first and last beats of a sweep are held from the cycle they are
        // first offered, for 1 to 12 cycles by the sweep's number.
        if (m_res_tvalid && res_beat == 0 && res_sweep < armed && res_sweep > skid_first) begin
          skid_first = res_sweep;
          skid_left = 1 + res_sweep % SKID_LENGTHS;
          skid_ends = skid_ends + 1;
        end else if (last_beat && res_sweep > skid_last) begin
          skid_last = res_sweep;
          skid_left = SKID_LENGTHS - res_sweep % SKID_LENGTHS;
          skid_ends = skid_ends + 1;
        end else if (phase >= 0 && res_sweep < armed && skid_beat_steady) begin
          // pulse shapes keep clear of the end of the sweep
          for (place = 0; place < SKID_PLACES; place = place + 1)
            if (phase == skid_place(place) && skid_played[place] < SKID_SHAPES && skid_shape < 0
                && res_beat + 160 < cell_beats(res_sweep)) begin
              skid_shape = skid_played[place];
              skid_step = 0;
              skid_played[place] = skid_played[place] + 1;
              skid_patterns = skid_patterns + 1;
            end
          if (skid_shape < 0 && skid_count[phase] < SKID_LENGTHS && res_beat + 16 < cell_beats(res_sweep)
              && !skid_defer(phase)) begin
            skid_left = 1 + (5 * skid_count[phase] + phase) % SKID_LENGTHS;
            skid_count[phase] = skid_count[phase] + 1;
            skid_stalls = skid_stalls + 1;
          end
        end
      end

      low = 1'b0;
      if (skid_left > 0) begin
        low = 1'b1;
        skid_left = skid_left - 1;
      end else if (skid_shape >= 0) begin
        low = shape_low(skid_shape, skid_step);
        skid_step = skid_step + 1;
        if (skid_step == shape_steps(skid_shape))
          skid_shape = -1;
      end
      if (m_res_tvalid && low)
        skid_since = -1;
      else if (skid_since >= 0 || !m_res_tvalid)
        skid_since = skid_since + 1;
    end
  endtask

  // m_res_tready at the falling edge
  integer res_drop_rate   = 0;          // single-cycle drops, in 256ths
  integer res_block_until = 0;          // bench-ordered back-pressure
  integer stall_seen      = 0;
  integer stall_left      = 0;

  always @(negedge clk) begin
    if (stall_serial != stall_seen) begin
      stall_seen = stall_serial;
      stall_left = stall_length;
    end
    skid_low = 1'b0;
    if (plan == 3)
      skid_schedule(skid_low);
    if (stall_left > 0) begin
      m_res_tready <= 1'b0;
      stall_left = stall_left - 1;
    end else if (skid_low)
      m_res_tready <= 1'b0;
    else if (cycle < res_block_until)
      m_res_tready <= 1'b0;
    else if (res_drop_rate > 0 && random_below(RNG_RES, 256) < res_drop_rate)
      m_res_tready <= 1'b0;
    else
      m_res_tready <= 1'b1;
  end

  // AHB-LITE MONITOR
  reg        seen_hreadyout = 1'b1;     // outputs as sampled at the rising edge
  reg        seen_hresp     = 1'b0;
  reg [31:0] seen_hrdata    = 32'd0;
  reg        seen_irq       = 1'b0;
  integer    hreset_low_edges  = 0;
  integer    hreset_high_edges = 0;

  always @(posedge hclk) begin
    seen_hreadyout <= ahb_hreadyout;
    seen_hresp <= ahb_hresp;
    seen_hrdata <= ahb_hrdata;
    seen_irq <= ahb_irq;
    if (!ahb_hresetn) begin
      hreset_low_edges = hreset_low_edges + 1;
      hreset_high_edges = 0;
      if (hreset_low_edges > 1 && ahb_irq)
        fail("ahb_irq is high during ahb_hresetn");
    end else begin
      hreset_low_edges = 0;
      hreset_high_edges = hreset_high_edges + 1;
      // HREADY is copied from HREADYOUT at the falling edge
      if (hreset_high_edges > 2 && ahb_hready !== ahb_hreadyout)
        fail("ahb_hreadyout changed between the falling and the rising edge of hclk");
    end
  end

  always @(negedge hclk)
    ahb_hready <= ahb_hreadyout;

  // AHB-LITE MANAGER
  // Requests are queued with ahb_push and run back to back by ahb_go, the
  // address phase of one in the data phase of the one before.
  integer    req_count = 0;
  integer    req_kind  [0:REQUESTS-1];
  reg        req_write [0:REQUESTS-1];
  reg [7:0]  req_addr  [0:REQUESTS-1];
  reg [2:0]  req_size  [0:REQUESTS-1];
  reg [31:0] req_wdata [0:REQUESTS-1];
  reg [31:0] rsp_rdata [0:REQUESTS-1];
  reg        rsp_error [0:REQUESTS-1];

  task automatic ahb_push(input integer kind, input bit write, input [7:0] address, input [2:0] size, input [31:0] value);
    begin
      if (req_count >= REQUESTS)
        fail("too many AHB-Lite requests queued");
      req_kind[req_count] = kind;
      req_write[req_count] = write;
      req_addr[req_count] = address;
      req_size[req_count] = size;
      req_wdata[req_count] = value;
      req_count = req_count + 1;
    end
  endtask

  task automatic ahb_address(input integer index);
    if (index < req_count) begin
      ahb_hsel <= req_kind[index] != NOT_SEL;
      ahb_htrans <= req_kind[index] == IDLE_SEL ? IDLE : NONSEQ;
      ahb_haddr <= req_addr[index];
      ahb_hwrite <= req_write[index];
      ahb_hsize <= req_size[index];
    end else begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= IDLE;
      ahb_haddr <= random_word(RNG_AHB);
      ahb_hwrite <= random_word(RNG_AHB) & 1;
      ahb_hsize <= random_word(RNG_AHB);
    end
  endtask

  task automatic ahb_go;
    integer issue;
    integer data;
    integer waits;
    reg     busy;
    begin
      issue = 0;
      data = 0;
      waits = 0;
      busy = 1'b0;
      @(negedge hclk);
      ahb_address(issue);
      forever begin
        @(negedge hclk);
        if (!ahb_hresetn)
          fail("ahb_hresetn fell during a transfer");
        if (seen_hreadyout) begin
          if (busy) begin
            rsp_rdata[data] = seen_hrdata;
            rsp_error[data] = seen_hresp;

            // START_PENDING implies CFG_PENDING
            if (req_kind[data] == SELECTED && !req_write[data] && req_addr[data] == REG_STATUS && !seen_hresp
                && seen_hrdata[START_PENDING] && !seen_hrdata[CFG_PENDING])
              fail($sformatf("STATUS reads %h, START_PENDING without CFG_PENDING", seen_hrdata));

            if (req_kind[data] == SELECTED && seen_hresp && waits != 1)
              fail($sformatf("ERROR at 0x%02h took %0d cycles, not two", req_addr[data], waits + 1));
            if (req_kind[data] == SELECTED && !seen_hresp && waits != 0)
              fail($sformatf("OKAY at 0x%02h after %0d wait states", req_addr[data], waits));
            if (req_kind[data] == IDLE_SEL && seen_hresp)
              fail("an IDLE transfer was answered with ERROR");
          end
          busy = issue < req_count;
          if (busy) begin
            data = issue;
            issue = issue + 1;
            waits = 0;
          end
        end else begin
          if (!busy)
            fail("ahb_hreadyout is low outside a data phase");
          if (req_kind[data] != SELECTED)
            fail("wait state on an IDLE or unselected transfer");
          if (!seen_hresp)
            fail($sformatf("wait state with OKAY at 0x%02h", req_addr[data]));
          if (waits > 0)
            fail($sformatf("ERROR at 0x%02h lasts over two cycles", req_addr[data]));
          waits = waits + 1;
        end
        ahb_address(issue);
        if (busy && req_write[data] && req_kind[data] == SELECTED)
          ahb_hwdata <= req_wdata[data];
        else
          ahb_hwdata <= random_word(RNG_AHB);
        if (!busy && issue >= req_count)
          break;
      end
      req_count = 0;
    end
  endtask

  task automatic ahb_write(input [7:0] address, input [31:0] value);
    begin
      ahb_push(SELECTED, 1'b1, address, WORD, value);
      ahb_go;
      if (rsp_error[0])
        fail($sformatf("write of %h to 0x%02h answered ERROR", value, address));
    end
  endtask

  task automatic ahb_read(input [7:0] address, output [31:0] value);
    begin
      ahb_push(SELECTED, 1'b0, address, WORD, 0);
      ahb_go;
      if (rsp_error[0])
        fail($sformatf("read of 0x%02h answered ERROR", address));
      value = rsp_rdata[0];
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

  task automatic expect_response(input bit write, input [7:0] address, input [2:0] size, input [31:0] value,
                                 input bit error);
    begin
      ahb_push(SELECTED, write, address, size, value);
      ahb_go;
      if (rsp_error[0] !== error)
        fail($sformatf("%s of 0x%02h (size %0d) answered %s", write ? "write" : "read", address, size,
                       rsp_error[0] ? "ERROR" : "OKAY"));
    end
  endtask

  // STATUS AND SWEEPS_DONE
  // SWEEPS_DONE is compared with completions from a baseline taken after
  // each reset, once CFG_PENDING is 0.
  reg     done_known       = 1'b0;
  integer done_base        = 0;
  integer completions_base = 0;
  reg     irq_enabled      = 1'b0;

  function automatic integer done_reported(input [31:0] status);
    done_reported = (status[15:8] - done_base) & 255;
  endfunction

  task automatic check_status(input [31:0] status);
    begin
      if (status & ~STATUS_FIELDS)
        fail($sformatf("STATUS reads %h, with bits set outside its fields", status));
      if (done_known && !status[CFG_PENDING] && done_reported(status) > ((completions - completions_base) & 255))
        fail($sformatf("SWEEPS_DONE is %0d, ahead of the %0d sweeps whose last result has left",
                       done_reported(status), completions - completions_base));
    end
  endtask

  task automatic read_status(output [31:0] status, output bit error);
    begin
      ahb_push(SELECTED, 1'b0, REG_STATUS, WORD, 0);
      ahb_go;
      status = rsp_rdata[0];
      error = rsp_error[0];
      if (!error)
        check_status(status);
    end
  endtask

  // Poll until STATUS answers OKAY with CFG_PENDING 0
  task automatic wait_config_sent(output [31:0] status);
    integer polls;
    bit     error;
    begin
      polls = 0;
      forever begin
        read_status(status, error);
        if (!error && !status[CFG_PENDING])
          break;
        polls = polls + 1;
        if (polls > 200)
          fail($sformatf("STATUS still reads %s after 200 polls", error ? "ERROR" : $sformatf("%h", status)));
      end
    end
  endtask

  task automatic rebaseline(input [31:0] status);
    begin
      done_base = status[15:8];
      completions_base = completions;
      done_known = 1'b1;
    end
  endtask

  task automatic wait_start_taken;
    reg [31:0] status;
    bit        error;
    integer    polls;
    begin
      polls = 0;
      forever begin
        read_status(status, error);
        if (error)
          fail("STATUS answered ERROR while waiting for a START to be taken");
        if (!status[START_PENDING] && !status[CFG_PENDING])
          break;
        polls = polls + 1;
        if (polls > 200)
          fail($sformatf("START not taken after 200 polls, STATUS %h", status));
      end
    end
  endtask

  // PROGRAMMING
  task automatic program_sweep(input integer planes, input integer threshold);
    begin
      ahb_push(SELECTED, 1'b1, REG_NPLANES, WORD, planes - 1);
      ahb_push(SELECTED, 1'b1, REG_GRAD_THR, WORD, threshold);
      ahb_push(SELECTED, 1'b0, REG_NPLANES, WORD, 0);
      ahb_push(SELECTED, 1'b0, REG_GRAD_THR, WORD, 0);
      ahb_go;
      if (rsp_error[0] || rsp_error[1] || rsp_error[2] || rsp_error[3])
        fail("programming NPLANES and GRAD_THR answered ERROR");
      if (rsp_rdata[2] !== planes - 1 || rsp_rdata[3] !== threshold)
        fail($sformatf("NPLANES and GRAD_THR read %h and %h, written %h and %h", rsp_rdata[2], rsp_rdata[3],
                       planes - 1, threshold));
    end
  endtask

  task automatic arm_sweep(input integer which, input integer result);
    begin
      if (armed >= SWEEPS)
        fail("too many sweeps for the testbench");
      sweep_case[armed] = which;
      sweep_result[armed] = result;
      sweep_worst[armed] = 0;
      armed = armed + 1;
    end
  endtask

  task automatic try_start(output bit error);
    begin
      ahb_push(SELECTED, 1'b1, REG_CTRL, WORD, 1);
      ahb_go;
      error = rsp_error[0];
      if (!error) begin
        if (started >= armed)
          fail("START with no armed sweep");
        started = started + 1;
      end
    end
  endtask

  task automatic start_sweep;
    bit error;
    begin
      try_start(error);
      if (error)
        fail("CTRL.START answered ERROR");
    end
  endtask

  // A START, behind a write of GRAD_THR when with_threshold is set, and
  // STATUS read in every cycle after it. Bits 2:0 must read 6 until clk
  // has taken the START and 1 from then on, because the sweep runs for far
  // longer than the reads.
  task automatic start_and_poll(input bit with_threshold, input [31:0] threshold);
    integer index;
    integer first;
    bit     taken;
    begin
      if (with_threshold)
        ahb_push(SELECTED, 1'b1, REG_GRAD_THR, WORD, threshold);
      ahb_push(SELECTED, 1'b1, REG_CTRL, WORD, 1);
      first = req_count;
      while (req_count < REQUESTS)
        ahb_push(SELECTED, 1'b0, REG_STATUS, WORD, 0);

      // The START is booked before it is made, since its sweep starts while
      // the reads go on.
      if (started >= armed)
        fail("START with no armed sweep");
      started = started + 1;
      ahb_go;
      for (index = 0; index < first; index = index + 1)
        if (rsp_error[index])
          fail($sformatf("write to 0x%02h ahead of the STATUS reads answered ERROR", req_addr[index]));

      taken = 1'b0;
      for (index = first; index < REQUESTS; index = index + 1) begin
        if (rsp_error[index])
          fail($sformatf("STATUS read %0d after the START answered ERROR", index - first + 1));
        check_status(rsp_rdata[index]);
        if (rsp_rdata[index][2:0] == 3'b001)
          taken = 1'b1;
        else if (taken || rsp_rdata[index][2:0] != 3'b110)
          fail($sformatf("STATUS read %0d after the START reads %h, expected bits 2:0 %s", index - first + 1,
                         rsp_rdata[index], taken ? "1" : "6 or 1"));
      end
      if (!taken)
        fail($sformatf("START not taken within %0d STATUS reads", REQUESTS - first));
    end
  endtask

  task automatic queue_sweep(input integer which, input integer result, input integer threshold);
    begin
      program_sweep(case_planes[which], threshold);
      arm_sweep(which, result);
      start_sweep;
    end
  endtask

  // WAITING
  function automatic string positions(input integer dummy);
    positions = $sformatf("s_wf at sweep %0d beat %0d, s_mdl at %0d/%0d, s_prv at %0d/%0d, m_res at %0d/%0d, %0d started",
                          wf_sweep, wf_beat, mdl_sweep, mdl_beat, prv_sweep, prv_beat, res_sweep, res_beat, started);
  endfunction

  task automatic wait_clk(input integer count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_results(input integer sweep, input integer beat);
    while (res_sweep < sweep || (res_sweep == sweep && res_beat < beat))
      @(negedge clk);
  endtask

  // PROGRESS
  // With a sweep outstanding some stream must move within STALL_LIMIT
  // cycles, unless the testbench itself holds m_res_tready low.
  integer moved_last  = 0;
  integer moved_cycle = 0;

  always @(negedge clk) begin
    if (wf_total + mdl_total + prv_total + res_total != moved_last || res_sweep >= started || !rst_n
        || cycle < res_block_until || stall_left > 0) begin
      moved_last = wf_total + mdl_total + prv_total + res_total;
      moved_cycle = cycle;
    end else if (cycle - moved_cycle > STALL_LIMIT)
      fail({"no stream moved for 4000 cycles with a sweep outstanding: ", positions(0)});
  end

  // Check SWEEPS_DONE and the interrupt once sweep has returned
  task automatic finish_sweep(input integer sweep);
    reg [31:0] status;
    reg [31:0] value;
    integer    polls;
    integer    target;
    bit        error;
    begin
      wait_results(sweep + 1, 0);
      target = (completions - completions_base) & 255;
      polls = 0;
      forever begin
        read_status(status, error);
        if (!error && !status[CFG_PENDING] && done_known && done_reported(status) >= target)
          break;
        polls = polls + 1;
        if (polls > 100)
          fail($sformatf("SWEEPS_DONE did not reach %0d (STATUS %h)", target, status));
      end
      if (irq_enabled) begin
        expect_register(REG_IRQ_STATUS, 1);
        @(negedge hclk);
        if (!seen_irq)
          fail("IRQ_STATUS.SWEEP_DONE and IRQ_ENABLE are set, but ahb_irq is low");
        ahb_write(REG_IRQ_STATUS, 1);
        if (completions == completions_base + target) begin
          ahb_read(REG_IRQ_STATUS, value);
          @(negedge hclk);
          if (completions == completions_base + target && (value !== 0 || seen_irq))
            fail($sformatf("IRQ_STATUS reads %h and ahb_irq is %b after the write of 1", value, seen_irq));
        end
      end
    end
  endtask

  // BUSY falls once every started sweep has returned
  task automatic expect_idle;
    reg [31:0] status;
    bit        error;
    integer    polls;
    begin
      polls = 0;
      forever begin
        read_status(status, error);
        if (!error && !status[CFG_PENDING] && !status[BUSY] && !status[START_PENDING])
          break;
        polls = polls + 1;
        if (polls > 20)
          fail($sformatf("STATUS reads %s with every sweep returned", error ? "ERROR" : $sformatf("%h", status)));
      end
    end
  endtask

  // No beat may move once every started sweep has returned
  task automatic expect_quiet(input integer count);
    integer moved;
    begin
      if (res_sweep != started || res_beat != 0)
        fail({"testbench: quiet period with a sweep outstanding: ", positions(0)});
      moved = wf_total + mdl_total + prv_total + res_total;
      wait_clk(count);
      if (wf_total + mdl_total + prv_total + res_total != moved)
        fail({"a beat moved with no sweep outstanding: ", positions(0)});
    end
  endtask

  // RESETS
  task automatic cancel_sweeps;
    begin
      live_from = armed;
      if (started < live_from)
        started = live_from;
      done_known = 1'b0;
    end
  endtask

  task automatic pulse_rst_n(input integer length);
    begin
      @(negedge clk);
      rst_n <= 1'b0;
      cancel_sweeps;
      wait_clk(length);
      rst_n <= 1'b1;
    end
  endtask

  task automatic pulse_hresetn(input integer length);
    begin
      @(negedge hclk);
      ahb_hresetn <= 1'b0;
      done_known = 1'b0;
      irq_enabled = 1'b0;
      repeat (length) @(negedge hclk);
      ahb_hresetn <= 1'b1;
    end
  endtask

  task automatic enable_irq;
    begin
      ahb_write(REG_IRQ_ENABLE, 1);
      irq_enabled = 1'b1;
    end
  endtask

  task automatic power_up;
    reg [31:0] status;
    begin
      fork
        begin
          wait_clk(RST_CYCLES + 8);
          rst_n <= 1'b1;
        end
        begin
          repeat (HRESET_CYCLES + 4) @(negedge hclk);
          ahb_hresetn <= 1'b1;
        end
      join
      expect_register(REG_ID, ID_VALUE);
      wait_config_sent(status);
      if (status[BUSY] || status[START_PENDING])
        fail($sformatf("STATUS reads %h after power-up", status));
      rebaseline(status);
      enable_irq;
    end
  endtask

  // End of a test: every stream stopped where the started sweeps end
  task automatic finish_test;
    begin
      expect_quiet(300);
      if (res_sweep != started || res_beat != 0 || wf_sweep != started || wf_beat != 0
          || mdl_sweep != started || mdl_beat != 0 || prv_sweep != started || prv_beat != 0)
        fail({"streams did not end with the started sweeps: ", positions(0)});
      $display("%s: %0d result beats checked in %0d sweeps, %0d clk cycles", test, res_total, completions, cycle);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // TESTS
  task automatic test_workload;
    integer first;
    begin
      load_case(WORKLOAD);
      power_up;
      program_sweep(case_planes[WORKLOAD], case_threshold[WORKLOAD]);
      arm_sweep(WORKLOAD, RESULT_WORKLOAD);
      first = cycle;
      $display("FIGURE workload_start_ns %0.1f", $realtime);
      start_sweep;
      wait_results(0, (case_planes[WORKLOAD] / 2) * 128);
      expect_busy;
      finish_sweep(0);
      $display("FIGURE workload_end_ns %0.1f", $realtime);
      $display("FIGURE plane_cycles %0d", sweep_worst[0]);
      $display("workload: %0d planes in %0d cycles from START, %0d results at the limits of the range",
               case_planes[WORKLOAD], sweep_end_cycle[0] - first, limit_lanes(RESULT_WORKLOAD, case_planes[WORKLOAD] * 128));
      if (sweep_worst[0] > PLANE_BUDGET)
        fail($sformatf("planes %0d cycles apart, over %0d", sweep_worst[0], PLANE_BUDGET));
      expect_idle;
      finish_test;
    end
  endtask

  task automatic expect_busy;
    reg [31:0] status;
    bit        error;
    begin
      read_status(status, error);
      if (error || !status[BUSY])
        fail($sformatf("STATUS reads %s in the middle of a sweep", error ? "ERROR" : $sformatf("%h", status)));
    end
  endtask

  task automatic test_backpressure;
    begin
      load_case(WORKLOAD);
      power_up;
      res_drop_rate = 32;
      queue_sweep(WORKLOAD, RESULT_WORKLOAD, case_threshold[WORKLOAD]);
      finish_sweep(0);
      if (long_stalls == 0)
        fail("no long back-pressure period was drawn");
      expect_idle;
      finish_test;
    end
  endtask

  task automatic test_handover;
    begin
      load_case(WORKLOAD);
      power_up;
      queue_sweep(WORKLOAD, RESULT_WORKLOAD, case_threshold[WORKLOAD]);
      finish_sweep(0);
      expect_idle;
      finish_test;
    end
  endtask

  task automatic test_drain;
    begin
      load_case(SMALL);
      load_case(THR);
      power_up;

      // inputs stop with the sweep's last beat
      queue_sweep(SMALL, RESULT_SMALL, case_threshold[SMALL]);
      finish_sweep(0);
      expect_idle;
      expect_quiet(1000);

      // the same with the last results held back after the inputs end
      queue_sweep(THR, RESULT_THR_A, case_threshold[THR]);
      wait_results(1, 100);
      if (wf_sweep != 2)
        fail({"wavefield of sweep 1 not all taken by its result beat 100: ", positions(0)});
      res_block_until = cycle + 400;
      finish_sweep(1);
      expect_idle;
      $display("small: %0d results at the limits of the range", limit_lanes(RESULT_SMALL, case_planes[SMALL] * 128));
      finish_test;
    end
  endtask

  task automatic test_bubbles;
    begin
      load_case(WORKLOAD);
      power_up;
      bubbles = 1'b1;
      wf_gap = random_below(RNG_TEST, 600);
      mdl_gap = random_below(RNG_TEST, 600);
      prv_gap = random_below(RNG_TEST, 600);
      queue_sweep(WORKLOAD, RESULT_WORKLOAD, case_threshold[WORKLOAD]);
      finish_sweep(0);
      expect_idle;
      bubbles = 1'b0;
      finish_test;
    end
  endtask

  // Reads in the first hclk cycle after ahb_hresetn: reset values, and
  // CFG_PENDING 1 while the registers travel to clk again.
  task automatic check_after_hresetn(input bit clk_in_reset);
    begin
      ahb_push(SELECTED, 1'b0, REG_STATUS, WORD, 0);
      ahb_push(SELECTED, 1'b0, REG_NPLANES, WORD, 0);
      ahb_push(SELECTED, 1'b0, REG_GRAD_THR, WORD, 0);
      ahb_push(SELECTED, 1'b0, REG_IRQ_ENABLE, WORD, 0);
      ahb_push(SELECTED, 1'b0, REG_IRQ_STATUS, WORD, 0);
      ahb_go;
      if (clk_in_reset && !rsp_error[0])
        fail($sformatf("STATUS reads %h with the clk domain in reset, expected ERROR", rsp_rdata[0]));
      if (!clk_in_reset && (rsp_error[0] || !rsp_rdata[0][CFG_PENDING]))
        fail($sformatf("STATUS reads %h (error %b) in the first cycle after ahb_hresetn, expected CFG_PENDING",
                       rsp_rdata[0], rsp_error[0]));
      if (rsp_error[1] || rsp_rdata[1] !== 32'h0000000F || rsp_error[2] || rsp_rdata[2] !== 0
          || rsp_error[3] || rsp_rdata[3] !== 0 || rsp_error[4] || rsp_rdata[4] !== 0)
        fail($sformatf("after ahb_hresetn NPLANES, GRAD_THR, IRQ_ENABLE, IRQ_STATUS read %h %h %h %h (errors %b%b%b%b)",
                       rsp_rdata[1], rsp_rdata[2], rsp_rdata[3], rsp_rdata[4],
                       rsp_error[1], rsp_error[2], rsp_error[3], rsp_error[4]));
    end
  endtask

  // Accesses while the clk domain is in reset. The registers that stay
  // served are written and read from the second hclk cycle of rst_n, and
  // STATUS and CTRL.START follow from about 17 ns, when the reset has
  // reached hclk, and must answer ERROR.
  task automatic check_during_rst_n(input [31:0] nplanes, input [31:0] threshold);
    integer index;
    begin
      @(negedge hclk);
      ahb_push(SELECTED, 1'b0, REG_ID, WORD, 0);
      ahb_push(SELECTED, 1'b0, REG_IRQ_ENABLE, WORD, 0);
      ahb_push(SELECTED, 1'b0, REG_IRQ_STATUS, WORD, 0);
      ahb_push(SELECTED, 1'b1, REG_NPLANES, WORD, nplanes);
      ahb_push(SELECTED, 1'b1, REG_GRAD_THR, WORD, threshold);
      ahb_push(SELECTED, 1'b0, REG_STATUS, WORD, 0);
      ahb_push(SELECTED, 1'b1, REG_CTRL, WORD, 1);
      ahb_push(SELECTED, 1'b0, REG_NPLANES, WORD, 0);
      ahb_push(SELECTED, 1'b0, REG_GRAD_THR, WORD, 0);
      ahb_go;
      for (index = 0; index < 9; index = index + 1)
        if (rsp_error[index] !== (index == 5 || index == 6))
          fail($sformatf("during rst_n transfer %0d (0x%02h) answered %s", index, req_addr[index],
                         rsp_error[index] ? "ERROR" : "OKAY"));
      if (rsp_rdata[0] !== ID_VALUE || rsp_rdata[1] !== irq_enabled || rsp_rdata[7] !== nplanes
          || rsp_rdata[8] !== threshold)
        fail($sformatf("during rst_n ID, IRQ_ENABLE, NPLANES, GRAD_THR read %h %h %h %h", rsp_rdata[0],
                       rsp_rdata[1], rsp_rdata[7], rsp_rdata[8]));
    end
  endtask

  task automatic after_rst_n;
    reg [31:0] status;
    begin
      wait_config_sent(status);
      if (status[BUSY] || status[START_PENDING])
        fail($sformatf("STATUS reads %h after rst_n", status));
      rebaseline(status);
    end
  endtask

  task automatic test_resets;
    reg [31:0] status;
    integer    sweep;
    begin
      load_case(SMALL);
      load_case(THR);
      power_up;

      // rst_n alone in mid-traffic. Junk goes to the registers once the
      // START is taken, and the values written during rst_n must reach the
      // next sweep.
      queue_sweep(SMALL, RESULT_SMALL, case_threshold[SMALL]);
      wait_start_taken;
      ahb_write(REG_NPLANES, 32'h00000ABC);
      ahb_write(REG_GRAD_THR, 32'h00000001);
      wait_results(0, 20 + random_below(RNG_TEST, 180));
      fork
        pulse_rst_n(RST_CYCLES);
        check_during_rst_n(case_planes[SMALL] - 1, case_threshold[SMALL]);
      join
      expect_register(REG_ID, ID_VALUE);
      after_rst_n;
      arm_sweep(SMALL, RESULT_SMALL);
      expect_quiet(200);
      start_sweep;
      finish_sweep(started - 1);

      // ahb_hresetn alone, with a second sweep queued behind the first
      queue_sweep(SMALL, RESULT_SMALL, case_threshold[SMALL]);
      wait_start_taken;
      queue_sweep(THR, RESULT_THR_B, threshold_b);
      sweep = started - 2;
      wait_results(sweep, 20 + random_below(RNG_TEST, 130));
      pulse_hresetn(HRESET_CYCLES);
      check_after_hresetn(1'b0);
      wait_config_sent(status);
      if (!status[BUSY])
        fail($sformatf("STATUS reads %h after ahb_hresetn with two sweeps outstanding", status));
      rebaseline(status);
      enable_irq;
      finish_sweep(sweep);
      finish_sweep(sweep + 1);
      expect_idle;

      // both together in mid-traffic
      queue_sweep(SMALL, RESULT_SMALL, case_threshold[SMALL]);
      wait_results(started - 1, 20 + random_below(RNG_TEST, 180));
      fork
        pulse_rst_n(RST_CYCLES);
        begin
          pulse_hresetn(HRESET_CYCLES);
          check_after_hresetn(1'b1);
        end
      join
      expect_register(REG_ID, ID_VALUE);
      after_rst_n;
      enable_irq;
      arm_sweep(SMALL, RESULT_SMALL);
      expect_quiet(100);
      program_sweep(case_planes[SMALL], case_threshold[SMALL]);
      start_sweep;
      finish_sweep(started - 1);
      expect_idle;
      finish_test;
    end
  endtask

  // The reset edge steps through the cycles of the transfer that carries
  // NPLANES, GRAD_THR and START to clk (rst_n in clk cycles, then
  // ahb_hresetn in hclk cycles), through the status transfer that follows
  // the last result beat of a sweep, and through the cycles around the
  // last wavefield beat of a plane.
  localparam RST_STEPS           = 20;
  localparam HRESET_STEPS        = 8;
  localparam STATUS_RST_STEPS    = 8;
  localparam STATUS_HRESET_STEPS = 4;
  localparam PLANE_RST_STEPS     = 12;
  localparam PLANE_RST_LEAD      = 6;     // wavefield beats before the last of the plane

  // Wait until beat `beat` of sweep `sweep` has been taken on s_wf. Returns
  // at the first falling edge after the handshake.
  task automatic wait_wf_taken(input integer sweep, input integer beat);
    while (wf_sweep < sweep || (wf_sweep == sweep && wf_beat <= beat))
      @(negedge clk);
  endtask

  task automatic test_reset_sweep;
    reg [31:0] status;
    integer    step;
    integer    delay;
    integer    slot;
    integer    threshold;
    integer    result;
    integer    other;
    integer    other_result;
    integer    survived;
    integer    plane;
    integer    target;
    integer    first;
    integer    expected;
    bit        error;
    begin
      load_case(THR);
      power_up;
      survived = 0;
      for (step = 0; step < RST_STEPS + HRESET_STEPS; step = step + 1) begin
        threshold = step % 2 ? threshold_b : case_threshold[THR];
        result = step % 2 ? RESULT_THR_B : RESULT_THR_A;
        other = step % 2 ? case_threshold[THR] : threshold_b;
        other_result = step % 2 ? RESULT_THR_A : RESULT_THR_B;
        slot = armed;
        arm_sweep(THR, result);
        ahb_push(SELECTED, 1'b1, REG_NPLANES, WORD, case_planes[THR] - 1);
        ahb_push(SELECTED, 1'b1, REG_GRAD_THR, WORD, threshold);
        ahb_push(SELECTED, 1'b1, REG_CTRL, WORD, 1);
        ahb_go;
        if (rsp_error[0] || rsp_error[1] || rsp_error[2])
          fail("programming a sweep answered ERROR");
        started = started + 1;

        if (step < RST_STEPS) begin
          delay = step;
          wait_clk(delay);
          pulse_rst_n(RST_CYCLES);
          arm_sweep(THR, result);
          if (step % 2 == 0) begin
            // START in the first hclk cycle: ERROR, or it must run
            try_start(error);
            wait_config_sent(status);
            if (!error && !status[BUSY] && res_sweep < started)
              fail($sformatf("START after rst_n answered OKAY, but STATUS reads %h", status));
            if (error) begin
              if (status[BUSY] || status[START_PENDING])
                fail($sformatf("STATUS reads %h after rst_n", status));
              expect_quiet(100);
              expect_register(REG_GRAD_THR, threshold);
              start_sweep;
            end
            rebaseline(status);
          end else begin
            expect_register(REG_GRAD_THR, threshold);
            after_rst_n;
            expect_quiet(100);
            expect_register(REG_NPLANES, case_planes[THR] - 1);
            start_sweep;
          end
          finish_sweep(started - 1);
        end else begin
          delay = step - RST_STEPS;
          repeat (delay) @(negedge hclk);
          pulse_hresetn(HRESET_CYCLES);
          check_after_hresetn(1'b0);
          wait_config_sent(status);
          rebaseline(status);
          enable_irq;
          if (status[BUSY]) begin
            // taken by clk before the reset: runs with its own threshold
            survived = survived + 1;
            finish_sweep(slot);
            arm_sweep(THR, other_result);
          end else begin
            if (wf_sweep != slot || wf_beat != 0 || mdl_sweep != slot || mdl_beat != 0
                || prv_sweep != slot || prv_beat != 0 || res_sweep != slot || res_beat != 0)
              fail({"a START lost to ahb_hresetn still moved beats: ", positions(0)});
            started = started - 1;
            sweep_result[slot] = other_result;
          end
          program_sweep(case_planes[THR], other);
          start_sweep;
          finish_sweep(started - 1);
        end
        expect_idle;
      end
      $display("reset_sweep: %0d of %0d STARTs met by ahb_hresetn ran", survived, HRESET_STEPS);

      for (step = 0; step < STATUS_RST_STEPS + STATUS_HRESET_STEPS; step = step + 1) begin
        queue_sweep(THR, step % 2 ? RESULT_THR_B : RESULT_THR_A, step % 2 ? threshold_b : case_threshold[THR]);
        wait_results(started, 0);
        if (step < STATUS_RST_STEPS) begin
          wait_clk(step);
          pulse_rst_n(RST_CYCLES);
          expect_register(REG_ID, ID_VALUE);
          after_rst_n;
        end else begin
          repeat (step - STATUS_RST_STEPS) @(negedge hclk);
          pulse_hresetn(HRESET_CYCLES);
          check_after_hresetn(1'b0);
          wait_config_sent(status);
          if (status[BUSY] || status[START_PENDING])
            fail($sformatf("STATUS reads %h after ahb_hresetn with no sweep outstanding", status));
          rebaseline(status);
          enable_irq;
        end
      end

      // rst_n falls in the clk cycle that ends k edges after the one that
      // takes the last wavefield beat of a plane, for k = -4 .. 7, with
      // plane 0, 1, .. 8, 0, .. of the sweep in turn. The beats before the
      // fall come at full rate, so the fall meets the write of the plane's
      // last word and the setting of its full flag at every distance. The
      // sources go on offering the sweep's beats on the first RESET_GRACE
      // edges after the fall, which the interface description lets the ports
      // take for the cancelled sweep, so the plane's last beat can be taken
      // after the fall. A whole sweep follows each reset, and its inputs are
      // offered before its START.
      for (step = 0; step < PLANE_RST_STEPS; step = step + 1) begin
        plane = step % (case_planes[THR] + 8);
        threshold = step % 2 ? threshold_b : case_threshold[THR];
        result = step % 2 ? RESULT_THR_B : RESULT_THR_A;
        queue_sweep(THR, result, threshold);
        slot = started - 1;
        target = 160 * plane + 159 - PLANE_RST_LEAD;
        wait_wf_taken(slot, target);
        first = wf_total;
        wait_clk(step + 1);
        expected = step + 1;
        if (expected > wf_beats(slot) - target - 1)
          expected = wf_beats(slot) - target - 1;
        if (wf_sweep != slot + (target + 1 + expected == wf_beats(slot)) || wf_total - first != expected)
          fail($sformatf("testbench: s_wf took %0d beats in the %0d cycles before the reset of plane step %0d, expected %0d: %s",
                         wf_total - first, step + 1, step, expected, positions(0)));
        rst_n <= 1'b0;
        wait_clk(RESET_GRACE);
        cancel_sweeps;
        wait_clk(RST_CYCLES - RESET_GRACE);
        rst_n <= 1'b1;
        expect_register(REG_ID, ID_VALUE);
        after_rst_n;
        arm_sweep(THR, result);
        expect_quiet(100);
        start_sweep;
        finish_sweep(started - 1);
        expect_idle;
      end
      $display("reset_sweep: rst_n fell %0d times around the last wavefield beat of a plane", PLANE_RST_STEPS);

      queue_sweep(THR, RESULT_THR_B, threshold_b);
      finish_sweep(started - 1);
      expect_idle;
      finish_test;
    end
  endtask

  task automatic test_queued;
    reg [31:0] status;
    bit        error;
    integer    first;
    begin
      load_case(WORKLOAD);
      load_case(THR);
      power_up;

      // A, the workload, then B's size and threshold written while A's START
      // travels
      program_sweep(case_planes[WORKLOAD], case_threshold[WORKLOAD]);
      wait_config_sent(status);
      arm_sweep(WORKLOAD, RESULT_WORKLOAD);
      first = armed - 1;
      ahb_push(SELECTED, 1'b1, REG_CTRL, WORD, 1);
      ahb_push(SELECTED, 1'b1, REG_NPLANES, WORD, case_planes[THR] - 1);
      ahb_push(SELECTED, 1'b1, REG_GRAD_THR, WORD, threshold_b);
      ahb_go;
      if (rsp_error[0] || rsp_error[1] || rsp_error[2])
        fail("START, NPLANES or GRAD_THR answered ERROR");
      started = started + 1;
      wait_start_taken;

      // B queued behind A, C held until the queue has room
      arm_sweep(THR, RESULT_THR_B);
      start_sweep;
      wait_start_taken;
      arm_sweep(THR, RESULT_THR_B);
      start_sweep;
      read_status(status, error);
      if (error || !status[START_PENDING] || !status[BUSY])
        fail($sformatf("STATUS reads %h with a third START waiting", status));

      // While no stream has finished A, B waits in the queue, so C must stay
      // pending long after its transfer could have been acknowledged.
      wait_clk(400);
      read_status(status, error);
      if (wf_sweep != first || mdl_sweep != first || prv_sweep != first)
        fail({"testbench: a stream finished sweep A before the check: ", positions(0)});
      if (error || !status[START_PENDING] || !status[BUSY])
        fail($sformatf("STATUS reads %h 400 cycles after C was written, with A running and B queued", status));

      // The inputs of a fourth sweep are offered, but its START is refused,
      // so no stream may ever take them. C's model and previous values come
      // slowly, so that the other set is free when C's last beat arrives.
      arm_sweep(THR, RESULT_THR_B);
      try_start(error);
      if (!error)
        fail("CTRL.START with START_PENDING set answered OKAY");
      slow_sweep = first + 2;

      // long back-pressure across the sweep boundaries
      wait_results(first, 96);
      res_block_until = cycle + 800;
      finish_sweep(first);
      wait_results(first + 1, 100);
      res_block_until = cycle + 500;
      finish_sweep(first + 1);
      finish_sweep(first + 2);
      slow_sweep = -1;
      expect_idle;
      finish_test;
    end
  endtask

  // Sweeps queued as soon as the queue has room, with bubbles, back-pressure
  // and register traffic while they run. Once a START has been taken, junk
  // goes to NPLANES and GRAD_THR, which the running and queued sweeps must
  // ignore.
  localparam MIXED_SWEEPS = 6;

  task automatic test_mixed;
    reg [31:0] status;
    bit        error;
    bit        middle;
    bit        junk_due;
    integer    first;
    integer    next;
    integer    handled;
    integer    which;
    integer    result;
    integer    threshold;
    begin
      load_case(SMALL);
      load_case(THR);
      power_up;
      bubbles = 1'b1;
      res_drop_rate = 40;
      plan = 1;
      first = started;
      next = 0;
      handled = 0;
      junk_due = 1'b0;
      while (handled < MIXED_SWEEPS) begin
        middle = res_sweep < started && res_beat >= 16 && res_beat + 16 < cell_beats(res_sweep);
        read_status(status, error);
        if (error)
          fail("STATUS answered ERROR with no reset");
        if (middle && !status[BUSY])
          fail($sformatf("STATUS reads %h in the middle of a sweep", status));
        if (junk_due && !status[START_PENDING] && !status[CFG_PENDING]) begin
          ahb_push(SELECTED, 1'b1, REG_NPLANES, WORD, random_word(RNG_TEST));
          ahb_push(SELECTED, 1'b1, REG_GRAD_THR, WORD, random_word(RNG_TEST));
          ahb_go;
          junk_due = 1'b0;
        end else if (!junk_due && !status[START_PENDING] && next < MIXED_SWEEPS) begin
          which = next % 3 == 0 ? SMALL : THR;
          result = which == SMALL ? RESULT_SMALL : next % 3 == 1 ? RESULT_THR_A : RESULT_THR_B;
          threshold = which == SMALL ? case_threshold[SMALL] : next % 3 == 1 ? case_threshold[THR] : threshold_b;
          program_sweep(case_planes[which], threshold);
          wait_config_sent(status);
          arm_sweep(which, result);
          start_sweep;
          next = next + 1;
          junk_due = 1'b1;
        end
        if (res_sweep > first + handled) begin
          finish_sweep(first + handled);
          handled = handled + 1;
        end
        repeat (random_below(RNG_TEST, 24)) @(negedge hclk);
      end
      expect_idle;
      bubbles = 1'b0;
      res_drop_rate = 0;
      finish_test;
    end
  endtask

  // One-plane sweeps of rounding ties, back to back. Each takes nine plane
  // buffers, so the next starts one buffer earlier, and ten of them read
  // every depth slot from every buffer. A single wrong bit of the rotation
  // mux then moves a tie.
  localparam TIE_SWEEPS = 10;

  task automatic test_ties;
    integer sweep;
    begin
      load_case(TIES);
      power_up;
      queue_sweep(TIES, RESULT_TIES, case_threshold[TIES]);
      wait_start_taken;
      queue_sweep(TIES, RESULT_TIES, case_threshold[TIES]);
      for (sweep = 0; sweep < TIE_SWEEPS; sweep = sweep + 1) begin
        finish_sweep(sweep);
        if (sweep + 2 < TIE_SWEEPS) begin
          wait_start_taken;
          queue_sweep(TIES, RESULT_TIES, case_threshold[TIES]);
        end
      end
      expect_idle;
      finish_test;
    end
  endtask

  // Workload sweeps, two at a time in the queue, while the sink plays the
  // skid buffer stalls. They go on until every phase has had every length
  // and each length has held the first and the last beat of a sweep. Once
  // few stalls are left, the sweep already queued is left to finish them.
  localparam SKID_SWEEPS     = 12;
  localparam SKID_MAX_SWEEPS = 20;
  localparam SKID_TAIL       = 40;

  task automatic test_skid;
    integer sweep;
    integer index;
    begin
      for (index = 0; index < SKID_PHASES; index = index + 1)
        skid_count[index] = 0;
      for (index = 0; index < SKID_PLACES; index = index + 1)
        skid_played[index] = 0;
      load_case(WORKLOAD);
      power_up;
      queue_sweep(WORKLOAD, RESULT_WORKLOAD, case_threshold[WORKLOAD]);
      wait_start_taken;
      queue_sweep(WORKLOAD, RESULT_WORKLOAD, case_threshold[WORKLOAD]);
      for (sweep = 0; sweep < started; sweep = sweep + 1) begin
        finish_sweep(sweep);
        if (started < SKID_SWEEPS || skid_missing(0) > SKID_TAIL || (skid_missing(0) > 0 && started == sweep + 1)) begin
          if (started >= SKID_MAX_SWEEPS)
            fail($sformatf("testbench: %0d stalls and shapes still missing after %0d sweeps", skid_missing(0), started));
          wait_start_taken;
          queue_sweep(WORKLOAD, RESULT_WORKLOAD, case_threshold[WORKLOAD]);
        end
      end
      if (skid_missing(0) > 0 || skid_ends != 2 * started)
        fail($sformatf("testbench: %0d stalls and shapes missing, %0d sweep ends held in %0d sweeps", skid_missing(0),
                       skid_ends, started));
      $display("skid: %0d stalls of 1 to %0d cycles over %0d phases, %0d shapes, %0d sweep ends held in %0d sweeps",
               skid_stalls, SKID_LENGTHS, SKID_PHASES, skid_patterns, skid_ends, started);
      expect_idle;
      finish_test;
    end
  endtask

  task automatic test_registers;
    reg [31:0] status;
    reg [31:0] value;
    integer    index;
    reg [7:0]  unmapped [0:5];
    begin
      load_case(SMALL);
      load_case(THR);

      // reset values, starting in the first cycle after both resets
      fork
        begin
          wait_clk(RST_CYCLES + 8);
          rst_n <= 1'b1;
        end
        begin
          repeat (HRESET_CYCLES + 2) @(negedge hclk);
          ahb_hresetn <= 1'b1;
        end
      join
      ahb_push(SELECTED, 1'b0, REG_ID, WORD, 0);
      ahb_push(SELECTED, 1'b0, REG_CTRL, WORD, 0);
      ahb_push(SELECTED, 1'b0, REG_NPLANES, WORD, 0);
      ahb_push(SELECTED, 1'b0, REG_GRAD_THR, WORD, 0);
      ahb_push(SELECTED, 1'b0, REG_IRQ_ENABLE, WORD, 0);
      ahb_push(SELECTED, 1'b0, REG_IRQ_STATUS, WORD, 0);
      ahb_go;
      for (index = 0; index < 6; index = index + 1)
        if (rsp_error[index] || rsp_rdata[index] !== (index == 0 ? ID_VALUE : index == 2 ? 32'h0F : 32'h0))
          fail($sformatf("register 0x%02h reads %h (error %b) after reset", 4 * index, rsp_rdata[index],
                         rsp_error[index]));
      wait_config_sent(status);
      if (status !== 32'h0)
        fail($sformatf("STATUS reads %h after reset", status));
      rebaseline(status);

      // field widths
      ahb_write(REG_NPLANES, 32'hFFFFFFFF);
      expect_register(REG_NPLANES, 32'h00000FFF);
      ahb_write(REG_NPLANES, 32'hA5A5A001);
      expect_register(REG_NPLANES, 32'h00000001);
      ahb_write(REG_GRAD_THR, 32'hFFFFFFFF);
      expect_register(REG_GRAD_THR, 32'h0000FFFF);
      ahb_write(REG_IRQ_ENABLE, 32'hFFFFFFFE);
      expect_register(REG_IRQ_ENABLE, 0);
      ahb_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
      expect_register(REG_IRQ_ENABLE, 1);
      ahb_write(REG_IRQ_STATUS, 32'hFFFFFFFF);
      expect_register(REG_IRQ_STATUS, 0);
      ahb_write(REG_IRQ_ENABLE, 0);
      ahb_write(REG_CTRL, 32'hFFFFFFFE);
      expect_register(REG_CTRL, 0);

      // a write and a read of the same register back to back
      ahb_push(SELECTED, 1'b1, REG_GRAD_THR, WORD, 32'h00001234);
      ahb_push(SELECTED, 1'b0, REG_GRAD_THR, WORD, 0);
      ahb_push(SELECTED, 1'b1, REG_GRAD_THR, WORD, 32'h0000ABCD);
      ahb_push(SELECTED, 1'b0, REG_GRAD_THR, WORD, 0);
      ahb_go;
      if (rsp_rdata[1] !== 32'h1234 || rsp_rdata[3] !== 32'hABCD)
        fail($sformatf("back-to-back reads of GRAD_THR give %h and %h", rsp_rdata[1], rsp_rdata[3]));

      // ERROR leaves every register as it was
      unmapped[0] = 8'h1C;
      unmapped[1] = 8'h20;
      unmapped[2] = 8'h24;
      unmapped[3] = 8'h40;
      unmapped[4] = 8'h80;
      unmapped[5] = 8'hFC;
      for (index = 0; index < 6; index = index + 1) begin
        expect_response(1'b0, unmapped[index], WORD, 0, 1'b1);
        expect_response(1'b1, unmapped[index], WORD, 32'hFFFFFFFF, 1'b1);
      end
      expect_response(1'b1, REG_GRAD_THR + 1, WORD, 32'h5555, 1'b1);
      expect_response(1'b1, REG_NPLANES + 2, WORD, 32'h0555, 1'b1);
      expect_response(1'b0, REG_ID + 1, WORD, 0, 1'b1);
      expect_response(1'b0, REG_ID + 3, WORD, 0, 1'b1);
      expect_response(1'b1, REG_NPLANES, 3'b000, 32'h0333, 1'b1);
      expect_response(1'b1, REG_NPLANES, 3'b001, 32'h0333, 1'b1);
      expect_response(1'b1, REG_NPLANES, 3'b011, 32'h0333, 1'b1);
      expect_response(1'b1, REG_IRQ_ENABLE, 3'b001, 1, 1'b1);
      expect_response(1'b0, REG_ID, 3'b001, 0, 1'b1);
      expect_response(1'b0, REG_STATUS, 3'b000, 0, 1'b1);
      expect_register(REG_NPLANES, 32'h00000001);
      expect_register(REG_GRAD_THR, 32'h0000ABCD);
      expect_register(REG_IRQ_ENABLE, 0);

      // IDLE and unselected transfers change nothing
      ahb_push(IDLE_SEL, 1'b1, REG_NPLANES, WORD, 32'h777);
      ahb_push(NOT_SEL, 1'b1, REG_GRAD_THR, WORD, 32'h777);
      ahb_push(IDLE_SEL, 1'b1, REG_CTRL, WORD, 1);
      ahb_push(NOT_SEL, 1'b1, REG_CTRL, WORD, 1);
      ahb_push(SELECTED, 1'b0, REG_NPLANES, WORD, 0);
      ahb_push(SELECTED, 1'b0, REG_GRAD_THR, WORD, 0);
      ahb_go;
      if (rsp_rdata[4] !== 32'h1 || rsp_rdata[5] !== 32'hABCD)
        fail($sformatf("IDLE or unselected writes changed NPLANES (%h) or GRAD_THR (%h)", rsp_rdata[4], rsp_rdata[5]));

      // a START of the wrong size queues nothing
      arm_sweep(SMALL, RESULT_SMALL);
      expect_response(1'b1, REG_CTRL, 3'b000, 1, 1'b1);
      expect_response(1'b1, REG_CTRL + 1, WORD, 1, 1'b1);
      expect_quiet(200);
      wait_config_sent(status);
      if (status[BUSY] || status[START_PENDING])
        fail($sformatf("STATUS reads %h after a START answered ERROR", status));

      // a sweep with the interrupt on, its START alone with no transfer in flight
      enable_irq;
      program_sweep(case_planes[SMALL], case_threshold[SMALL]);
      wait_config_sent(status);
      start_and_poll(1'b0, 0);
      finish_sweep(started - 1);
      expect_idle;
      expect_register(REG_STATUS, 32'h00000100);

      // and with it off: the bit sets, ahb_irq stays low until enabled. The
      // START follows a write of GRAD_THR, whose transfer launches in the
      // START's data phase.
      ahb_write(REG_IRQ_ENABLE, 0);
      irq_enabled = 1'b0;
      ahb_write(REG_NPLANES, case_planes[THR] - 1);
      wait_config_sent(status);
      arm_sweep(THR, RESULT_THR_A);
      start_and_poll(1'b1, case_threshold[THR]);
      finish_sweep(started - 1);
      expect_register(REG_IRQ_STATUS, 1);
      @(negedge hclk);
      if (seen_irq)
        fail("ahb_irq is high with IRQ_ENABLE 0");
      ahb_write(REG_IRQ_ENABLE, 1);
      repeat (2) @(negedge hclk);
      if (!seen_irq)
        fail("ahb_irq stays low after IRQ_ENABLE is set");
      ahb_write(REG_IRQ_STATUS, 1);
      repeat (2) @(negedge hclk);
      if (seen_irq)
        fail("ahb_irq stays high after IRQ_STATUS is cleared");
      expect_register(REG_STATUS, 32'h00000200);
      expect_idle;
      finish_test;
    end
  endtask

  // MAIN
  integer stream;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (stream = 0; stream < 8; stream = stream + 1)
      rng[stream] = (seed * 32'h9E3779B9) ^ ((stream + 1) * 32'h85EBCA6B) | 32'h1;
    plan = test == "backpressure" ? 1 : test == "handover" ? 2 : test == "skid" ? 3 : 0;

    // hclk edges stay between 60 and 190 ps (at 1 ns) from every clk edge
    hclk_phase_ns = period_ns * (0.06 + 0.13 * (seed % 8) / 7.0);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(hclk_phase_ns);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
      end
      begin
        #(WATCHDOG_NS);
        fail({"watchdog: ", positions(0)});
      end
    join_none

    if (test == "workload")
      test_workload;
    else if (test == "backpressure")
      test_backpressure;
    else if (test == "handover")
      test_handover;
    else if (test == "drain")
      test_drain;
    else if (test == "bubbles")
      test_bubbles;
    else if (test == "resets")
      test_resets;
    else if (test == "reset_sweep")
      test_reset_sweep;
    else if (test == "queued")
      test_queued;
    else if (test == "registers")
      test_registers;
    else if (test == "mixed")
      test_mixed;
    else if (test == "ties")
      test_ties;
    else if (test == "skid")
      test_skid;
    else
      fail("unknown +test");
  end

endmodule
