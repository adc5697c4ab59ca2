// Result collector, skid buffer and result stream.
module prop_top_result (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          adv,
  input          tile_out_valid,
  input  [127:0] tile_out_u,         // lane t from tile t
  input          result_start,
  input  [11:0]  result_nplanes_m1,
  output         result_drained,
  output         result_room,        // skid buffer can take the stop round trip
  output         result_done,        // pulse in the cycle after a sweep's last beat is accepted
  output [127:0] m_res_tdata,
  output         m_res_tvalid,
  input          m_res_tready,
  output         m_res_tlast
);

  // COLLECTOR
  // The tiles present a result until their next advancing edge, so it is
  // taken only on an advancing edge. The tile outputs reach nothing but this
  // register and its clock gate. The plane and sweep marks belong to the
  // beat that the register holds, and the counters step as it moves on.
  wire collect = adv & tile_out_valid;
  wire collect_clk;

  reg [127:0] res_col_data_q;
  reg         res_col_valid_q;
  reg [6:0]   col_beat_q;
  reg [11:0]  col_plane_q;
  reg [11:0]  col_nplanes_m1_q;
  reg         drained_q;

  wire push = res_col_valid_q;
  wire plane_end = col_beat_q == 7'd127;
  wire sweep_end = plane_end & (col_plane_q == col_nplanes_m1_q);

  prop_clock_gate u_gate_collect (
    .clk         (clk),
    .enable      (collect),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always @(posedge collect_clk) begin
    res_col_data_q <= tile_out_u;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      res_col_valid_q <= 1'b0;
      col_beat_q <= 7'd0;
      col_plane_q <= 12'd0;
      drained_q <= 1'b1;
    end
    else begin
      res_col_valid_q <= collect;
      if (push) begin
        col_beat_q <= col_beat_q + 7'd1;
        if (sweep_end)
          col_plane_q <= 12'd0;
        else if (plane_end)
          col_plane_q <= col_plane_q + 12'd1;
      end
      if (push & sweep_end)
        drained_q <= 1'b1;
      else if (result_start)
        drained_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (result_start)
      col_nplanes_m1_q <= result_nplanes_m1;
  end

  assign result_drained = drained_q;

  // SKID BUFFER
  // Four entries behind the output register. A beat goes straight to the
  // output register when that is free and the entries are empty.
  localparam ENTRY_W = 130;

  wire [4*ENTRY_W-1:0] skid_entries;
  reg  [1:0]         skid_write_q;
  reg  [1:0]         skid_read_q;
  reg  [2:0]         skid_count_q;
  reg  [ENTRY_W-1:0] res_out_q;
  reg                res_out_valid_q;

  wire [ENTRY_W-1:0] col_entry = {sweep_end, plane_end, res_col_data_q};
  wire               skid_empty = skid_count_q == 3'd0;
  wire               out_fill = push | ~skid_empty;

  // m_res_tready comes late in the cycle, so every register that depends on
  // it gets both of its next values from registers and takes one by a
  // final select on out_free.
  wire               out_free = ~res_out_valid_q | m_res_tready;
  wire               pop = res_out_valid_q & m_res_tready;
  wire               skid_push = push & ~(out_free & skid_empty);
  wire               skid_pop = out_free & ~skid_empty;
  wire [2:0]         count_free = skid_empty ? 3'd0 : skid_count_q + {2'd0, push} - 3'd1;
  wire [2:0]         count_held = skid_count_q + {2'd0, push};

  // Entries load on every push, so their clock enables do not wait for
  // m_res_tready. Only the write pointer decides whether the entry is kept.
  genvar e;

  generate
    for (e = 0; e < 4; e = e + 1) begin : g_entry
      wire entry_clk;

      prop_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (push & (skid_write_q == e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      reg [ENTRY_W-1:0] res_skid_q;

      always @(posedge entry_clk) begin
        res_skid_q <= col_entry;
      end

      assign skid_entries[ENTRY_W*e +: ENTRY_W] = res_skid_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      skid_write_q <= 2'd0;
      skid_read_q <= 2'd0;
      skid_count_q <= 3'd0;
      res_out_valid_q <= 1'b0;
    end
    else begin
      if (skid_push)
        skid_write_q <= skid_write_q + 2'd1;
      if (skid_pop)
        skid_read_q <= skid_read_q + 2'd1;
      skid_count_q <= out_free ? count_free : count_held;
      res_out_valid_q <= out_free ? out_fill : res_out_valid_q;
    end
  end

  // OUTPUT REGISTER
  // This register drives the result pins, so it stays on the free clock
  // and holds by a select on D. A clock gate enabled from m_res_tready
  // would need its clock pin early for the enable and make every result
  // pin late.
  wire [ENTRY_W-1:0] out_next = skid_empty ? col_entry : skid_entries[ENTRY_W*skid_read_q +: ENTRY_W];
  wire [ENTRY_W-1:0] out_filled = out_fill ? out_next : res_out_q;

  // Each 16-bit result lane leaves beside its tile, so the lanes span the
  // east edge. Every lane has its own copy of the output valid and takes its
  // select from that copy and m_res_tready, so that the port drives eight
  // small selects beside their lanes rather than one select along the whole
  // edge. The copies equal res_out_valid_q (same reset, same next value);
  // keep stops synthesis from merging them. The two marks go with the
  // control registers on out_free.
  wire [7:0] lane_free;

  generate
    for (e = 0; e < 8; e = e + 1) begin : g_lane
      reg lane_valid_q;

      assign lane_free[e] = ~lane_valid_q | m_res_tready;

      (* keep *)
      always @(posedge clk) begin
        if (!rst_n)
          lane_valid_q <= 1'b0;
        else
          lane_valid_q <= lane_free[e] ? out_fill : lane_valid_q;
      end

      always @(posedge clk) begin
        res_out_q[16*e +: 16] <= lane_free[e] ? out_filled[16*e +: 16] : res_out_q[16*e +: 16];
      end
    end
  endgenerate

  always @(posedge clk) begin
    res_out_q[ENTRY_W-1:128] <= out_free ? out_filled[ENTRY_W-1:128] : res_out_q[ENTRY_W-1:128];
  end

  // The pipeline may advance while no beat waits behind the output register.
  assign result_room = skid_empty;

  // SWEEP DONE
  // The acceptance of a sweep's last beat is registered before it goes on.
  reg done_q;

  always @(posedge clk) begin
    if (!rst_n)
      done_q <= 1'b0;
    else
      done_q <= pop & res_out_q[129];
  end

  assign result_done = done_q;
  assign m_res_tdata = res_out_q[127:0];
  // The beat register has no reset, so tlast is qualified to stay known after reset.
  assign m_res_tlast = res_out_valid_q & res_out_q[128];
  assign m_res_tvalid = res_out_valid_q;

endmodule
