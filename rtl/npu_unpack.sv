// Map stream receiver that pairs beats into map words, rotates the buffers and requests frames.
module npu_unpack (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         map_tvalid,
  output logic         map_tready,
  input  logic [63:0]  map_tdata,
  input  logic         map_tlast,

  input  logic         ctrl_enable,
  input  logic         clear_request,
  input  logic         hidden_valid,
  input  logic         frame_lock,
  input  logic         window_busy,
  output logic         map_error,

  output logic         map_we,
  output logic [1:0]   map_buffer,
  output logic [7:0]   map_addr,
  output logic [127:0] map_wdata,

  output logic         take_ready,
  output logic         frame_take,
  output logic         start_pending,
  output logic         frame_start,
  output logic [1:0]   current_buffer,
  output logic [1:0]   previous_buffer,
  output logic         previous_valid,
  output logic         map_seen,
  output logic         hidden_zero
);

  localparam logic [8:0] FINAL_BEAT = 9'd383;

  logic         unpack_clk;
  logic         unpack_enable;
  logic         valid_seen_q;

  // STREAM STATE
  logic         ready_q;
  logic [8:0]   beat_q;
  logic         resync_q;          // discarding up to the next TLAST
  logic         keep_q;            // ENABLE sample for the final beat
  logic [63:0]  low_half_q;
  logic         map_error_q;

  // WRITE STAGE
  logic         write_valid_q;
  logic [1:0]   write_buffer_q;
  logic [7:0]   write_addr_q;
  logic [127:0] write_data_q;

  // BUFFERS AND FRAME REQUEST
  logic [1:0]   arriving_q;
  logic [1:0]   current_q;
  logic [1:0]   previous_q;
  logic         start_pending_q;
  logic         frame_start_q;
  logic         previous_valid_q;
  logic         map_seen_q;                  // a map has been kept since reset
  logic         hidden_zero_q;

  // WAKE SAMPLE
  // This flop runs on the root clock and opens the gate one cycle after the first valid.
  // map_tready rises one cycle later, when the unit already has its clock.
  always_ff @(posedge clk) begin
    valid_seen_q <= map_tvalid;
  end

  assign unpack_enable = rst | valid_seen_q | ready_q | write_valid_q | map_error_q |
                         start_pending_q | frame_start_q;

  npu_clock_gate u_unpack_gate (
    .clk         (clk),
    .enable      (unpack_enable),
    .test_enable (scan_en),
    .gated_clk   (unpack_clk)
  );

  // BEAT ACCOUNTING
  logic       accept;
  logic       final_beat;
  logic       early_last;
  logic       missing_last;
  logic       final_ready;
  logic       map_kept;
  logic [8:0] beat_d;
  logic       resync_d;
  logic       hold_final;
  logic       ready_d;

  assign accept = map_tvalid & ready_q;
  assign final_beat = beat_q == FINAL_BEAT;
  assign early_last = accept & ~resync_q & map_tlast & ~final_beat;
  assign missing_last = accept & ~resync_q & ~map_tlast & final_beat;
  // final_ready comes from flops alone, so that it can open the u_regs clock gate for the
  // edge that may take the map.
  assign final_ready = ready_q & ~resync_q & final_beat & keep_q;
  assign map_kept = map_tvalid & map_tlast & final_ready;

  always_comb begin
    beat_d = beat_q;
    resync_d = resync_q;
    if (accept) begin
      if (resync_q) begin
        resync_d = ~map_tlast;
      end else if (map_tlast || final_beat) begin
        beat_d = '0;
        resync_d = ~map_tlast;
      end else begin
        beat_d = beat_q + 9'd1;
      end
    end
  end

  // The final beat waits for the engine only when the map will be kept.
  assign hold_final = beat_d == FINAL_BEAT && !resync_d && ctrl_enable && frame_lock;
  assign ready_d = valid_seen_q & ~hold_final;

  always_ff @(posedge unpack_clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      beat_q <= '0;
      resync_q <= 1'b0;
      keep_q <= 1'b0;
      map_error_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
      beat_q <= beat_d;
      resync_q <= resync_d;
      if (beat_d == FINAL_BEAT) begin
        keep_q <= ctrl_enable;
      end
      map_error_q <= early_last | missing_last;
    end
  end

  assign map_tready = ready_q;
  assign map_error = map_error_q;

  // MAP WORDS
  always_ff @(posedge unpack_clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= accept & ~resync_q & beat_q[0];
    end
  end

  always_ff @(posedge unpack_clk) begin
    if (accept && !beat_q[0]) begin
      low_half_q <= map_tdata;
    end
    if (accept && beat_q[0]) begin
      write_buffer_q <= arriving_q;
      write_addr_q <= beat_q[8:1];
      write_data_q <= {map_tdata, low_half_q};
    end
  end

  assign map_we = write_valid_q;
  assign map_buffer = write_buffer_q;
  assign map_addr = write_addr_q;
  assign map_wdata = write_data_q;

  // ROTATION
  always_ff @(posedge unpack_clk) begin
    if (rst) begin
      arriving_q <= 2'd0;
      current_q <= 2'd1;
      previous_q <= 2'd2;
    end else if (map_kept) begin
      arriving_q <= previous_q;
      current_q <= arriving_q;
      previous_q <= current_q;
    end
  end

  assign current_buffer = current_q;
  assign previous_buffer = previous_q;

  // FRAME START
  // The edge that keeps the map takes the frame: it locks the frame, takes a pending clear
  // (one performed at this edge included) and samples the previous-map and hidden-state
  // flags. The start itself waits only for a weight-window access in flight, which still
  // owns the weight macros.
  always_ff @(posedge unpack_clk) begin
    if (rst) begin
      start_pending_q <= 1'b0;
      frame_start_q <= 1'b0;
      previous_valid_q <= 1'b0;
      map_seen_q <= 1'b0;
      hidden_zero_q <= 1'b1;
    end else begin
      if (map_kept) begin
        start_pending_q <= 1'b1;
      end else if (frame_start_q) begin
        start_pending_q <= 1'b0;
      end
      frame_start_q <= start_pending_q & ~frame_start_q & ~window_busy;
      if (map_kept) begin
        previous_valid_q <= map_seen_q & ~clear_request;
        hidden_zero_q <= ~hidden_valid | clear_request;
        map_seen_q <= 1'b1;
      end
    end
  end

  assign take_ready = final_ready;
  assign frame_take = map_kept;
  assign start_pending = start_pending_q;
  assign frame_start = frame_start_q;
  assign previous_valid = previous_valid_q;
  assign map_seen = map_seen_q;
  assign hidden_zero = hidden_zero_q;

endmodule
