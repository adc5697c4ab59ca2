// AHB-Lite register block and the crossings between hclk and clk.
module prop_host (
  input         clk,
  input         rst_n,
  input         hclk,
  input         ahb_hresetn,
  /* verilator lint_off UNUSEDSIGNAL */
  input         scan_en,             // no clock gate here
  /* verilator lint_on UNUSEDSIGNAL */
  input         ahb_hsel,
  input  [7:0]  ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  output        ahb_hreadyout,
  output [31:0] ahb_hrdata,
  output        ahb_hresp,
  output        ahb_irq,
  output        clk_rst_n,
  output        sweep_valid,
  input         sweep_ready,
  output [11:0] sweep_nplanes_m1,
  output [15:0] sweep_thr,
  input         engine_busy,
  input         engine_done
);

  // AHB-LITE RESET
  // AHB-Lite may assert ahb_hresetn at any time and deasserts it on an hclk
  // edge. The hclk logic takes the assertion only through hresetn_q, so that
  // every flop sees it on the same edge, and the deassertion from the pin, so
  // that a transfer in the first cycle after the reset completes.
  reg  hresetn_q;
  wire hresetn_hclk = ahb_hresetn | hresetn_q;

  always @(posedge hclk) begin
    hresetn_q <= ahb_hresetn;
  end

  // RESET SYNCHRONIZERS
  wire rst_n_hclk;
  wire hresetn_clk;

  prop_sync u_sync_rst_clk (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (rst_n),
    .data_out (clk_rst_n)
  );

  prop_sync u_sync_rst_hclk (
    .clk      (hclk),
    .reset_n  (1'b1),
    .data_in  (rst_n),
    .data_out (rst_n_hclk)
  );

  prop_sync u_sync_hresetn_clk (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (ahb_hresetn),
    .data_out (hresetn_clk)
  );

  // REGISTER FILE
  wire [11:0] nplanes;
  wire [15:0] grad_thr;
  wire        start_write;
  wire        config_write;
  wire        start_pending;
  wire        config_pending;
  wire        busy;
  wire [7:0]  sweeps_done;
  wire        sweep_done_event;

  prop_host_regs u_regs (
    .hclk             (hclk),
    .hresetn          (hresetn_hclk),
    .hresetn_q        (hresetn_q),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .ahb_irq          (ahb_irq),
    .clk_in_reset     (~rst_n_hclk),
    .start_pending    (start_pending),
    .config_pending   (config_pending),
    .busy             (busy),
    .sweeps_done      (sweeps_done),
    .sweep_done_event (sweep_done_event),
    .nplanes          (nplanes),
    .grad_thr         (grad_thr),
    .start_write      (start_write),
    .config_write     (config_write)
  );

  // HANDSHAKES
  wire        config_toggle;
  wire [11:0] config_nplanes;
  wire [15:0] config_thr;
  wire        config_start;
  wire        status_toggle;
  wire [9:0]  status_data;
  wire        status_ack;

  prop_host_hclk_side u_hclk_side (
    .hclk             (hclk),
    .hresetn          (hresetn_hclk),
    .rst_n_hclk       (rst_n_hclk),
    .nplanes          (nplanes),
    .grad_thr         (grad_thr),
    .start_write      (start_write),
    .config_write     (config_write),
    .start_pending    (start_pending),
    .config_pending   (config_pending),
    .busy             (busy),
    .sweeps_done      (sweeps_done),
    .sweep_done_event (sweep_done_event),
    .config_toggle    (config_toggle),
    .config_nplanes   (config_nplanes),
    .config_thr       (config_thr),
    .config_start     (config_start),
    .status_toggle    (status_toggle),
    .status_data      (status_data),
    .status_ack       (status_ack)
  );

  prop_host_clk_side u_clk_side (
    .clk              (clk),
    .clk_rst_n        (clk_rst_n),
    .hresetn_clk      (hresetn_clk),
    .config_toggle    (config_toggle),
    .config_nplanes   (config_nplanes),
    .config_thr       (config_thr),
    .config_start     (config_start),
    .status_toggle    (status_toggle),
    .status_data      (status_data),
    .status_ack       (status_ack),
    .sweep_valid      (sweep_valid),
    .sweep_ready      (sweep_ready),
    .sweep_nplanes_m1 (sweep_nplanes_m1),
    .sweep_thr        (sweep_thr),
    .engine_busy      (engine_busy),
    .engine_done      (engine_done)
  );

endmodule
