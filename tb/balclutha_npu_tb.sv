`timescale 1ns/1ps

// Self-checking testbench of the Balclutha NPU, driven and checked at its ports.
module balclutha_npu_tb;

  // REGISTER MAP
  localparam logic [15:0] ID_ADDR           = 16'h0000;
  localparam logic [15:0] CONFIG_ADDR       = 16'h0004;
  localparam logic [15:0] CTRL_ADDR         = 16'h0008;
  localparam logic [15:0] STATUS_ADDR       = 16'h000C;
  localparam logic [15:0] IRQ_STATUS_ADDR   = 16'h0010;
  localparam logic [15:0] IRQ_ENABLE_ADDR   = 16'h0014;
  localparam logic [15:0] FRAME_COUNT_ADDR  = 16'h0018;
  localparam logic [15:0] FRAME_CYCLES_ADDR = 16'h001C;
  localparam logic [15:0] DESCRIPTOR_ADDR   = 16'h0100;
  localparam logic [15:0] WINDOW_ADDR       = 16'h8000;

  localparam logic [31:0] ID_VALUE     = 32'hBA1C0001;
  localparam logic [31:0] CONFIG_VALUE = 32'h00080408;

  localparam logic [31:0] ENABLE      = 32'h1;
  localparam logic [31:0] CLEAR_STATE = 32'h2;
  localparam logic [31:0] BUSY           = 32'h1;
  localparam logic [31:0] PREV_MAP_VALID = 32'h2;
  localparam logic [31:0] HIDDEN_VALID   = 32'h4;
  // Latency of the standard network with res_tready held high, from the specification
  localparam longint STANDARD_LATENCY = 8417;

  localparam logic [31:0] FRAME_DONE = 32'h1;
  localparam logic [31:0] MAP_ERROR  = 32'h2;
  localparam logic [31:0] DESC_ERROR = 32'h4;

  localparam logic [31:0] WORD0_FIELDS = 32'h003F331F;
  localparam logic [31:0] WORD2_FIELDS = 32'h03FF03FF;

  localparam int CONV_MAP = 0;
  localparam int CONV     = 1;
  localparam int DENSE    = 2;
  localparam int GRU_N    = 3;

  localparam int BEATS        = 384;
  localparam int RESULT_BEATS = 28;
  localparam int MAX_FRAMES   = 16;
  localparam int WEIGHT_WORDS = 1024;

  localparam int OKAY      = 0;
  localparam int SLVERR    = 1;
  localparam int ABANDONED = 2;

  // CLOCKS AND RESETS
  real    clk_period  = 1.0;
  real    pclk_period = 2.5;
  bit     clocks_running = 0;
  logic   clk     = 0;
  logic   pclk    = 0;
  logic   rst_n   = 0;
  logic   presetn = 0;
  longint clk_cycle = 0;
  int     reset_edges = 0;
  int     apb_reset_edges = 0;
  realtime rst_n_fall_time   = -1.0;
  realtime presetn_fall_time = -1.0;

  initial begin
    wait (clocks_running);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    wait (clocks_running);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) begin
    clk_cycle++;
    reset_edges = rst_n ? 0 : reset_edges + 1;
  end

  always @(posedge pclk)
    apb_reset_edges = presetn ? 0 : apb_reset_edges + 1;

  always @(negedge presetn) presetn_fall_time = $realtime;

  // DESIGN
  logic        map_tvalid = 0;
  wire         map_tready;
  logic [63:0] map_tdata = 0;
  logic        map_tlast = 0;
  wire         res_tvalid;
  logic        res_tready = 0;
  wire  [31:0] res_tdata;
  wire         res_tlast;
  wire         irq;
  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [15:0] paddr = 0;
  logic [31:0] pwdata = 0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic        scan_mode = 0;
  wire  [7:0]  scan_out;

  balclutha_npu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .map_tvalid (map_tvalid),
    .map_tready (map_tready),
    .map_tdata  (map_tdata),
    .map_tlast  (map_tlast),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast),
    .irq        (irq),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b0),
    .scan_mode  (scan_mode),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // RUN CONTROL
  string   test_name;
  int      seed = 1;
  bit      failed = 0;
  realtime watchdog_ns = 1.5e6;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (test %s, %0.3f ns, clk cycle %0d)", reason, test_name, $realtime, clk_cycle);
    end
    $finish;
  endtask

  initial begin
    wait (clocks_running);
    forever begin
      #10000;
      if ($realtime > watchdog_ns)
        fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    end
  end

  // TEST DATA
  localparam string CASES = "tests/cases";
  string        case_name;
  int           case_frames = 0;
  logic [255:0] weight_image [WEIGHT_WORDS];
  logic [31:0]  descriptor_image [24];
  logic [63:0]  map_image [MAX_FRAMES * BEATS];
  logic [31:0]  result_image [MAX_FRAMES * RESULT_BEATS];
  logic [31:0]  frames_word [1];
  logic [31:0]  clear_image [MAX_FRAMES];
  bit           weight_used [WEIGHT_WORDS];
  int           last_descriptor = 0;

  function automatic int count_lines(input string path);
    int    file;
    int    lines = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    while ($fgets(line, file) > 0)
      if (line.len() > 1 && line[0] != "/")
        lines++;
    $fclose(file);
    return lines;
  endfunction

  task automatic need_lines(input string path, input int expected);
    int found;
    found = count_lines(path);
    if (found < 0)
      fail($sformatf("cannot open %s", path));
    if (found != expected)
      fail($sformatf("%s has %0d lines, expected %0d", path, found, expected));
  endtask

  function automatic int field(input logic [31:0] word, input int low, input int width);
    return int'((word >> low) & ((32'd1 << width) - 1));
  endfunction

  function automatic logic [31:0] with_field(input logic [31:0] word, input int low, input int width, input int value);
    logic [31:0] mask;
    mask = ((32'd1 << width) - 1) << low;
    return (word & ~mask) | ((32'(value) << low) & mask);
  endfunction

  function automatic int reduction_cycles(input int kind, input int source_words);
    case (kind)
      CONV_MAP: return 14;
      CONV:     return 18 * source_words;
      DENSE:    return 2 * source_words;
      default:  return source_words;
    endcase
  endfunction

  // Weight and parameter words that the case's descriptors read.
  task automatic find_usage();
    int kind;
    int passes;
    int weights;
    int parameters;
    int weight_base;
    int parameter_base;
    last_descriptor = -1;
    for (int word = 0; word < WEIGHT_WORDS; word++)
      weight_used[word] = 0;
    for (int d = 0; d < 8 && last_descriptor < 0; d++) begin
      kind = field(descriptor_image[3 * d], 0, 2);
      passes = field(descriptor_image[3 * d + 1], 24, 8);
      weights = passes * reduction_cycles(kind, field(descriptor_image[3 * d + 1], 16, 8));
      parameters = passes + (passes + 1) / 2;
      weight_base = field(descriptor_image[3 * d + 2], 0, 10);
      parameter_base = field(descriptor_image[3 * d + 2], 16, 10);
      for (int word = weight_base; word < weight_base + weights && word < WEIGHT_WORDS; word++)
        weight_used[word] = 1;
      for (int word = parameter_base; word < parameter_base + parameters && word < WEIGHT_WORDS; word++)
        weight_used[word] = 1;
      if (field(descriptor_image[3 * d], 4, 1))
        last_descriptor = d;
    end
    if (last_descriptor < 0)
      fail($sformatf("case %s has no descriptor with LAST", case_name));
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {CASES, "/", name, "/"};
    need_lines({folder, "frames.hex"}, 1);
    $readmemh({folder, "frames.hex"}, frames_word);
    case_frames = int'(frames_word[0]);
    if (case_frames < 1 || case_frames > MAX_FRAMES)
      fail($sformatf("case %s has %0d frames", name, case_frames));
    need_lines({folder, "weights.hex"}, WEIGHT_WORDS);
    need_lines({folder, "descriptors.hex"}, 24);
    need_lines({folder, "maps.hex"}, case_frames * BEATS);
    need_lines({folder, "results.hex"}, case_frames * RESULT_BEATS);
    need_lines({folder, "clear.hex"}, case_frames);
    $readmemh({folder, "weights.hex"}, weight_image);
    $readmemh({folder, "descriptors.hex"}, descriptor_image);
    $readmemh({folder, "maps.hex"}, map_image);
    $readmemh({folder, "results.hex"}, result_image);
    $readmemh({folder, "clear.hex"}, clear_image);
    case_name = name;
    find_usage();
    $display("case %s: %0d frames", name, case_frames);
  endtask

  function automatic int first_unused_word();
    for (int word = WEIGHT_WORDS - 1; word >= 0; word--)
      if (!weight_used[word])
        return word;
    return -1;
  endfunction

  function automatic int find_descriptor(input int kind);
    for (int d = 0; d <= last_descriptor; d++)
      if (field(descriptor_image[3 * d], 0, 2) == kind)
        return d;
    return -1;
  endfunction

  function automatic logic [15:0] descriptor_address(input int d, input int word);
    return DESCRIPTOR_ADDR + 16'(16 * d + 4 * word);
  endfunction

  function automatic logic [15:0] window_address(input int word, input int lane);
    return WINDOW_ADDR | 16'(word << 5) | 16'(lane << 2);
  endfunction

  // APB MASTER
  bit          apb_owned = 0;
  realtime     apb_free_at = -1.0;
  realtime     apb_setup_time = 0.0;
  realtime     apb_done_time = 0.0;
  int          apb_longest = 0;             // pclk cycles, setup to completing edge
  logic [2:0]  irq_enable_shadow = '0;
  bit          irq_enable_known = 1;
  bit          irq_enable_settling = 0;

  function automatic string status_name(input int status);
    return status == OKAY ? "OKAY" : status == SLVERR ? "PSLVERR" : "abandoned";
  endfunction

  always @(negedge pclk)
    if (apb_reset_edges >= 3 && (pready || pslverr))
      fail($sformatf("in presetn pready %b pslverr %b", pready, pslverr));

  // One process drives the pins, so that a transfer is not copied into every caller. A transfer is abandoned
  // when presetn falls between its setup and its completing edge.
  bit          apb_request = 0;
  bit          apb_request_write = 0;
  logic [15:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_response_data = '0;
  int          apb_response_status = 0;

  initial begin
    int      waited;
    realtime setup;
    bit      enable_write;
    wait (clocks_running);
    forever begin
      wait (apb_request);
      if ($realtime != apb_free_at)
        @(negedge pclk);
      while (!presetn)
        @(negedge pclk);

      enable_write = apb_request_write && (apb_request_address & 16'hFFFC) == IRQ_ENABLE_ADDR;
      if (enable_write)
        irq_enable_settling = 1;
      setup = $realtime;
      psel = 1;
      penable = 0;
      pwrite = apb_request_write;
      paddr = apb_request_address;
      pwdata = apb_request_write ? apb_request_data : $urandom;
      @(negedge pclk);

      penable = 1;
      apb_response_status = ABANDONED;
      apb_response_data = 'x;
      waited = 0;
      forever begin
        if (!presetn || presetn_fall_time >= setup)
          break;
        if (pready) begin
          apb_response_data = prdata;
          apb_response_status = pslverr ? SLVERR : OKAY;
          @(negedge pclk);
          if (presetn_fall_time >= setup)
            apb_response_status = ABANDONED;
          break;
        end
        @(negedge pclk);
        waited++;
        if (waited > 2000)
          fail($sformatf("APB access to %h gets no PREADY", apb_request_address));
      end

      // A transfer near a reset of the clk domain may wait for its synchroniser, so only others are bounded.
      if (waited + 2 > apb_longest && rst_n_fall_time < setup - 200.0) begin
        apb_longest = waited + 2;
        if (apb_longest > 12)
          fail($sformatf("APB access to %h takes %0d pclk cycles", apb_request_address, apb_longest));
      end
      psel = 0;
      penable = 0;
      pwrite = 0;
      paddr = 16'($urandom);
      apb_setup_time = setup;
      apb_done_time = $realtime - pclk_period / 2.0;
      apb_free_at = $realtime;
      if (enable_write) begin
        if (apb_response_status == OKAY)
          irq_enable_shadow = apb_request_data[2:0];
        irq_enable_known = apb_response_status != ABANDONED;
        irq_enable_settling = 0;
      end
      apb_request = 0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output int status);
    while (apb_owned)
      @(negedge pclk);
    apb_owned = 1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request = 1;
    wait (!apb_request);
    read_data = apb_response_data;
    status = apb_response_status;
    apb_owned = 0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int          status;
    apb_transfer(1, address, data, unused, status);
    if (status != OKAY)
      fail($sformatf("APB write of %h to %h completes with %s", data, address, status_name(status)));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    int status;
    apb_transfer(0, address, 0, data, status);
    if (status != OKAY)
      fail($sformatf("APB read of %h completes with %s", address, status_name(status)));
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s at %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic apb_refused(input bit write, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int          status;
    apb_transfer(write, address, data, unused, status);
    if (status != SLVERR)
      fail($sformatf("APB %s of %h completes with %s, expected PSLVERR", write ? "write" : "read", address,
                     status_name(status)));
  endtask

  task automatic set_pclk(input real period);
    while (apb_owned)
      @(negedge pclk);
    pclk_period = period;
    @(negedge pclk);
    @(negedge pclk);
  endtask

  // WEIGHTS AND DESCRIPTORS
  logic [255:0] staging_shadow = '0;
  logic [255:0] memory_shadow [WEIGHT_WORDS];

  always @(negedge rst_n) begin
    rst_n_fall_time = $realtime;
    staging_shadow = '0;
    irq_enable_shadow = 0;
    irq_enable_known = 1;
  end

  // Lanes that the staging register already holds are not written again.
  task automatic write_weight_word(input int word, input logic [255:0] value);
    for (int lane = 0; lane < 7; lane++)
      if (value[32 * lane +: 32] !== staging_shadow[32 * lane +: 32]) begin
        apb_write(window_address(word, lane), value[32 * lane +: 32]);
        staging_shadow[32 * lane +: 32] = value[32 * lane +: 32];
      end
    apb_write(window_address(word, 7), value[255:224]);
    memory_shadow[word] = value;
  endtask

  task automatic check_weight_word(input int word);
    for (int lane = 0; lane < 8; lane++)
      apb_expect(window_address(word, lane), memory_shadow[word][32 * lane +: 32],
                 $sformatf("weight word %0d lane %0d", word, lane));
  endtask

  task automatic load_weights();
    for (int word = 0; word < WEIGHT_WORDS; word++)
      write_weight_word(word, weight_image[word]);
  endtask

  task automatic load_descriptors();
    for (int d = 0; d < 8; d++)
      for (int word = 0; word < 3; word++)
        apb_write(descriptor_address(d, word), descriptor_image[3 * d + word]);
  endtask

  task automatic check_descriptors();
    for (int d = 0; d < 8; d++) begin
      apb_expect(descriptor_address(d, 0), descriptor_image[3 * d] & WORD0_FIELDS, $sformatf("DESC%0d word 0", d));
      apb_expect(descriptor_address(d, 1), descriptor_image[3 * d + 1], $sformatf("DESC%0d word 1", d));
      apb_expect(descriptor_address(d, 2), descriptor_image[3 * d + 2] & WORD2_FIELDS, $sformatf("DESC%0d word 2", d));
      apb_expect(descriptor_address(d, 3), 0, $sformatf("DESC%0d word 3", d));
    end
  endtask

  // MAP STREAM DRIVER
  longint  last_accept_cycle = 0;
  realtime last_accept_time = 0.0;
  int      valid_gap_percent = 0;
  bit      map_abort = 0;

  // Entered away from a rising clk edge. A beat is taken at the next rising edge when valid and ready are both
  // high now, since map_tready comes from a flop.
  task automatic offer_beat(input logic [63:0] data, input logic last, output bit accepted);
    int waited;
    accepted = 0;
    while (valid_gap_percent > 0 && $urandom_range(99) < valid_gap_percent && !map_abort) begin
      map_tvalid = 0;
      map_tdata = {$urandom, $urandom};
      map_tlast = $urandom_range(1);
      @(negedge clk);
    end
    map_tvalid = 1;
    map_tdata = data;
    map_tlast = last;
    waited = 0;
    while (!map_abort) begin
      if (map_tready) begin
        last_accept_cycle = clk_cycle + 1;
        last_accept_time = $realtime + clk_period / 2.0;
        accepted = 1;
        @(negedge clk);
        break;
      end
      @(negedge clk);
      waited++;
      if (waited > 500000)
        fail("a map beat is never taken");
    end
    map_tvalid = 0;
    map_tdata = {$urandom, $urandom};
    map_tlast = 0;
  endtask

  function automatic bit at_clk_rise();
    longint now;
    longint period;
    now = longint'($realtime * 1000.0);
    period = longint'(clk_period * 1000.0);
    return now % period == period / 2;
  endfunction

  // The first beat is offered at once, so a beat can meet the first edge after a reset.
  task automatic send_beats(input int frame, input int first, input int last, output bit accepted);
    accepted = 0;
    if (at_clk_rise())
      @(negedge clk);
    for (int beat = first; beat <= last; beat++) begin
      offer_beat(map_image[frame * BEATS + beat], beat == BEATS - 1, accepted);
      if (!accepted)
        return;
    end
  endtask

  task automatic send_raw_beat(input logic [63:0] data, input logic last);
    bit accepted;
    if (at_clk_rise())
      @(negedge clk);
    offer_beat(data, last, accepted);
    if (!accepted)
      fail("a malformed map beat is not taken");
  endtask

  // RESULT STREAM MONITOR
  int      expected_frame [$];
  longint  expected_start [$];
  int      result_beat = 0;
  longint  frames_done = 0;
  longint  frames_since_reset = 0;
  longint  last_frame_cycles = 0;
  longint  max_frame_cycles = 0;
  longint  last_result_cycle = -1;
  realtime last_result_time = 0.0;
  int      ready_percent = 100;
  int      ready_burst = 1;
  int      ready_run = 0;
  bit      ready_state = 1;
  bit      stall_pending = 0;
  logic [31:0] stall_data = '0;
  logic        stall_last = '0;
  localparam int CAPTURE = -1;
  logic [31:0] captured_result [RESULT_BEATS];

  task automatic check_frame_gap(input longint start_cycle);
    if (expected_frame.size() != 0 || last_result_cycle >= start_cycle)
      fail($sformatf("a frame starts at cycle %0d before the results of the frame before have left", start_cycle));
  endtask

  task automatic expect_frame(input int frame, input longint start_cycle);
    expected_frame.push_back(frame);
    expected_start.push_back(start_cycle);
  endtask

  task automatic check_irq_rises();
    repeat (10)
      @(negedge clk);
    if (rst_n && !irq)
      fail("irq stays low after FRAME_DONE with IRQ_ENABLE.FRAME_DONE set");
  endtask

  // A frame expected as CAPTURE has its beats kept for the test to judge.
  task automatic take_result_beat();
    int          frame;
    logic [31:0] expected;
    if (expected_frame.size() == 0)
      fail($sformatf("result beat %h arrives with no frame outstanding", res_tdata));
    frame = expected_frame[0];
    if (frame == CAPTURE) begin
      captured_result[result_beat] = res_tdata;
    end else begin
      expected = result_image[frame * RESULT_BEATS + result_beat];
      if (res_tdata !== expected)
        fail($sformatf("case %s frame %0d result beat %0d is %h, expected %h", case_name, frame, result_beat,
                       res_tdata, expected));
    end
    if (res_tlast !== (result_beat == RESULT_BEATS - 1))
      fail($sformatf("res_tlast is %b on result beat %0d", res_tlast, result_beat));
    result_beat++;
    if (result_beat == RESULT_BEATS) begin
      last_result_cycle = clk_cycle + 1;
      last_result_time = $realtime + clk_period / 2.0;
      last_frame_cycles = last_result_cycle - expected_start[0];
      if (last_frame_cycles > max_frame_cycles)
        max_frame_cycles = last_frame_cycles;
      if (test_name == "workload" && last_frame_cycles != STANDARD_LATENCY)
        fail($sformatf("frame %0d took %0d cycles, the standard network takes %0d", frame, last_frame_cycles,
                       STANDARD_LATENCY));
      void'(expected_frame.pop_front());
      void'(expected_start.pop_front());
      result_beat = 0;
      frames_done++;
      frames_since_reset++;
      if (irq_enable_known && !irq_enable_settling && irq_enable_shadow[0])
        fork
          check_irq_rises();
        join_none
    end
  endtask

  always @(negedge clk) begin
    if (!rst_n) begin
      expected_frame.delete();
      expected_start.delete();
      result_beat = 0;
      stall_pending = 0;
      frames_since_reset = 0;
      if (reset_edges >= 3 && (map_tready || res_tvalid || irq))
        fail($sformatf("in reset map_tready %b res_tvalid %b irq %b", map_tready, res_tvalid, irq));
    end else if (clocks_running) begin
      if (stall_pending && !(res_tvalid === 1 && res_tdata === stall_data && res_tlast === stall_last))
        fail($sformatf("result beat %0d changes while res_tready is low", result_beat));
      if (ready_run == 0) begin
        ready_state = $urandom_range(99) < ready_percent;
        ready_run = ready_state ? $urandom_range(ready_burst, 1) : $urandom_range(99) == 0 ? $urandom_range(1500, 300) :
                    $urandom_range(ready_burst, 1);
      end
      ready_run--;
      res_tready = ready_state || ready_percent >= 100;
      stall_pending = res_tvalid && !res_tready;
      stall_data = res_tdata;
      stall_last = res_tlast;
      if (res_tvalid && res_tready)
        take_result_beat();
      if (irq && irq_enable_known && !irq_enable_settling && irq_enable_shadow == 0)
        fail("irq is high with IRQ_ENABLE clear");
    end
  end

  // FRAME HELPERS
  task automatic wait_results(input longint limit);
    longint start;
    start = clk_cycle;
    while (expected_frame.size() != 0) begin
      @(negedge clk);
      if (clk_cycle - start > limit)
        fail($sformatf("%0d frames still owe results after %0d cycles", expected_frame.size(), limit));
    end
  endtask

  // Sends a whole map that starts a frame, and expects the results of the case's frame.
  task automatic run_frame(input int map, input int frame);
    bit accepted;
    send_beats(map, 0, BEATS - 1, accepted);
    if (!accepted)
      fail("map stream stopped");
    check_frame_gap(last_accept_cycle);
    expect_frame(frame, last_accept_cycle);
  endtask

  task automatic wait_irq_status(input logic [31:0] bits, input string what);
    logic [31:0] value;
    for (int poll = 0; poll < 400; poll++) begin
      apb_read(IRQ_STATUS_ADDR, value);
      if ((value & bits) == bits)
        return;
    end
    fail($sformatf("IRQ_STATUS %h never shows %s", value, what));
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    for (int poll = 0; poll < 4000; poll++) begin
      apb_read(STATUS_ADDR, value);
      if (!value[0])
        return;
    end
    fail("STATUS.BUSY never falls");
  endtask

  // Reads IRQ_STATUS and IRQ_ENABLE while nothing else happens and holds irq to them.
  task automatic check_irq(input logic [31:0] status_expected);
    logic [31:0] status_value;
    logic [31:0] enable_value;
    apb_read(IRQ_STATUS_ADDR, status_value);
    apb_read(IRQ_ENABLE_ADDR, enable_value);
    if (status_value !== status_expected)
      fail($sformatf("IRQ_STATUS reads %h, expected %h", status_value, status_expected));
    repeat (3)
      @(negedge clk);
    if (irq !== |(status_value & enable_value))
      fail($sformatf("irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h", irq, status_value, enable_value));
  endtask

  task automatic clear_irq_status(input logic [31:0] bits);
    apb_write(IRQ_STATUS_ADDR, bits);
  endtask

  task automatic check_reset_values();
    apb_expect(ID_ADDR, ID_VALUE, "ID");
    apb_expect(CONFIG_ADDR, CONFIG_VALUE, "CONFIG");
    apb_expect(CTRL_ADDR, 0, "CTRL");
    apb_expect(STATUS_ADDR, 0, "STATUS");
    apb_expect(IRQ_STATUS_ADDR, 0, "IRQ_STATUS");
    apb_expect(IRQ_ENABLE_ADDR, 0, "IRQ_ENABLE");
    apb_expect(FRAME_COUNT_ADDR, 0, "FRAME_COUNT");
    apb_expect(FRAME_CYCLES_ADDR, 0, "FRAME_CYCLES");
    for (int d = 0; d < 8; d++)
      for (int word = 0; word < 4; word++)
        apb_expect(descriptor_address(d, word), 0, $sformatf("DESC%0d word %0d", d, word));
    if (irq !== 0 || res_tvalid !== 0)
      fail($sformatf("after reset irq %b res_tvalid %b", irq, res_tvalid));
  endtask

  task automatic check_frame_registers();
    apb_expect(FRAME_COUNT_ADDR, 32'(frames_since_reset), "FRAME_COUNT");
    apb_expect(FRAME_CYCLES_ADDR, 32'(last_frame_cycles), "FRAME_CYCLES");
  endtask

  // RESET PULSES
  // Each reset is asserted at any time and held for length_ns, then released together.
  task automatic pulse_reset(input bit clk_domain, input bit pclk_domain, input real length_ns);
    if (clk_domain) begin
      map_abort = 1;
      rst_n = 0;
    end
    if (pclk_domain)
      presetn = 0;
    #(length_ns);
    rst_n = 1;
    presetn = 1;
  endtask

  task automatic settle_after_reset();
    repeat (6)
      @(negedge pclk);
    repeat (6)
      @(negedge clk);
    map_abort = 0;
  endtask

  task automatic start_up(input string name);
    load_case(name);
    rst_n = 0;
    presetn = 0;
    staging_shadow = '0;
    repeat (8)
      @(negedge pclk);
    presetn = 1;
    rst_n = 1;
    settle_after_reset();
    load_weights();
    load_descriptors();
  endtask

  // WORKLOAD
  longint first_frame_cycles = 0;
  bit     interrupts_served = 0;

  task automatic serve_frame_interrupts(input int frames);
    logic [31:0] value;
    for (int served = 0; served < frames; served++) begin
      wait (irq === 1);
      apb_expect(IRQ_STATUS_ADDR, FRAME_DONE, "IRQ_STATUS after a frame");
      clear_irq_status(FRAME_DONE);
      @(negedge clk);
      if (irq !== 0)
        fail("irq stays high after FRAME_DONE is cleared");
      check_frame_registers();
      if (served == 0)
        first_frame_cycles = last_frame_cycles;
    end
    interrupts_served = 1;
  endtask

  task automatic test_workload();
    logic [31:0] value;
    realtime     busy_start;
    realtime     busy_end;
    realtime     idle_start;
    realtime     idle_end;
    longint      frame_start;
    set_pclk(10.0);
    start_up("standard");
    apb_read(CONFIG_ADDR, value);
    $display("FIGURE columns %0d", value[7:0]);
    apb_write(IRQ_ENABLE_ADDR, FRAME_DONE);
    apb_write(CTRL_ADDR, ENABLE);
    fork
      serve_frame_interrupts(case_frames);
    join_none

    // The first maps follow each other with no gap. Later ones start about 600 cycles before the frame ahead ends.
    for (int frame = 0; frame < case_frames; frame++) begin
      if (frame >= 4) begin
        wait (first_frame_cycles > 0);
        while (clk_cycle < frame_start + first_frame_cycles - 600)
          @(negedge clk);
      end
      run_frame(frame, frame);
      frame_start = last_accept_cycle;
      if (frame == 1)
        busy_start = last_accept_time;
    end
    wait_results(20000);
    busy_end = last_result_time;
    wait (interrupts_served);

    repeat (200)
      @(negedge clk);
    idle_start = $realtime;
    repeat (6000)
      @(negedge clk);
    idle_end = $realtime;
    check_frame_registers();
    apb_expect(STATUS_ADDR, PREV_MAP_VALID | HIDDEN_VALID, "STATUS after the workload");
    $display("FIGURE frame_cycles %0d", max_frame_cycles);
    $display("FIGURE busy_start_ns %0d", longint'(busy_start));
    $display("FIGURE busy_end_ns %0d", longint'(busy_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
  endtask

  // STALLS
  bit traffic_stop = 0;

  // Register reads that a frame must never refuse.
  task automatic register_traffic();
    logic [31:0] value;
    int          status;
    while (!traffic_stop) begin
      repeat ($urandom_range(40, 1))
        @(negedge pclk);
      case ($urandom_range(2))
        0: begin
          apb_transfer(0, ID_ADDR, 0, value, status);
          if (status != OKAY || value !== ID_VALUE)
            fail($sformatf("ID read during traffic gives %h with %s", value, status_name(status)));
        end
        1: begin
          apb_transfer(0, CTRL_ADDR, 0, value, status);
          if (status != OKAY || value !== ENABLE)
            fail($sformatf("CTRL read during traffic gives %h with %s", value, status_name(status)));
        end
        default: begin
          apb_transfer(0, STATUS_ADDR, 0, value, status);
          if (status != OKAY || value[31:3] !== 0)
            fail($sformatf("STATUS read during traffic gives %h with %s", value, status_name(status)));
        end
      endcase
    end
  endtask

  task automatic test_stalls();
    int frames;
    start_up("standard");
    apb_write(CTRL_ADDR, ENABLE);
    valid_gap_percent = 25;
    ready_percent = 60;
    ready_burst = 30;
    frames = case_frames;
    traffic_stop = 0;
    fork
      register_traffic();
    join_none
    for (int frame = 0; frame < frames; frame++) begin
      if ($urandom_range(2) == 0)
        repeat ($urandom_range(9000))
          @(negedge clk);
      run_frame(frame, frame);
    end
    wait_results(100000);
    traffic_stop = 1;
    valid_gap_percent = 0;
    ready_percent = 100;
    repeat (20)
      @(negedge pclk);
    check_frame_registers();
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    logic [15:0] address;
    logic [255:0] pattern;
    int          first_word;
    int          last_word;
    bit          accepted;
    load_case("standard");
    rst_n = 0;
    presetn = 0;
    repeat (8)
      @(negedge pclk);
    presetn = 1;
    rst_n = 1;
    settle_after_reset();
    check_reset_values();

    // Byte offsets and unmapped addresses
    for (int offset = 1; offset < 4; offset++)
      apb_expect(ID_ADDR + 16'(offset), ID_VALUE, "ID at a byte offset");
    for (address = 16'h0020; address < 16'h0100; address += 4) begin
      apb_refused(0, address, 0);
      apb_refused(1, address, 32'hFFFFFFFF);
    end
    for (int sample = 0; sample < 40; sample++) begin
      address = sample < 8 ? 16'h0180 + 16'(4 * sample) : 16'h0180 + 16'($urandom_range(16'h7E7F));
      apb_refused(0, address, 0);
      apb_refused(1, address, $urandom);
    end
    apb_refused(0, 16'h7FFC, 0);
    apb_refused(1, 16'h7FFF, 32'hFFFFFFFF);
    check_reset_values();

    // Read-only registers
    apb_write(ID_ADDR, ~ID_VALUE);
    apb_write(CONFIG_ADDR, ~CONFIG_VALUE);
    apb_write(STATUS_ADDR, 32'hFFFFFFFF);
    apb_write(FRAME_COUNT_ADDR, 32'h12345678);
    apb_write(FRAME_CYCLES_ADDR, 32'h87654321);
    check_reset_values();

    // Control and interrupt enable
    apb_write(CTRL_ADDR, 32'hFFFFFFFC);
    apb_expect(CTRL_ADDR, 0, "CTRL after writing unused bits");
    apb_write(CTRL_ADDR, ENABLE);
    apb_expect(CTRL_ADDR, ENABLE, "CTRL");
    apb_write(CTRL_ADDR + 16'd3, 0);
    apb_expect(CTRL_ADDR, 0, "CTRL written at a byte offset");
    apb_write(CTRL_ADDR, CLEAR_STATE);
    apb_expect(CTRL_ADDR, CLEAR_STATE, "CTRL with a pending clear");
    apb_write(CTRL_ADDR, 0);
    apb_expect(CTRL_ADDR, CLEAR_STATE, "CTRL after writing zero to a pending clear");
    apb_write(IRQ_ENABLE_ADDR, 32'hFFFFFFFF);
    apb_expect(IRQ_ENABLE_ADDR, 7, "IRQ_ENABLE");
    apb_write(IRQ_ENABLE_ADDR, 0);
    apb_write(IRQ_STATUS_ADDR, 32'hFFFFFFFF);
    apb_expect(IRQ_STATUS_ADDR, 0, "IRQ_STATUS");

    // Descriptor fields
    for (int d = 0; d < 8; d++)
      for (int word = 0; word < 4; word++)
        apb_write(descriptor_address(d, word), 32'hFFFFFFFF);
    for (int d = 0; d < 8; d++) begin
      apb_expect(descriptor_address(d, 0), WORD0_FIELDS, "descriptor word 0 fields");
      apb_expect(descriptor_address(d, 1), 32'hFFFFFFFF, "descriptor word 1 fields");
      apb_expect(descriptor_address(d, 2), WORD2_FIELDS, "descriptor word 2 fields");
      apb_expect(descriptor_address(d, 3), 0, "descriptor word 3");
    end
    load_descriptors();
    check_descriptors();

    // Weight window, every lane of every word
    load_weights();
    for (int word = 0; word < WEIGHT_WORDS; word++)
      check_weight_word(word);

    // Staging register
    first_word = 0;
    last_word = WEIGHT_WORDS - 1;
    pattern = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int lane = 0; lane < 7; lane++)
      apb_write(window_address(first_word, lane), pattern[32 * lane +: 32]);
    check_weight_word(first_word);
    apb_write(window_address(first_word, 7) | 16'd2, pattern[255:224]);
    memory_shadow[first_word] = pattern;
    staging_shadow[223:0] = pattern[223:0];
    check_weight_word(first_word);
    apb_write(window_address(last_word, 7), ~pattern[255:224]);
    memory_shadow[last_word] = {~pattern[255:224], pattern[223:0]};
    check_weight_word(last_word);
    apb_expect(window_address(last_word, 3) | 16'd1, pattern[127:96], "weight lane 3 at a byte offset");
    write_weight_word(first_word, weight_image[first_word]);
    write_weight_word(last_word, weight_image[last_word]);
    check_weight_word(first_word);
    check_weight_word(last_word);

    // Frame with accesses that the lock refuses
    apb_write(CTRL_ADDR, ENABLE);
    apb_expect(CTRL_ADDR, ENABLE | CLEAR_STATE, "CTRL before the first frame");
    run_frame(0, 0);
    apb_read(STATUS_ADDR, value);
    if ((value & ~PREV_MAP_VALID) !== BUSY)
      fail($sformatf("STATUS reads %h during the first frame", value));
    apb_refused(0, window_address(5, 2), 0);
    apb_refused(1, window_address(5, 2), 32'hDEADBEEF);
    apb_refused(1, window_address(6, 7), 32'hDEADBEEF);
    apb_refused(0, descriptor_address(0, 0), 0);
    apb_refused(1, descriptor_address(0, 1), 32'hDEADBEEF);
    apb_refused(0, 16'h0040, 0);
    apb_expect(ID_ADDR, ID_VALUE, "ID during a frame");
    apb_write(CTRL_ADDR, ENABLE);
    apb_expect(CTRL_ADDR, ENABLE, "CTRL during a frame");
    wait_results(20000);
    check_frame_registers();
    apb_expect(STATUS_ADDR, PREV_MAP_VALID | HIDDEN_VALID, "STATUS after a frame");
    check_weight_word(5);
    check_weight_word(6);
    check_descriptors();

    // Interrupt status and enables
    check_irq(FRAME_DONE);
    apb_write(IRQ_ENABLE_ADDR, FRAME_DONE);
    check_irq(FRAME_DONE);
    apb_write(IRQ_ENABLE_ADDR, MAP_ERROR | DESC_ERROR);
    check_irq(FRAME_DONE);
    apb_write(IRQ_STATUS_ADDR, MAP_ERROR | DESC_ERROR);
    check_irq(FRAME_DONE);
    apb_write(IRQ_ENABLE_ADDR, 7);
    check_irq(FRAME_DONE);
    clear_irq_status(FRAME_DONE);
    check_irq(0);

    apb_write(IRQ_ENABLE_ADDR, FRAME_DONE);
    for (int beat = 0; beat < 10; beat++)
      send_raw_beat(map_image[BEATS + beat], beat == 9);
    wait_irq_status(MAP_ERROR, "MAP_ERROR");
    check_irq(MAP_ERROR);
    apb_write(IRQ_ENABLE_ADDR, MAP_ERROR);
    check_irq(MAP_ERROR);
    clear_irq_status(FRAME_DONE | DESC_ERROR);
    check_irq(MAP_ERROR);
    clear_irq_status(MAP_ERROR);
    check_irq(0);

    apb_write(descriptor_address(0, 0), with_field(descriptor_image[0], 12, 2, 0));
    send_beats(1, 0, BEATS - 1, accepted);
    check_frame_gap(last_accept_cycle);
    wait_irq_status(DESC_ERROR, "DESC_ERROR");
    wait_idle();
    check_irq(DESC_ERROR);
    apb_write(IRQ_ENABLE_ADDR, DESC_ERROR);
    check_irq(DESC_ERROR);
    clear_irq_status(DESC_ERROR);
    check_irq(0);
    apb_expect(FRAME_COUNT_ADDR, 1, "FRAME_COUNT after a refused frame");
  endtask

  // LOCKED ACCESSES
  int touched_words [$];

  // Back-to-back accesses while the frame runs. Window and descriptor accesses set up after the last map beat and
  // completed before the last result beat must all be refused. Writes stop once the results stream, because the
  // 28 beats outlast one access and a later write could be taken after the frame.
  task automatic locked_traffic(input longint target);
    logic [31:0] value;
    int          status;
    int          kind;
    int          word;
    int          lane;
    bit          locked;
    realtime     lock_time;
    lock_time = last_accept_time;
    while (frames_done < target) begin
      kind = $urandom_range(6);
      if ((kind == 0 || kind == 2) && result_beat != 0)
        kind = 4;
      word = $urandom_range(WEIGHT_WORDS - 1);
      lane = $urandom_range(7);
      case (kind)
        0: begin
          apb_transfer(1, window_address(word, lane), $urandom, value, status);
          touched_words.push_back(word);
        end
        1: apb_transfer(0, window_address(word, lane), 0, value, status);
        2: apb_transfer(1, DESCRIPTOR_ADDR + 16'(4 * $urandom_range(31)), $urandom, value, status);
        3: apb_transfer(0, DESCRIPTOR_ADDR + 16'(4 * $urandom_range(31)), 0, value, status);
        4: apb_transfer(0, STATUS_ADDR, 0, value, status);
        5: apb_transfer(0, ID_ADDR, 0, value, status);
        default: apb_transfer(1, CTRL_ADDR, ENABLE, value, status);
      endcase
      locked = apb_setup_time > lock_time && frames_done < target;
      if (kind < 4 && locked && status != SLVERR)
        fail($sformatf("locked access of kind %0d completes with %s", kind, status_name(status)));
      if (kind >= 4 && status != OKAY)
        fail($sformatf("register access of kind %0d during a frame completes with %s", kind, status_name(status)));
      if (kind == 4 && locked && (value[0] !== 1 || value[31:3] !== 0))
        fail($sformatf("STATUS reads %h during a frame", value));
      if (kind == 5 && value !== ID_VALUE)
        fail($sformatf("ID reads %h during a frame", value));
    end
  endtask

  // One access placed offset cycles after the last map beat is offered. Kind 0 repairs a broken DESC0, kind 1
  // commits an unused weight word and kind 2 reads a used one. A refused frame ends within a few cycles, so a
  // repair set up after the frame start may also be taken after that frame and complete normally.
  task automatic straddle(input int offset, input int kind, input int unused_word);
    logic [31:0] value;
    logic [31:0] data;
    int          status;
    int          read_word;
    bit          accepted;
    bit          refused;
    realtime     accept_time;
    realtime     setup_time;
    realtime     done_time;
    logic [15:0] address;
    apb_write(CTRL_ADDR, ENABLE | CLEAR_STATE);
    if (kind == 0)
      apb_write(descriptor_address(0, 0), with_field(descriptor_image[0], 12, 2, 0));
    read_word = $urandom_range(WEIGHT_WORDS - 1);
    data = kind == 1 ? $urandom : descriptor_image[0];
    address = kind == 0 ? descriptor_address(0, 0) : kind == 1 ? window_address(unused_word, 7) :
              window_address(read_word, offset & 7);
    send_beats(0, 0, BEATS - 2, accepted);
    fork
      begin
        repeat (offset < 0 ? -offset : 0)
          @(negedge clk);
        offer_beat(map_image[BEATS - 1], 1, accepted);
        accept_time = last_accept_time;
      end
      begin
        repeat (offset > 0 ? offset : 0)
          @(negedge clk);
        apb_transfer(kind != 2, address, data, value, status);
        setup_time = apb_setup_time;
        done_time = apb_done_time;
      end
    join
    check_frame_gap(last_accept_cycle);
    if (done_time < accept_time && status != OKAY)
      fail($sformatf("access of kind %0d done at %0.1f ns before the frame start at %0.1f ns completes with %s", kind,
                     done_time, accept_time, status_name(status)));
    refused = kind == 0 && status != OKAY;
    if (kind == 0 && status == OKAY && done_time > accept_time) begin
      apb_read(STATUS_ADDR, value);
      refused = !value[0];
    end
    if (setup_time > accept_time && status != SLVERR && !refused)
      fail($sformatf("access of kind %0d set up at %0.1f ns after the frame start at %0.1f ns completes with %s", kind,
                     setup_time, accept_time, status_name(status)));
    if (!refused)
      expect_frame(0, last_accept_cycle);
    if (kind == 1 && status == OKAY)
      memory_shadow[unused_word] = {data, staging_shadow[223:0]};
    if (kind == 2 && status == OKAY && value !== memory_shadow[read_word][32 * (offset & 7) +: 32])
      fail($sformatf("weight word %0d read at the frame start gives %h", read_word, value));
    if (refused) begin
      wait_irq_status(DESC_ERROR, "DESC_ERROR");
      wait_idle();
      clear_irq_status(DESC_ERROR);
      apb_expect(descriptor_address(0, 0), status == OKAY ? descriptor_image[0] & WORD0_FIELDS :
                 with_field(descriptor_image[0], 12, 2, 0) & WORD0_FIELDS, "DESC0 word 0 after a refused frame");
      apb_write(descriptor_address(0, 0), descriptor_image[0]);
    end
    wait_results(20000);
    if (kind == 1)
      check_weight_word(unused_word);
    $display("offset %0d kind %0d: %s%s", offset, kind, status_name(status), refused ? ", frame refused" : "");
  endtask

  task automatic test_locked();
    int unused_word;
    start_up("standard");
    apb_write(CTRL_ADDR, ENABLE);
    unused_word = first_unused_word();
    if (unused_word < 0)
      fail("the case leaves no weight word unused");

    // Every layer of two frames
    write_weight_word(0, weight_image[0]);
    for (int frame = 0; frame < 2; frame++) begin
      run_frame(frame, frame);
      locked_traffic(frames_done + 1);
    end
    wait_results(20000);
    check_descriptors();
    while (touched_words.size() != 0)
      check_weight_word(touched_words.pop_front());
    apb_write(window_address(0, 7), weight_image[0][255:224]);
    check_weight_word(0);
    check_frame_registers();

    // Accesses around the frame start
    for (int offset = -24; offset <= 8; offset++)
      straddle(offset, (offset + 24) % 3, unused_word);
  endtask

  // LOCK AT THE FRAME START
  // The descriptors keep their reset value of zero, so every frame fails its checks a fixed number of cycles after
  // it starts, and the rise of irq (DESC_ERROR enabled) dates the start. The access is set up at a fixed pclk edge
  // and the last map beat is offered beat_delay clk cycles after it.
  int lock_start_base = 0;

  task automatic lock_start_step(input int kind, input int beat_delay, output int slip, output logic [31:0] value,
                                 output int status);
    bit accepted;
    int start_delay;
    int waited;
    send_beats(0, 0, BEATS - 2, accepted);
    @(negedge pclk);
    fork
      begin
        repeat (beat_delay)
          @(negedge clk);
        offer_beat(map_image[BEATS - 1], 1, accepted);
        for (waited = 0; irq !== 1 && waited < 200; waited++)
          @(negedge clk);
        start_delay = int'(clk_cycle - last_accept_cycle);
      end
      case (kind)
        1: apb_transfer(0, STATUS_ADDR, 0, value, status);
        2: apb_transfer(0, window_address(beat_delay, beat_delay & 7), 0, value, status);
        default: status = OKAY;
      endcase
    join
    if (!accepted || irq !== 1)
      fail($sformatf("the map with beat delay %0d raises no DESC_ERROR", beat_delay));
    slip = start_delay - lock_start_base;
    clear_irq_status(DESC_ERROR);
    repeat (3)
      @(negedge clk);
    if (irq !== 0)
      fail("irq stays high after DESC_ERROR is cleared");
  endtask

  // Only a weight-window access taken before the lock may delay the frame start, by three cycles at most, because
  // the frame's first weight read waits for it. A STATUS read or a refused access never moves the start. Each swept
  // frame takes a clear written before its map, so a STATUS read that sees BUSY sees PREV_MAP_VALID as well.
  task automatic test_lock_start();
    logic [31:0] value;
    int          status;
    int          slip;
    bit          in_lock;
    string       what;
    bit          seen [4];
    load_case("standard");
    set_pclk(2.5);
    rst_n = 0;
    presetn = 0;
    repeat (8)
      @(negedge pclk);
    presetn = 1;
    rst_n = 1;
    settle_after_reset();
    apb_write(IRQ_ENABLE_ADDR, DESC_ERROR);
    apb_write(CTRL_ADDR, ENABLE);

    // Frame starts with no access near them
    lock_start_step(0, 1, slip, value, status);
    lock_start_base = slip;
    lock_start_step(0, 7, slip, value, status);
    if (slip != 0)
      fail($sformatf("a refused frame raises DESC_ERROR %0d cycles later than the one before", slip));

    // Sweep
    foreach (seen[outcome])
      seen[outcome] = 0;
    for (int beat_delay = 1; beat_delay <= 12; beat_delay++)
      for (int kind = 1; kind <= 2; kind++) begin
        apb_write(CTRL_ADDR, ENABLE | CLEAR_STATE);
        lock_start_step(kind, beat_delay, slip, value, status);
        what = kind == 1 ? $sformatf("STATUS read (BUSY %b)", value[0]) : "window read";
        in_lock = kind == 1 ? value[0] : status == SLVERR;
        $display("beat delay %0d, %s: %s, start %0d cycles late", beat_delay, what, status_name(status), slip);
        if (status == ABANDONED || kind == 1 && status != OKAY)
          fail($sformatf("%s completes with %s", what, status_name(status)));
        if (slip < 0 || slip > 3)
          fail($sformatf("%s at the frame start moves the start by %0d cycles", what, slip));
        if ((kind == 1 || in_lock) && slip != 0)
          fail($sformatf("%s near the frame start delays the frame start by %0d cycles", what, slip));
        if (kind == 1 && value[0] && !value[1])
          fail("a STATUS read sees BUSY without PREV_MAP_VALID after the frame start took a clear");
        seen[2 * kind - 2 + int'(in_lock)] = 1;
      end
    if (!(seen[0] && seen[1] && seen[2] && seen[3]))
      fail("the sweep does not cross the frame start for both reads");
  endtask

  // SCAN MODE
  // DESC0 reads act0 words 0 to 3 into the 16 int8 scores, and DESC1 then writes act0 words 0 to 15 with a
  // convolution of act1, so act0 carries one frame's output into the next.
  localparam logic [31:0] HOLD_DESCRIPTORS [6] = '{32'h00003102, 32'h02044000, 32'h00100000,
                                                   32'h00081211, 32'h01010000, 32'h00280014};

  task automatic load_hold_network();
    logic [255:0] lanes;
    logic [255:0] bias_word;

    // Weights share lanes 0 to 6, so each word after the first takes one write
    lanes = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int word = 0; word < 38; word++)
      if (word < 16 || word >= 20)
        write_weight_word(word, {$urandom, lanes[223:0]});

    // Parameters: shift 12, dense scale 8, convolution scale 256
    for (int channel = 0; channel < 8; channel++)
      bias_word[32 * channel +: 32] = {2'b00, 6'd12, 24'($urandom_range(4000)) - 24'd2000};
    write_weight_word(16, bias_word);
    write_weight_word(17, bias_word);
    write_weight_word(40, bias_word);
    write_weight_word(18, {16{16'd8}});
    write_weight_word(41, {16{16'd256}});

    for (int word = 0; word < 6; word++)
      apb_write(descriptor_address(word / 3, word % 3), HOLD_DESCRIPTORS[word]);
  endtask

  task automatic test_scan_hold();
    logic [31:0]  reference [RESULT_BEATS];
    logic [255:0] kept;
    logic [31:0]  unused;
    int           status;
    load_case("standard");
    rst_n = 0;
    presetn = 0;
    repeat (8)
      @(negedge pclk);
    presetn = 1;
    rst_n = 1;
    settle_after_reset();
    load_hold_network();
    kept = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    write_weight_word(WEIGHT_WORDS - 1, kept);
    apb_write(CTRL_ADDR, ENABLE);

    // Frame 0 fills act0, frame 1 reads it back
    run_frame(0, CAPTURE);
    wait_results(20000);
    run_frame(1, CAPTURE);
    wait_results(20000);
    reference = captured_result;

    // A weight commit and a whole frame with scan_mode high, whose results are not judged
    repeat (10)
      @(negedge clk);
    scan_mode = 1;
    apb_transfer(1, window_address(WEIGHT_WORDS - 1, 7), ~kept[255:224], unused, status);
    run_frame(2, CAPTURE);
    wait_results(20000);
    repeat (10)
      @(negedge clk);
    scan_mode = 0;

    // Both memories still hold their words
    check_weight_word(WEIGHT_WORDS - 1);
    run_frame(3, CAPTURE);
    wait_results(20000);
    for (int beat = 0; beat < RESULT_BEATS; beat++)
      if (captured_result[beat] !== reference[beat])
        fail($sformatf("result beat %0d after scan_mode is %h, before it %h", beat, captured_result[beat],
                       reference[beat]));
    check_frame_registers();
  endtask

  // RESETS
  task automatic restart(input logic [31:0] irq_enable);
    load_descriptors();
    apb_write(IRQ_ENABLE_ADDR, irq_enable);
    apb_write(CTRL_ADDR, ENABLE);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int          status;
    bit          accepted;
    logic [2:0]  enable_before;
    start_up("standard");
    set_pclk(10.0);
    restart(7);

    // clk domain reset during a frame, then a beat and an access in the first cycle after it
    run_frame(0, 0);
    repeat (3000)
      @(negedge clk);
    @(negedge clk);
    pulse_reset(1, 0, 4 * pclk_period);
    map_abort = 0;
    fork
      send_beats(0, 0, BEATS - 2, accepted);
      apb_transfer(1, CTRL_ADDR, ENABLE, value, status);
    join
    if (status == ABANDONED)
      fail("an access after rst_n is abandoned");
    apb_expect(CTRL_ADDR, status == OKAY ? ENABLE : 0, "CTRL written just after rst_n");
    apb_expect(STATUS_ADDR, 0, "STATUS after rst_n");
    apb_expect(IRQ_STATUS_ADDR, 0, "IRQ_STATUS after rst_n");
    apb_expect(IRQ_ENABLE_ADDR, 0, "IRQ_ENABLE after rst_n");
    apb_expect(FRAME_COUNT_ADDR, 0, "FRAME_COUNT after rst_n");
    apb_expect(descriptor_address(3, 1), 0, "DESC3 after rst_n");
    restart(7);
    send_beats(0, BEATS - 1, BEATS - 1, accepted);
    check_frame_gap(last_accept_cycle);
    expect_frame(0, last_accept_cycle);
    run_frame(1, 1);
    wait_results(20000);
    check_frame_registers();

    // clk domain reset during map streaming
    fork
      send_beats(2, 0, BEATS - 1, accepted);
      begin
        repeat (150)
          @(negedge clk);
        #(0.2);
        pulse_reset(1, 0, 4 * pclk_period);
      end
    join
    if (accepted)
      fail("the map cut by rst_n completes");
    map_abort = 0;
    fork
      send_beats(0, 0, BEATS - 2, accepted);
      begin
        apb_transfer(0, ID_ADDR, 0, value, status);
        if (status == ABANDONED || status == OKAY && value !== ID_VALUE)
          fail($sformatf("ID read just after rst_n gives %h with %s", value, status_name(status)));
      end
    join
    apb_expect(STATUS_ADDR, 0, "STATUS after rst_n");
    apb_expect(CTRL_ADDR, 0, "CTRL after rst_n");
    restart(7);
    send_beats(0, BEATS - 1, BEATS - 1, accepted);
    check_frame_gap(last_accept_cycle);
    expect_frame(0, last_accept_cycle);

    // APB reset during transfers while a frame runs and the next map streams
    run_frame(1, 1);
    fork
      run_frame(2, 2);
      for (int trial = 0; trial < 6; trial++) begin
        enable_before = irq_enable_shadow;
        repeat ($urandom_range(200, 20))
          @(negedge clk);
        fork
          apb_transfer(1, IRQ_ENABLE_ADDR, enable_before ^ MAP_ERROR, value, status);
          begin
            #(pclk_period * trial / 2.0 + 0.2);
            pulse_reset(0, 1, 4 * pclk_period);
          end
        join
        apb_transfer(0, IRQ_ENABLE_ADDR, 0, value, status);
        if (status != OKAY || value !== enable_before && value !== (enable_before ^ MAP_ERROR))
          fail($sformatf("IRQ_ENABLE after presetn reads %h with %s", value, status_name(status)));
        apb_write(IRQ_ENABLE_ADDR, 7);
      end
    join
    wait_results(20000);
    check_frame_registers();

    // Reset while irq is high, clk domain alone and then both
    repeat (20)
      @(negedge clk);
    if (irq !== 1)
      fail("irq is low after a frame with FRAME_DONE enabled");
    pulse_reset(1, 0, 4 * pclk_period);
    settle_after_reset();
    check_reset_values();
    restart(7);
    run_frame(0, 0);
    wait_results(20000);
    repeat (20)
      @(negedge clk);
    if (irq !== 1)
      fail("irq is low after a frame with FRAME_DONE enabled");
    #(0.2);
    pulse_reset(1, 1, 4 * pclk_period);
    settle_after_reset();
    check_reset_values();

    // The case again from its first frame
    restart(7);
    run_frame(0, 0);
    run_frame(1, 1);
    wait_results(20000);
    check_frame_registers();
  endtask

  // RESETS AT MINIMUM LENGTH
  // Random reads while the standard frames run, until a reset stops them.
  task automatic random_reads();
    logic [31:0] value;
    int          status;
    int          word;
    int          lane;
    while (!traffic_stop) begin
      word = $urandom_range(WEIGHT_WORDS - 1);
      lane = $urandom_range(7);
      case ($urandom_range(3))
        0: begin
          apb_transfer(0, ID_ADDR, 0, value, status);
          if (status == OKAY && value !== ID_VALUE)
            fail($sformatf("ID reads %h", value));
        end
        1: begin
          apb_transfer(0, window_address(word, lane), 0, value, status);
          if (status == OKAY && value !== memory_shadow[word][32 * lane +: 32])
            fail($sformatf("weight word %0d lane %0d reads %h", word, lane, value));
        end
        2: apb_transfer(0, STATUS_ADDR, 0, value, status);
        default: apb_transfer(0, descriptor_address($urandom_range(7), $urandom_range(3)), 0, value, status);
      endcase
    end
  endtask

  task automatic frames_until_reset(input int frames);
    bit accepted;
    for (int frame = 0; frame < frames && !map_abort; frame++) begin
      send_beats(frame, 0, BEATS - 1, accepted);
      if (accepted) begin
        check_frame_gap(last_accept_cycle);
        expect_frame(frame, last_accept_cycle);
      end
    end
    while (expected_frame.size() != 0 && !map_abort)
      @(negedge clk);
  endtask

  // Domains 1, 2 and 3 reset clk alone, pclk alone and both.
  task automatic random_start_reset(input int domains);
    apb_write(CTRL_ADDR, ENABLE | CLEAR_STATE);
    traffic_stop = 0;
    fork
      frames_until_reset(2);
      random_reads();
      begin
        repeat ($urandom_range(17000, 10))
          @(negedge clk);
        #($urandom_range(999) / 1000.0);
        pulse_reset(domains[0], domains[1], 4 * pclk_period);
        traffic_stop = 1;
      end
    join
    settle_after_reset();
    if (domains[0]) begin
      check_reset_values();
      restart(7);
    end else begin
      apb_expect(ID_ADDR, ID_VALUE, "ID after presetn");
      apb_expect(CTRL_ADDR, ENABLE, "CTRL after presetn");
    end
    wait_results(30000);
    wait_idle();
  endtask

  // Reset asserted delay_ns after the pclk edge ahead of a weight commit. The commit is either done once, with
  // its response, or not at all. Lane 0 holds a staging marker that rst_n clears, so a second commit after
  // rst_n shows there. A commit set up after rst_n fell can only meet the cleared staging register.
  task automatic reset_in_transfer(input int domains, input real delay_ns, input int word, input int index);
    logic [31:0]  marker;
    logic [31:0]  value;
    logic [31:0]  unused;
    logic [31:0]  lane0;
    logic [31:0]  lane7;
    int           status;
    logic [255:0] old_value;
    logic [255:0] new_value;
    bit           old_word;
    bit           new_word;
    marker = 32'h5A000000 | 32'(index);
    apb_write(window_address(word, 0), marker);
    staging_shadow[31:0] = marker;
    value = 32'hC0DE0000 | 32'(index);
    old_value = memory_shadow[word];
    new_value = {value, staging_shadow[223:0]};
    rst_n_fall_time = -1.0;
    repeat (2)
      @(negedge pclk);
    fork
      apb_transfer(1, window_address(word, 7), value, unused, status);
      begin
        #(delay_ns);
        pulse_reset(domains[0], domains[1], 4 * pclk_period);
      end
    join
    if (domains[0] && apb_setup_time > rst_n_fall_time)
      new_value[223:0] = '0;
    settle_after_reset();
    apb_read(window_address(word, 0), lane0);
    apb_read(window_address(word, 7), lane7);
    old_word = lane0 === old_value[31:0] && lane7 === old_value[255:224];
    new_word = lane0 === new_value[31:0] && lane7 === new_value[255:224];
    if (status == OKAY && !new_word || status == SLVERR && !old_word || status == ABANDONED && !old_word && !new_word)
      fail($sformatf("reset %0d at %0.1f ns into a commit: %s, word %0d lanes 7 and 0 hold %h %h", domains, delay_ns,
                     status_name(status), word, lane7, lane0));
    if (status == ABANDONED && !domains[1])
      fail("a transfer is abandoned without presetn");
    memory_shadow[word] = new_word ? new_value : old_value;
  endtask

  task automatic test_reset_min();
    int word;
    start_up("standard");
    set_pclk(10.0);
    restart(7);
    for (int round = 0; round < 3; round++)
      random_start_reset(round + 1);
    word = WEIGHT_WORDS - 1;
    for (int domains = 1; domains <= 3; domains++)
      for (real delay = 0.2; delay < 120.0; delay += 1.0)
        reset_in_transfer(domains, delay, word, int'(delay));
    write_weight_word(word, weight_image[word]);
    restart(7);
    apb_write(CTRL_ADDR, ENABLE | CLEAR_STATE);
    run_frame(0, 0);
    run_frame(1, 1);
    wait_results(20000);
  endtask

  // MALFORMED MAPS
  task automatic early_last(input int map, input int last_beat);
    for (int beat = 0; beat <= last_beat; beat++)
      send_raw_beat(map_image[map * BEATS + beat], beat == last_beat);
    wait_irq_status(MAP_ERROR, "MAP_ERROR after an early TLAST");
    check_irq(MAP_ERROR);
    clear_irq_status(MAP_ERROR);
  endtask

  task automatic missing_last(input int map, input int extra_beats);
    for (int beat = 0; beat < BEATS; beat++)
      send_raw_beat(map_image[map * BEATS + beat], 0);
    wait_irq_status(MAP_ERROR, "MAP_ERROR after a missing TLAST");
    for (int beat = 0; beat < extra_beats; beat++)
      send_raw_beat({$urandom, $urandom}, beat == extra_beats - 1);
    check_irq(MAP_ERROR);
    clear_irq_status(MAP_ERROR);
  endtask

  task automatic test_malformed();
    start_up("standard");
    restart(MAP_ERROR);
    early_last(3, 100);
    run_frame(0, 0);
    wait_results(20000);
    clear_irq_status(FRAME_DONE);
    missing_last(4, 40);
    early_last(5, 0);
    run_frame(1, 1);
    early_last(3, 200);
    wait_results(20000);
    clear_irq_status(FRAME_DONE);
    missing_last(2, 1);
    early_last(4, BEATS - 2);
    run_frame(2, 2);
    wait_results(20000);
    check_irq(FRAME_DONE);
    check_frame_registers();
  endtask

  // DESCRIPTOR CHECKS
  logic [31:0] broken [24];

  // Breaks one rule on a copy of the case's descriptors. The result is 0 when the case has no layer of that kind.
  function automatic bit break_rule(input int rule);
    int d;
    int kind;
    for (int word = 0; word < 24; word++)
      broken[word] = descriptor_image[word];
    kind = rule inside {0, 1, 7, 8, 16} ? CONV_MAP : rule inside {2, 4, 9, 10, 11, 17} ? CONV :
           rule inside {6, 14, 15, 20} ? GRU_N : DENSE;
    d = find_descriptor(kind);
    if (d < 0)
      return 0;
    case (rule)
      0: for (int other = 0; other < 8; other++)
           broken[3 * other] = with_field(broken[3 * other], 4, 1, 0);
      1: broken[3 * d] = with_field(broken[3 * d], 8, 2, 1);
      2: broken[3 * d] = with_field(broken[3 * d], 8, 2, 0);
      3: broken[3 * d] = with_field(broken[3 * d], 12, 2, 0);
      4: broken[3 * d] = with_field(broken[3 * d], 12, 2, field(broken[3 * d], 8, 2));
      5: broken[3 * d] = with_field(broken[3 * d], 8, 2, 3);
      6: broken[3 * d] = with_field(broken[3 * d], 3, 1, 0);
      7: broken[3 * d] = with_field(broken[3 * d], 16, 6, 16);
      8: broken[3 * d + 1] = with_field(broken[3 * d + 1], 24, 8, 2);
      9: broken[3 * d] = with_field(broken[3 * d], 16, 6, 4);
      10: broken[3 * d + 1] = with_field(broken[3 * d + 1], 16, 8, 3);
      11: broken[3 * d + 1] = with_field(broken[3 * d + 1], 24, 8, 0);
      12: broken[3 * d + 1] = with_field(broken[3 * d + 1], 16, 8, 0);
      13: broken[3 * d + 1] = with_field(broken[3 * d + 1], 24, 8, 0);
      14: broken[3 * d + 1] = with_field(broken[3 * d + 1], 16, 8, field(broken[3 * d + 1], 16, 8) | 1);
      15: broken[3 * d + 1] = with_field(broken[3 * d + 1], 24, 8, field(broken[3 * d + 1], 24, 8) | 1);
      16: broken[3 * d] = with_field(broken[3 * d], 3, 1, 1);
      17: broken[3 * d + 1] = with_field(broken[3 * d + 1], 0, 8, 256 - field(broken[3 * d], 16, 6) *
                                         field(broken[3 * d], 16, 6) * field(broken[3 * d + 1], 16, 8) + 1);
      18: broken[3 * d + 2] = with_field(broken[3 * d + 2], 0, 10, 1025 - field(broken[3 * d + 1], 24, 8) *
                                         reduction_cycles(DENSE, field(broken[3 * d + 1], 16, 8)));
      19: broken[3 * d + 2] = with_field(broken[3 * d + 2], 16, 10, 1025 - field(broken[3 * d + 1], 24, 8) -
                                         (field(broken[3 * d + 1], 24, 8) + 1) / 2);
      20: broken[3 * d + 1] = with_field(broken[3 * d + 1], 8, 8, 129 - 2 * field(broken[3 * d + 1], 24, 8));
      default: broken[3 * d + 1] = with_field(broken[3 * d + 1], 8, 8, 257 - field(broken[3 * d + 1], 24, 8));
    endcase
    return 1;
  endfunction

  task automatic write_descriptor_changes(input bit restore);
    for (int word = 0; word < 24; word++)
      if (broken[word] !== descriptor_image[word])
        apb_write(descriptor_address(word / 3, word % 3), restore ? descriptor_image[word] : broken[word]);
  endtask

  task automatic refused_frame(input int map);
    bit accepted;
    send_beats(map, 0, BEATS - 1, accepted);
    check_frame_gap(last_accept_cycle);
    wait_irq_status(DESC_ERROR, "DESC_ERROR");
    wait_idle();
    check_irq(DESC_ERROR);
    clear_irq_status(DESC_ERROR);
  endtask

  task automatic test_descriptors();
    int rules = 0;
    int spare;
    start_up("standard");
    restart(DESC_ERROR);
    for (int rule = 0; rule <= 21; rule++)
      if (break_rule(rule)) begin
        write_descriptor_changes(0);
        refused_frame(0);
        write_descriptor_changes(1);
        rules++;
      end
    if (rules < 12)
      fail($sformatf("only %0d descriptor rules apply to the case", rules));
    apb_expect(STATUS_ADDR, PREV_MAP_VALID, "STATUS after refused frames");
    apb_expect(FRAME_COUNT_ADDR, 0, "FRAME_COUNT after refused frames");

    // A good frame, a refused one that keeps the hidden state, and a broken descriptor beyond LAST
    apb_write(CTRL_ADDR, ENABLE | CLEAR_STATE);
    run_frame(0, 0);
    wait_results(20000);
    clear_irq_status(FRAME_DONE);
    void'(break_rule(3));
    write_descriptor_changes(0);
    refused_frame(0);
    write_descriptor_changes(1);
    run_frame(1, 1);
    wait_results(20000);
    spare = last_descriptor + 1;
    if (spare < 8) begin
      apb_write(descriptor_address(spare, 0), 32'h00003103);
      apb_write(descriptor_address(spare, 1), 32'hFFFFFFFF);
      apb_write(descriptor_address(spare, 2), 32'h03FF03FF);
    end
    run_frame(2, 2);
    wait_results(20000);
    check_frame_registers();
    $display("%0d descriptor rules refused", rules + 1);
  endtask

  // CLEAR_STATE
  task automatic test_clear();
    logic [31:0] value;
    bit          accepted;
    start_up("clear");
    restart(0);

    // Clears between frames
    for (int frame = 0; frame < case_frames; frame++) begin
      if (clear_image[frame][0]) begin
        apb_write(CTRL_ADDR, ENABLE | CLEAR_STATE);
        apb_expect(CTRL_ADDR, ENABLE | CLEAR_STATE, "CTRL with a pending clear");
      end
      run_frame(frame, frame);
      wait_results(20000);
      apb_expect(CTRL_ADDR, ENABLE, "CTRL after the clear took effect");
      apb_expect(STATUS_ADDR, PREV_MAP_VALID | HIDDEN_VALID, "STATUS after a frame");
    end

    // Clears written in the middle of the frame before
    apb_write(CTRL_ADDR, ENABLE | CLEAR_STATE);
    for (int frame = 0; frame < case_frames; frame++) begin
      run_frame(frame, frame);
      if (frame + 1 < case_frames && clear_image[frame + 1][0]) begin
        repeat (4000)
          @(negedge clk);
        apb_write(CTRL_ADDR, ENABLE | CLEAR_STATE);
        wait_results(20000);
        apb_expect(CTRL_ADDR, ENABLE | CLEAR_STATE, "CTRL after the frame that saw the clear written");
      end
      wait_results(20000);
    end
    check_frame_registers();
  endtask

  // ENABLE
  task automatic test_enable();
    bit accepted;
    load_case("standard");
    rst_n = 0;
    presetn = 0;
    repeat (8)
      @(negedge pclk);
    presetn = 1;
    rst_n = 1;
    settle_after_reset();

    // Maps arrive and are dropped while the weights load
    fork
      begin
        load_weights();
        load_descriptors();
      end
      for (int map = case_frames - 1; map >= 1; map--) begin
        send_beats(map, 0, BEATS - 1, accepted);
        repeat ($urandom_range(3000))
          @(negedge clk);
      end
    join
    apb_expect(STATUS_ADDR, 0, "STATUS after maps dropped while disabled");
    apb_expect(IRQ_STATUS_ADDR, 0, "IRQ_STATUS after maps dropped while disabled");
    apb_write(IRQ_ENABLE_ADDR, FRAME_DONE);
    apb_write(CTRL_ADDR, ENABLE);
    run_frame(0, 0);
    wait_results(20000);

    // A map after a long idle stretch
    repeat (5000)
      @(negedge clk);
    run_frame(1, 1);

    // ENABLE cleared while the last beat of the next map waits
    send_beats(2, 0, BEATS - 2, accepted);
    apb_write(CTRL_ADDR, 0);
    send_beats(2, BEATS - 1, BEATS - 1, accepted);
    wait_results(20000);
    apb_write(CTRL_ADDR, ENABLE);
    run_frame(2, 2);
    wait_results(20000);
    check_frame_registers();
    apb_expect(IRQ_STATUS_ADDR, FRAME_DONE, "IRQ_STATUS after the enable test");
  endtask

  // SATURATION AND MAP EDGE CASES
  task automatic run_case();
    restart(0);
    for (int frame = 0; frame < case_frames; frame++)
      run_frame(frame, frame);
    wait_results(20000);
    check_frame_registers();
  endtask

  task automatic test_cases();
    start_up("saturate");
    run_case();
    start_up("edges");
    run_case();
  endtask

  // TEST SELECTION
  // A run may name several tests, separated by commas. Each starts from its own reset.
  initial begin
    string test_list;
    string tests [$];
    int    first;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
    first = 0;
    for (int index = 0; index <= test_list.len(); index++)
      if (index == test_list.len() || test_list[index] == ",") begin
        tests.push_back(test_list.substr(first, index - 1));
        first = index + 1;
      end
    clocks_running = 1;
    foreach (tests[number]) begin
      test_name = tests[number];
      case (test_name)
        "workload":    test_workload();
        "stalls":      test_stalls();
        "registers":   test_registers();
        "locked":      test_locked();
        "lock_start":  test_lock_start();
        "resets":      test_resets();
        "reset_min":   test_reset_min();
        "malformed":   test_malformed();
        "descriptors": test_descriptors();
        "clear":       test_clear();
        "enable":      test_enable();
        "scan_hold":   test_scan_hold();
        "cases":       test_cases();
        default:       fail($sformatf("unknown test '%s'", test_name));
      endcase
    end
    repeat (10)
      @(negedge clk);
    if (expected_frame.size() != 0)
      fail("frames still owe results at the end");
    if (!failed) begin
      $display("%0d frames checked, largest %0d cycles, longest APB access %0d pclk cycles", frames_done, max_frame_cycles,
               apb_longest);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
