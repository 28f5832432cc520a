// APB slave on pclk with a four-phase request and acknowledge handshake into the clk domain.
module npu_apb_bridge (
  input  logic        pclk,
  input  logic        prst,             // presetn, pclk domain
  input  logic        clk,
  input  logic        rst,              // rst_n, clk domain
  input  logic        prst_clk,         // presetn, clk domain
  input  logic        scan_en,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] APB_IDLE = 2'd0;
  localparam logic [1:0] APB_REQUEST = 2'd1;
  localparam logic [1:0] APB_RESPOND = 2'd2;
  localparam logic [1:0] APB_RELEASE = 2'd3;

  logic        ack_sync;
  logic        req_sync;

  // PCLK SIDE
  logic        pclk_gated;
  logic        pclk_enable;
  logic [1:0]  state_q;
  logic        req_q;
  logic        write_q;
  logic [15:2] addr_q;
  logic [31:0] wdata_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // CLK SIDE
  logic        clk_gated;
  logic        clk_enable;
  logic        ack_q;
  logic        issued_q;          // access handed to the registers, response not yet held
  logic        error_q;
  logic [31:0] rdata_q;

  // ACKNOWLEDGE INTO PCLK
  npu_sync u_ack_sync (
    .clk (pclk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  // PCLK GATE
  assign pclk_enable = prst | psel | (state_q != APB_IDLE);

  npu_clock_gate u_pclk_gate (
    .clk         (pclk),
    .enable      (pclk_enable),
    .test_enable (scan_en),
    .gated_clk   (pclk_gated)
  );

  // APB TRANSFER
  // A transfer starts in its access phase, which the master holds until pready, so a
  // setup cycle that falls while the last handshake still releases is never lost.
  always_ff @(posedge pclk_gated) begin
    if (prst) begin
      state_q <= APB_IDLE;
      req_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      case (state_q)
        APB_IDLE: begin
          if (psel && penable && !ack_sync) begin
            req_q <= 1'b1;
            state_q <= APB_REQUEST;
          end
        end
        APB_REQUEST: begin
          if (ack_sync) begin
            req_q <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= error_q;
            prdata_q <= rdata_q;
            state_q <= APB_RESPOND;
          end
        end
        APB_RESPOND: begin
          pready_q <= 1'b0;
          pslverr_q <= 1'b0;
          state_q <= APB_RELEASE;
        end
        default: begin
          if (!ack_sync) begin
            state_q <= APB_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge pclk_gated) begin
    if (state_q == APB_IDLE && psel && penable && !ack_sync) begin
      write_q <= pwrite;
      addr_q <= paddr[15:2];
      wdata_q <= pwdata;
    end
  end

  assign pready = pready_q;
  assign pslverr = pslverr_q;
  assign prdata = prdata_q;

  // REQUEST INTO CLK
  npu_sync u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_sync)
  );

  // CLK GATE
  assign clk_enable = prst_clk | req_sync | ack_q | issued_q;

  npu_clock_gate u_clk_gate (
    .clk         (clk),
    .enable      (clk_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  // ACCESS HANDSHAKE
  // These flops take only the presetn reset. A clk reset must never drop a response that
  // is already held, and a request is performed at most once.
  assign access_valid = req_sync & ~ack_q & ~issued_q & ~prst_clk & ~rst;
  assign access_write = write_q;
  assign access_addr = addr_q;
  assign access_wdata = wdata_q;

  always_ff @(posedge clk_gated) begin
    if (prst_clk) begin
      ack_q <= 1'b0;
      issued_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
    end else if (req_sync && !ack_q && !issued_q && rst) begin
      ack_q <= 1'b1;
      error_q <= 1'b1;
      rdata_q <= '0;
    end else if (access_valid) begin
      issued_q <= 1'b1;
    end else if (issued_q && access_done) begin
      // A registered response was decided before any reset that arrives with it.
      issued_q <= 1'b0;
      ack_q <= 1'b1;
      error_q <= access_error;
      rdata_q <= access_rdata;
    end else if (issued_q && rst) begin
      issued_q <= 1'b0;
      ack_q <= 1'b1;
      error_q <= 1'b1;
      rdata_q <= '0;
    end else if (ack_q && !req_sync) begin
      ack_q <= 1'b0;
    end
  end

endmodule
