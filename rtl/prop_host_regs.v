// AHB-Lite slave and register file of the host block.
module prop_host_regs (
  input         hclk,
  input         hresetn,           // ahb_hresetn, asserted through hresetn_q
  input         hresetn_q,         // ahb_hresetn, registered
  input         ahb_hsel,
  input  [7:0]  ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [1:0]  ahb_htrans,        // bit 0 only tells SEQ from NONSEQ
  input  [31:0] ahb_hwdata,        // no register has bits above 15
  /* verilator lint_on UNUSEDSIGNAL */
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input         ahb_hready,
  output        ahb_hreadyout,
  output [31:0] ahb_hrdata,
  output        ahb_hresp,
  output        ahb_irq,
  input         clk_in_reset,      // rst_n as seen in hclk
  input         start_pending,
  input         config_pending,
  input         busy,
  input  [7:0]  sweeps_done,
  input         sweep_done_event,
  output [11:0] nplanes,
  output [15:0] grad_thr,
  output        start_write,
  output        config_write
);

  localparam [2:0] ADDR_ID         = 3'd0;
  localparam [2:0] ADDR_CTRL       = 3'd1;
  localparam [2:0] ADDR_NPLANES    = 3'd2;
  localparam [2:0] ADDR_GRAD_THR   = 3'd3;
  localparam [2:0] ADDR_STATUS     = 3'd4;
  localparam [2:0] ADDR_IRQ_ENABLE = 3'd5;
  localparam [2:0] ADDR_IRQ_STATUS = 3'd6;

  localparam [31:0] ID_VALUE = 32'h50524F50;

  reg        write_q;              // OKAY write in its data phase
  reg        read_q;               // OKAY read in its data phase
  reg [2:0]  addr_q;
  reg        error_first_q;        // first cycle of an ERROR response
  reg        hresp_q;
  reg        hreadyout_q;
  reg [11:0] nplanes_q;
  reg [15:0] grad_thr_q;
  reg        irq_enable_q;
  reg        irq_status_q;

  // ADDRESS PHASE
  wire       transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  wire [2:0] index = ahb_haddr[4:2];

  wire mapped = (ahb_haddr[7:5] == 3'b000) & (index != 3'd7) & (ahb_haddr[1:0] == 2'b00) & (ahb_hsize == 3'b010);

  // A START in the data phase now counts as pending for the next address phase.
  wire start_now = write_q & (addr_q == ADDR_CTRL) & ahb_hwdata[0];

  wire ctrl_refused = ahb_hwrite & (index == ADDR_CTRL) & (clk_in_reset | start_pending | start_now);
  wire status_refused = ~ahb_hwrite & (index == ADDR_STATUS) & clk_in_reset;
  wire refused = ~mapped | ctrl_refused | status_refused;

  always @(posedge hclk) begin
    if (!hresetn) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      error_first_q <= 1'b0;
      hresp_q <= 1'b0;
      hreadyout_q <= 1'b1;
    end else if (error_first_q) begin
      error_first_q <= 1'b0;
      hreadyout_q <= 1'b1;
    end else begin
      write_q <= transfer & ~refused & ahb_hwrite;
      read_q <= transfer & ~refused & ~ahb_hwrite;
      error_first_q <= transfer & refused;
      hresp_q <= transfer & refused;
      hreadyout_q <= ~(transfer & refused);
    end
  end

  always @(posedge hclk) begin
    if (transfer)
      addr_q <= index;
  end

  // REGISTER WRITES
  wire write_nplanes = write_q & (addr_q == ADDR_NPLANES);
  wire write_grad_thr = write_q & (addr_q == ADDR_GRAD_THR);
  wire write_irq_enable = write_q & (addr_q == ADDR_IRQ_ENABLE);
  wire clear_irq = write_q & (addr_q == ADDR_IRQ_STATUS) & ahb_hwdata[0];

  always @(posedge hclk) begin
    if (!hresetn) begin
      nplanes_q <= 12'd15;
      grad_thr_q <= 16'd0;
      irq_enable_q <= 1'b0;
    end else begin
      if (write_nplanes)
        nplanes_q <= ahb_hwdata[11:0];
      if (write_grad_thr)
        grad_thr_q <= ahb_hwdata[15:0];
      if (write_irq_enable)
        irq_enable_q <= ahb_hwdata[0];
    end
  end

  // A new SWEEP_DONE wins over a clear in the same cycle.
  always @(posedge hclk) begin
    if (!hresetn)
      irq_status_q <= 1'b0;
    else if (sweep_done_event)
      irq_status_q <= 1'b1;
    else if (clear_irq)
      irq_status_q <= 1'b0;
  end

  assign start_write = start_now;
  assign config_write = write_nplanes | write_grad_thr;
  assign nplanes = nplanes_q;
  assign grad_thr = grad_thr_q;

  // READ DATA
  reg [31:0] read_data;

  always @(*) begin
    case (addr_q)
      ADDR_ID:         read_data = ID_VALUE;
      ADDR_NPLANES:    read_data = {20'd0, nplanes_q};
      ADDR_GRAD_THR:   read_data = {16'd0, grad_thr_q};
      ADDR_STATUS:     read_data = {16'd0, sweeps_done, 5'd0, config_pending, start_pending, busy};
      ADDR_IRQ_ENABLE: read_data = {31'd0, irq_enable_q};
      ADDR_IRQ_STATUS: read_data = {31'd0, irq_status_q};
      default:         read_data = 32'd0;
    endcase
  end

  assign ahb_hrdata = read_q ? read_data : 32'd0;
  // From the first hclk edge of ahb_hresetn, a cycle before its registers
  // are cleared, ahb_irq is 0 and HREADYOUT high.
  assign ahb_hreadyout = hreadyout_q | ~hresetn_q;
  assign ahb_hresp = hresp_q;
  assign ahb_irq = irq_status_q & irq_enable_q & hresetn_q;

endmodule
