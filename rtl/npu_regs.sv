// Control and status registers, descriptors, weight staging and the weight window.
module npu_regs #(
  parameter int COLUMNS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         access_valid,
  input  logic         access_write,
  input  logic [15:2]  access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic         access_error,
  output logic [31:0]  access_rdata,
  output logic         window_busy,

  input  logic         frame_lock,
  input  logic         take_ready,
  input  logic         frame_take,
  input  logic         map_error,
  input  logic         desc_error,
  input  logic         hidden_written,
  input  logic         map_seen,
  input  logic         frame_done,
  input  logic [31:0]  frame_cycles,

  output logic         ctrl_enable,
  output logic         clear_request,
  output logic         hidden_valid,
  output logic [767:0] descriptors,
  output logic         irq,

  output logic [3:0]   wmem_ce,
  output logic         wmem_we,
  output logic [7:0]   wmem_addr,
  output logic [255:0] wmem_wdata,
  input  logic [255:0] wmem_rdata0,
  input  logic [255:0] wmem_rdata1,
  input  logic [255:0] wmem_rdata2,
  input  logic [255:0] wmem_rdata3
);

  localparam logic [31:0] BLOCK_ID = 32'hBA1C_0001;
  localparam logic [31:0] DESC_WORD0_MASK = 32'h003F_331F;
  localparam logic [31:0] DESC_WORD2_MASK = 32'h03FF_03FF;

  logic        regs_clk;
  logic        regs_enable;
  logic        staging_clk;
  logic        staging_enable;

  // ACCESS STAGE
  logic        stage_valid_q;
  logic        stage_write_q;
  logic [15:2] stage_addr_q;
  logic [31:0] stage_wdata_q;
  logic [3:0]  wmem_ce_q;
  logic        wmem_we_q;
  logic        read_pending_q;
  // RESPONSE STAGE
  // The response is registered here, beside the read multiplexers, so that the
  // path to the bridge starts from a register: the weight window's 32-to-1 lane
  // select and the descriptor select end in this unit.
  logic        response_valid_q;
  logic        response_error_q;
  logic [31:0] response_rdata_q;
  logic        done_d;
  logic        error_d;
  logic [31:0] rdata_d;

  // REGISTERS
  logic        enable_q;
  logic        clear_pending_q;
  logic        clear_write;
  logic        clear_taken;
  logic        hidden_valid_q;
  logic [2:0]  irq_status_q;
  logic [2:0]  irq_enable_q;
  logic        irq_q;
  logic [31:0] frame_count_q;
  logic [31:0] frame_cycles_q;
  logic [31:0] desc_word0_q [0:7];
  logic [31:0] desc_word1_q [0:7];
  logic [31:0] desc_word2_q [0:7];
  logic [223:0] staging_q;

  // DECODE
  logic        is_base;
  logic        is_desc;
  logic        is_window;
  logic        refused;
  logic        base_write;
  logic        desc_write;
  logic        window_access;
  logic        window_commit;
  logic        staging_write;
  logic [2:0]  base_index;
  logic [2:0]  desc_index;
  logic [1:0]  desc_word;
  logic [1:0]  window_macro;
  logic [2:0]  window_lane;
  logic [31:0] base_rdata;
  logic [31:0] desc_rdata;
  logic [255:0] window_word;
  logic [31:0] window_rdata;

  assign is_base = stage_addr_q[15:5] == '0;
  assign is_desc = stage_addr_q[15:7] == 9'b0000_0001_0;
  assign is_window = stage_addr_q[15];
  assign base_index = stage_addr_q[4:2];
  assign desc_index = stage_addr_q[6:4];
  assign desc_word = stage_addr_q[3:2];
  assign window_macro = stage_addr_q[14:13];
  assign window_lane = stage_addr_q[4:2];

  // Busy is taken once, here, in the cycle that performs the access.
  assign refused = ~(is_base | is_desc | is_window) | ((is_desc | is_window) & frame_lock);
  assign base_write = stage_valid_q & stage_write_q & is_base & ~refused;
  assign desc_write = stage_valid_q & stage_write_q & is_desc & ~refused;
  assign window_access = stage_valid_q & is_window & ~refused & (~stage_write_q | window_lane == 3'd7);
  assign window_commit = window_access & stage_write_q;
  assign staging_write = stage_valid_q & stage_write_q & is_window & ~refused & window_lane != 3'd7;

  // CLOCK GATES
  assign regs_enable = rst | access_valid | stage_valid_q | (|wmem_ce_q) | read_pending_q | response_valid_q |
                       take_ready | map_error | desc_error | hidden_written | frame_done;
  assign staging_enable = rst | staging_write;

  npu_clock_gate u_regs_gate (
    .clk         (clk),
    .enable      (regs_enable),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  npu_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_enable),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  // ACCESS PIPELINE
  always_ff @(posedge regs_clk) begin
    if (rst) begin
      stage_valid_q <= 1'b0;
      wmem_ce_q <= '0;
      wmem_we_q <= 1'b0;
      read_pending_q <= 1'b0;
    end else begin
      stage_valid_q <= access_valid;
      wmem_ce_q <= '0;
      if (window_access) begin
        wmem_ce_q[window_macro] <= 1'b1;
      end
      wmem_we_q <= window_commit;
      read_pending_q <= (|wmem_ce_q) & ~wmem_we_q;
    end
  end

  // The held pclk data crosses here, qualified by the synchronised request.
  always_ff @(posedge regs_clk) begin
    if (access_valid) begin
      stage_write_q <= access_write;
      stage_addr_q <= access_addr;
      stage_wdata_q <= access_wdata;
    end
  end

  // A weight-window access owns the weight macros from the edge that performs it to the
  // edge that registers its read data; the frame start waits for it.
  assign window_busy = (|wmem_ce_q) | read_pending_q;

  // CONTROL AND INTERRUPT
  logic [2:0] irq_status_d;
  logic [2:0] irq_enable_d;
  logic       ctrl_write;
  logic       irq_status_write;
  logic       irq_enable_write;

  assign ctrl_write = base_write & base_index == 3'd2;
  assign irq_status_write = base_write & base_index == 3'd4;
  assign irq_enable_write = base_write & base_index == 3'd5;
  assign clear_write = ctrl_write & stage_wdata_q[1];
  // The edge that takes a frame takes the clear, a clear performed at that edge included.
  assign clear_taken = frame_take & (clear_pending_q | clear_write);

  always_comb begin
    irq_status_d = irq_status_q;
    if (irq_status_write) begin
      irq_status_d = irq_status_q & ~stage_wdata_q[2:0];
    end
    irq_status_d = irq_status_d | {desc_error, map_error, frame_done};
    irq_enable_d = irq_enable_q;
    if (irq_enable_write) begin
      irq_enable_d = stage_wdata_q[2:0];
    end
  end

  always_ff @(posedge regs_clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      clear_pending_q <= 1'b0;
      hidden_valid_q <= 1'b0;
      irq_status_q <= '0;
      irq_enable_q <= '0;
      irq_q <= 1'b0;
      frame_count_q <= '0;
      frame_cycles_q <= '0;
    end else begin
      if (ctrl_write) begin
        enable_q <= stage_wdata_q[0];
      end
      if (frame_take) begin
        clear_pending_q <= 1'b0;
      end else if (clear_write) begin
        clear_pending_q <= 1'b1;
      end
      if (hidden_written) begin
        hidden_valid_q <= 1'b1;
      end else if (clear_taken) begin
        hidden_valid_q <= 1'b0;
      end
      irq_status_q <= irq_status_d;
      irq_enable_q <= irq_enable_d;
      irq_q <= |(irq_status_d & irq_enable_d);
      if (frame_done) begin
        frame_count_q <= frame_count_q + 32'd1;
        frame_cycles_q <= frame_cycles;
      end
    end
  end

  assign ctrl_enable = enable_q;
  assign clear_request = clear_pending_q | clear_write;
  assign hidden_valid = hidden_valid_q;
  assign irq = irq_q;

  // DESCRIPTORS
  always_ff @(posedge regs_clk) begin
    if (rst) begin
      for (int d = 0; d < 8; d++) begin
        desc_word0_q[d] <= '0;
        desc_word1_q[d] <= '0;
        desc_word2_q[d] <= '0;
      end
    end else if (desc_write) begin
      case (desc_word)
        2'd0: desc_word0_q[desc_index] <= stage_wdata_q & DESC_WORD0_MASK;
        2'd1: desc_word1_q[desc_index] <= stage_wdata_q;
        2'd2: desc_word2_q[desc_index] <= stage_wdata_q & DESC_WORD2_MASK;
        default: ;
      endcase
    end
  end

  for (genvar d = 0; d < 8; d++) begin : g_descriptor
    assign descriptors[96*d +: 96] = {desc_word2_q[d], desc_word1_q[d], desc_word0_q[d]};
  end

  // WEIGHT STAGING
  // The staging gate opens only for a lane write, so the gate is the write enable here.
  always_ff @(posedge staging_clk) begin
    if (rst) begin
      staging_q <= '0;
    end else begin
      for (int l = 0; l < 7; l++) begin
        if (window_lane == 3'(l)) begin
          staging_q[32*l +: 32] <= stage_wdata_q;
        end
      end
    end
  end

  // WEIGHT WINDOW
  // The address and commit data come straight from the access stage, which holds until
  // the response has been taken.
  assign wmem_ce = wmem_ce_q & {4{~rst}};
  assign wmem_we = wmem_we_q;
  assign wmem_addr = stage_addr_q[12:5];
  assign wmem_wdata = {stage_wdata_q, staging_q};

  always_comb begin
    case (window_macro)
      2'd0: window_word = wmem_rdata0;
      2'd1: window_word = wmem_rdata1;
      2'd2: window_word = wmem_rdata2;
      default: window_word = wmem_rdata3;
    endcase
    window_rdata = window_word[32*window_lane +: 32];
  end

  // READ DATA
  always_comb begin
    case (base_index)
      3'd0: base_rdata = BLOCK_ID;
      3'd1: base_rdata = {8'd0, 8'd8, 8'd4, 8'(COLUMNS)};
      3'd2: base_rdata = {30'd0, clear_pending_q, enable_q};
      3'd3: base_rdata = {29'd0, hidden_valid_q, map_seen & ~clear_pending_q, frame_lock};
      3'd4: base_rdata = {29'd0, irq_status_q};
      3'd5: base_rdata = {29'd0, irq_enable_q};
      3'd6: base_rdata = frame_count_q;
      default: base_rdata = frame_cycles_q;
    endcase
    case (desc_word)
      2'd0: desc_rdata = desc_word0_q[desc_index];
      2'd1: desc_rdata = desc_word1_q[desc_index];
      2'd2: desc_rdata = desc_word2_q[desc_index];
      default: desc_rdata = '0;
    endcase
  end

  // RESPONSE
  always_comb begin
    done_d = 1'b0;
    error_d = 1'b0;
    rdata_d = '0;
    if (read_pending_q) begin
      done_d = 1'b1;
      rdata_d = window_rdata;
    end else if ((|wmem_ce_q) && wmem_we_q) begin
      done_d = 1'b1;
    end else if (stage_valid_q && !window_access) begin
      done_d = 1'b1;
      error_d = refused;
      if (!stage_write_q && !refused) begin
        rdata_d = is_desc ? desc_rdata : base_rdata;
      end
    end
  end

  always_ff @(posedge regs_clk) begin
    if (rst) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= done_d;
    end
  end

  always_ff @(posedge regs_clk) begin
    if (done_d) begin
      response_error_q <= error_d;
      response_rdata_q <= rdata_d;
    end
  end

  assign access_done = response_valid_q;
  assign access_error = response_error_q;
  assign access_rdata = response_rdata_q;

endmodule
