// hclk half of the configuration and status handshakes.
module prop_host_hclk_side (
  input         hclk,
  input         hresetn,             // ahb_hresetn, asserted through a register
  input         rst_n_hclk,          // rst_n synchronized to hclk
  input  [11:0] nplanes,
  input  [15:0] grad_thr,
  input         start_write,
  input         config_write,
  output        start_pending,
  output        config_pending,
  output        busy,
  output [7:0]  sweeps_done,
  output        sweep_done_event,
  output        config_toggle,       // to clk
  output [11:0] config_nplanes,      // held while config_toggle is in flight
  output [15:0] config_thr,
  output        config_start,
  input         status_toggle,       // from clk, not synchronized
  input  [9:0]  status_data,         // {taken, busy, sweeps_done}, held by clk
  output        status_ack           // to clk
);

  // RESET AND HOLD
  // Either reset blocks the handshakes at once. The toggles are cleared two
  // cycles later, so that clk sees the reset before it could see a toggle move.
  wire      handshake_reset = ~hresetn | ~rst_n_hclk;
  reg [1:0] reset_delay_q;

  always @(posedge hclk) begin
    reset_delay_q <= {reset_delay_q[0], handshake_reset};
  end

  wire blocked = handshake_reset | reset_delay_q[0] | reset_delay_q[1];
  wire toggle_clear = reset_delay_q[1];

  // CONFIGURATION SEND
  reg        start_request_q;        // START written, not yet sent
  reg        dirty_q;                // configuration not yet sent
  reg        toggle_q;
  reg        taken_q;                // clk's toggle, as last reported in a status
  reg [11:0] held_nplanes_q;
  reg [15:0] held_thr_q;
  reg        held_start_q;

  wire in_flight = toggle_q ^ taken_q;
  wire launch = ~blocked & ~in_flight & (start_request_q | dirty_q);

  // A write in the cycle of a launch is sent by the next transfer.
  always @(posedge hclk) begin
    if (handshake_reset) begin
      start_request_q <= 1'b0;
      dirty_q <= 1'b1;
    end else begin
      if (start_write)
        start_request_q <= 1'b1;
      else if (launch)
        start_request_q <= 1'b0;
      if (config_write)
        dirty_q <= 1'b1;
      else if (launch)
        dirty_q <= 1'b0;
    end
  end

  always @(posedge hclk) begin
    if (toggle_clear)
      toggle_q <= 1'b0;
    else if (launch)
      toggle_q <= ~toggle_q;
  end

  // Held data have no reset. They change only at a launch, never under a
  // transfer that clk may still be sampling.
  always @(posedge hclk) begin
    if (launch) begin
      held_nplanes_q <= nplanes;
      held_thr_q <= grad_thr;
      held_start_q <= start_request_q;
    end
  end

  // STATUS RECEIVE
  wire status_sync;

  prop_sync u_sync_status (
    .clk      (hclk),
    .reset_n  (1'b1),
    .data_in  (status_toggle),
    .data_out (status_sync)
  );

  reg       seen_q;                  // last status toggle taken, returned as the acknowledge
  reg       valid_q;                 // a status has arrived since the last reset
  reg       busy_q;
  reg [7:0] count_q;
  reg [7:0] count_before_q;
  reg       report_q;                // count_q was just loaded after an earlier status

  wire capture = ~blocked & (status_sync ^ seen_q);

  always @(posedge hclk) begin
    if (toggle_clear) begin
      seen_q <= 1'b0;
      taken_q <= 1'b0;
    end else if (capture) begin
      seen_q <= status_sync;
      taken_q <= status_data[9];
    end
  end

  always @(posedge hclk) begin
    if (handshake_reset) begin
      valid_q <= 1'b0;
      busy_q <= 1'b0;
      count_q <= 8'd0;
    end else if (capture) begin
      valid_q <= 1'b1;
      busy_q <= status_data[8];
      count_q <= status_data[7:0];
    end
  end

  always @(posedge hclk) begin
    report_q <= capture & valid_q;
    if (capture)
      count_before_q <= count_q;
  end

  // OUTPUTS
  assign start_pending = start_request_q | (in_flight & held_start_q);
  assign config_pending = dirty_q | start_request_q | in_flight;
  assign busy = busy_q;
  assign sweeps_done = count_q;
  assign sweep_done_event = report_q & (count_q != count_before_q);
  assign config_toggle = toggle_q;
  assign config_nplanes = held_nplanes_q;
  assign config_thr = held_thr_q;
  assign config_start = held_start_q;
  assign status_ack = seen_q;

endmodule
