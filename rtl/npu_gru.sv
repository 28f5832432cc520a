// GRU element step over the 48 hidden units, four elements per GRU memory word.
module npu_gru (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        hidden_zero,
  output logic        busy,
  output logic        done,
  output logic        mem_ce,
  output logic        mem_we,
  output logic [6:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,
  output logic        act_we,
  output logic [7:0]  act_addr,
  output logic [63:0] act_wdata
);

  localparam int ELEMENTS = 4;
  localparam int GROUPS = 12;
  localparam int SLOT_CYCLES = 20;
  localparam int LAST_SLOT = GROUPS + 1;

  // GRU memory words
  localparam logic [6:0] HIDDEN_BASE = 7'd0;
  localparam logic [6:0] RESET_BASE = 7'd16;
  localparam logic [6:0] UPDATE_BASE = 7'd28;
  localparam logic [6:0] NEW_X_BASE = 7'd40;
  localparam logic [6:0] NEW_H_BASE = 7'd52;
  localparam logic [7:0] ACT_HIDDEN_BASE = 8'd250;

  // Multiplier operations
  localparam logic [2:0] OP_SIGMOID_R = 3'd0;
  localparam logic [2:0] OP_SIGMOID_Z = 3'd1;
  localparam logic [2:0] OP_RESET_H = 3'd2;
  localparam logic [2:0] OP_TANH = 3'd3;
  localparam logic [2:0] OP_UPDATE = 3'd4;

  // Read kinds
  localparam logic [2:0] READ_NONE = 3'd0;
  localparam logic [2:0] READ_RESET = 3'd1;
  localparam logic [2:0] READ_UPDATE = 3'd2;
  localparam logic [2:0] READ_NEW_H = 3'd3;
  localparam logic [2:0] READ_NEW_X = 3'd4;
  localparam logic [2:0] READ_HIDDEN = 3'd5;

  // KNOT TABLES
  function automatic logic [11:0] sigmoid_knot(logic [4:0] index);
    case (index)
      5'd0:    sigmoid_knot = 12'd1;
      5'd1:    sigmoid_knot = 12'd4;
      5'd2:    sigmoid_knot = 12'd10;
      5'd3:    sigmoid_knot = 12'd27;
      5'd4:    sigmoid_knot = 12'd74;
      5'd5:    sigmoid_knot = 12'd194;
      5'd6:    sigmoid_knot = 12'd488;
      5'd7:    sigmoid_knot = 12'd1102;
      5'd8:    sigmoid_knot = 12'd2048;
      5'd9:    sigmoid_knot = 12'd2994;
      5'd10:   sigmoid_knot = 12'd3608;
      5'd11:   sigmoid_knot = 12'd3902;
      5'd12:   sigmoid_knot = 12'd4022;
      5'd13:   sigmoid_knot = 12'd4069;
      5'd14:   sigmoid_knot = 12'd4086;
      5'd15:   sigmoid_knot = 12'd4092;
      default: sigmoid_knot = 12'd4095;
    endcase
  endfunction

  function automatic logic signed [12:0] tanh_knot(logic [4:0] index);
    case (index)
      5'd0:    tanh_knot = -13'sd4093;
      5'd1:    tanh_knot = -13'sd4089;
      5'd2:    tanh_knot = -13'sd4076;
      5'd3:    tanh_knot = -13'sd4041;
      5'd4:    tanh_knot = -13'sd3949;
      5'd5:    tanh_knot = -13'sd3707;
      5'd6:    tanh_knot = -13'sd3119;
      5'd7:    tanh_knot = -13'sd1893;
      5'd8:    tanh_knot = 13'sd0;
      5'd9:    tanh_knot = 13'sd1893;
      5'd10:   tanh_knot = 13'sd3119;
      5'd11:   tanh_knot = 13'sd3707;
      5'd12:   tanh_knot = 13'sd3949;
      5'd13:   tanh_knot = 13'sd4041;
      5'd14:   tanh_knot = 13'sd4076;
      5'd15:   tanh_knot = 13'sd4089;
      default: tanh_knot = 13'sd4093;
    endcase
  endfunction

  function automatic logic signed [15:0] saturate_16(logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate_16 = 16'sh7fff;
    end else if (value < -19'sd32768) begin
      saturate_16 = 16'sh8000;
    end else begin
      saturate_16 = value[15:0];
    end
  endfunction

  // SCHEDULE
  // Slot s issues group s - 1 into the multiplier, reads group s and writes group s - 2.
  logic       busy_q;
  logic       done_q;
  logic [3:0] slot_q;
  logic [4:0] phase_q;
  logic       issue_slot;
  logic       read_slot;
  logic       write_slot;
  logic [3:0] write_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      done_q <= busy_q && slot_q == 4'(LAST_SLOT) && phase_q == 5'd4;
      if (start && !busy_q) begin
        busy_q <= 1'b1;
      end else if (done_q) begin
        busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy_q) begin
      slot_q <= 4'd0;
      phase_q <= 5'd13;
    end else if (busy_q && phase_q == 5'(SLOT_CYCLES - 1)) begin
      slot_q <= slot_q + 4'd1;
      phase_q <= 5'd0;
    end else if (busy_q) begin
      phase_q <= phase_q + 5'd1;
    end
  end

  assign issue_slot = busy_q && slot_q >= 4'd1 && slot_q <= 4'(GROUPS);
  assign read_slot = busy_q && slot_q < 4'(GROUPS);
  assign write_slot = busy_q && slot_q >= 4'd2;
  assign write_group = slot_q - 4'd2;
  assign busy = busy_q;
  assign done = done_q;

  // ELEMENT REGISTERS
  logic signed [15:0] reset_sum_q  [ELEMENTS];
  logic signed [15:0] update_sum_q [ELEMENTS];
  logic signed [15:0] new_x_q      [ELEMENTS];
  logic signed [15:0] new_h_q      [ELEMENTS];
  logic signed [15:0] hidden_q     [ELEMENTS];
  logic signed [15:0] reset_gate_q [ELEMENTS];
  logic signed [15:0] update_gate_q[ELEMENTS];
  logic signed [15:0] candidate_q  [ELEMENTS];  // u, the tanh input
  logic signed [15:0] new_gate_q   [ELEMENTS];  // n
  logic signed [15:0] next_hidden_q[ELEMENTS];  // h'

  // MEMORY REQUESTS
  logic [2:0]  read_kind;
  logic [6:0]  read_addr;
  logic        mem_ce_q;
  logic        mem_we_q;
  logic [6:0]  mem_addr_q;
  logic [63:0] mem_wdata_q;
  logic [2:0]  request_kind_q;
  logic [2:0]  return_kind_q;
  logic        hidden_zero_q;
  logic [7:0]  hidden_int8 [ELEMENTS];
  logic [31:0] act_low_q;
  logic        act_we_q;
  logic [7:0]  act_addr_q;
  logic [63:0] act_wdata_q;

  always_comb begin
    read_kind = READ_NONE;
    read_addr = 7'd0;
    if (read_slot) begin
      case (phase_q)
        5'd13: begin
          read_kind = READ_RESET;
          read_addr = RESET_BASE + 7'(slot_q);
        end
        5'd14: begin
          read_kind = READ_UPDATE;
          read_addr = UPDATE_BASE + 7'(slot_q);
        end
        5'd15: begin
          read_kind = READ_NEW_H;
          read_addr = NEW_H_BASE + 7'(slot_q);
        end
        5'd16: begin
          read_kind = READ_NEW_X;
          read_addr = NEW_X_BASE + 7'(slot_q);
        end
        5'd17: begin
          read_kind = READ_HIDDEN;
          read_addr = HIDDEN_BASE + 7'(slot_q);
        end
        default: begin
          read_kind = READ_NONE;
        end
      endcase
    end
  end

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_int8
    logic signed [10:0] scaled;
    assign scaled = next_hidden_q[e][15:5];
    assign hidden_int8[e] = scaled > 11'sd127 ? 8'h7f : scaled < -11'sd128 ? 8'h80 : scaled[7:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce_q <= 1'b0;
      mem_we_q <= 1'b0;
      act_we_q <= 1'b0;
      request_kind_q <= READ_NONE;
      return_kind_q <= READ_NONE;
    end else begin
      mem_ce_q <= 1'b0;
      mem_we_q <= 1'b0;
      act_we_q <= 1'b0;
      if (write_slot && phase_q == 5'd3) begin
        mem_ce_q <= 1'b1;
        mem_we_q <= 1'b1;
        act_we_q <= write_group[0];
      end else if (read_kind != READ_NONE) begin
        mem_ce_q <= !(read_kind == READ_HIDDEN && hidden_zero);
      end
      request_kind_q <= read_kind;
      return_kind_q <= request_kind_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_kind == READ_HIDDEN) begin
      hidden_zero_q <= hidden_zero;
    end
    if (write_slot && phase_q == 5'd3) begin
      mem_addr_q <= HIDDEN_BASE + 7'(write_group);
      mem_wdata_q <= {next_hidden_q[3], next_hidden_q[2], next_hidden_q[1], next_hidden_q[0]};
      act_addr_q <= ACT_HIDDEN_BASE + 8'(write_group[3:1]);
      act_wdata_q <= {hidden_int8[3], hidden_int8[2], hidden_int8[1], hidden_int8[0], act_low_q};
      if (!write_group[0]) begin
        act_low_q <= {hidden_int8[3], hidden_int8[2], hidden_int8[1], hidden_int8[0]};
      end
    end else if (read_kind != READ_NONE) begin
      mem_addr_q <= read_addr;
    end
  end

  assign mem_ce = mem_ce_q;
  assign mem_we = mem_we_q;
  assign mem_addr = mem_addr_q;
  assign mem_wdata = mem_wdata_q;
  assign act_we = act_we_q;
  assign act_addr = act_addr_q;
  assign act_wdata = act_wdata_q;

  // READ DATA
  always_ff @(posedge clk) begin
    for (int e = 0; e < ELEMENTS; e++) begin
      case (return_kind_q)
        READ_RESET:  reset_sum_q[e] <= mem_rdata[16*e +: 16];
        READ_UPDATE: update_sum_q[e] <= mem_rdata[16*e +: 16];
        READ_NEW_H:  new_h_q[e] <= mem_rdata[16*e +: 16];
        READ_NEW_X:  new_x_q[e] <= mem_rdata[16*e +: 16];
        READ_HIDDEN: hidden_q[e] <= hidden_zero_q ? 16'sd0 : mem_rdata[16*e +: 16];
        default: ;
      endcase
    end
  end

  // MULTIPLIER ISSUE
  // Each four-cycle phase issues one operation for the four elements of a word. A result is
  // written back four cycles after its issue, in time for the next operation on that element.
  logic [2:0]         issue_op;
  logic [1:0]         issue_element;
  logic signed [15:0] sigmoid_input;
  logic [4:0]         sigmoid_segment;
  logic signed [15:0] tanh_clamped;
  logic [14:0]        tanh_offset;
  logic [4:0]         tanh_segment;
  logic signed [16:0] operand_a;
  logic signed [12:0] operand_b;
  logic signed [15:0] operand_base;
  logic               mult_valid_q;
  logic [2:0]         mult_op_q;
  logic [1:0]         mult_element_q;
  logic signed [16:0] mult_a_q;
  logic signed [12:0] mult_b_q;
  logic signed [15:0] mult_base_q;

  assign issue_op = 3'(phase_q[4:2]);
  assign issue_element = phase_q[1:0];

  always_comb begin
    sigmoid_input = update_sum_q[issue_element];
    if (issue_op == OP_SIGMOID_R) begin
      sigmoid_input = reset_sum_q[issue_element];
    end
    sigmoid_segment = {1'b0, ~sigmoid_input[15], sigmoid_input[14:12]};

    tanh_clamped = candidate_q[issue_element];
    if (tanh_clamped < -16'sd16384) begin
      tanh_clamped = -16'sd16384;
    end else if (tanh_clamped > 16'sd16383) begin
      tanh_clamped = 16'sd16383;
    end
    tanh_offset = 15'(tanh_clamped + 16'sd16384);
    tanh_segment = {1'b0, tanh_offset[14:11]};

    case (issue_op)
      OP_SIGMOID_R, OP_SIGMOID_Z: begin
        operand_a = 17'(sigmoid_knot(sigmoid_segment + 5'd1)) - 17'(sigmoid_knot(sigmoid_segment));
        operand_b = {1'b0, sigmoid_input[11:0]};
        operand_base = 16'(sigmoid_knot(sigmoid_segment));
      end
      OP_RESET_H: begin
        operand_a = 17'(new_h_q[issue_element]);
        operand_b = reset_gate_q[issue_element][12:0];
        operand_base = new_x_q[issue_element];
      end
      OP_TANH: begin
        operand_a = 17'(tanh_knot(tanh_segment + 5'd1)) - 17'(tanh_knot(tanh_segment));
        operand_b = {2'b00, tanh_offset[10:0]};
        operand_base = 16'(tanh_knot(tanh_segment));
      end
      default: begin
        operand_a = 17'(hidden_q[issue_element]) - 17'(new_gate_q[issue_element]);
        operand_b = update_gate_q[issue_element][12:0];
        operand_base = new_gate_q[issue_element];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mult_valid_q <= 1'b0;
    end else begin
      mult_valid_q <= issue_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_slot) begin
      mult_op_q <= issue_op;
      mult_element_q <= issue_element;
      mult_a_q <= operand_a;
      mult_b_q <= operand_b;
      mult_base_q <= operand_base;
    end
  end

  // MULTIPLIER STAGE 1
  // The multiplier is 17 x 13 bits signed, because h - n needs 17 bits and the gates reach 4094.
  logic               partial_valid_q;
  logic [2:0]         partial_op_q;
  logic [1:0]         partial_element_q;
  logic signed [15:0] partial_base_q;
  logic signed [23:0] partial_low_q;
  logic signed [23:0] partial_high_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= mult_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (mult_valid_q) begin
      partial_op_q <= mult_op_q;
      partial_element_q <= mult_element_q;
      partial_base_q <= mult_base_q;
      partial_low_q <= mult_a_q * $signed({1'b0, mult_b_q[5:0]});
      partial_high_q <= mult_a_q * $signed(mult_b_q[12:6]);
    end
  end

  // MULTIPLIER STAGE 2
  logic               product_valid_q;
  logic [2:0]         product_op_q;
  logic [1:0]         product_element_q;
  logic signed [15:0] product_base_q;
  logic signed [29:0] product_q;
  // The writeback's shift and saturation selects, decoded a stage early so that
  // the writeback adder starts from a register.
  logic               product_tanh_q;
  logic               product_reset_h_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= partial_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid_q) begin
      product_op_q <= partial_op_q;
      product_tanh_q <= partial_op_q == OP_TANH;
      product_reset_h_q <= partial_op_q == OP_RESET_H;
      product_element_q <= partial_element_q;
      product_base_q <= partial_base_q;
      product_q <= (30'(partial_high_q) <<< 6) + 30'(partial_low_q);
    end
  end

  // WRITEBACK
  logic signed [18:0] scaled_product;
  logic signed [18:0] term;
  logic signed [15:0] result;

  always_comb begin
    scaled_product = product_tanh_q ? 19'(product_q >>> 11) : 19'(product_q >>> 12);
    term = scaled_product;
    if (product_reset_h_q) begin
      term = 19'(saturate_16(scaled_product));
    end
    result = saturate_16(19'(product_base_q) + term);
  end

  always_ff @(posedge clk) begin
    if (product_valid_q) begin
      case (product_op_q)
        OP_SIGMOID_R: reset_gate_q[product_element_q] <= result;
        OP_SIGMOID_Z: update_gate_q[product_element_q] <= result;
        OP_RESET_H:   candidate_q[product_element_q] <= result;
        OP_TANH:      new_gate_q[product_element_q] <= result;
        OP_UPDATE:    next_hidden_q[product_element_q] <= result;
        default: ;
      endcase
    end
  end

endmodule
