`timescale 1ns/1ps

// Directed testbench of the frame start against register accesses near the last map beat.
module balclutha_npu_frame_start_tb #(
  parameter int COLUMNS = 8
);

  // REGISTER MAP
  localparam logic [15:0] CONFIG_ADDR       = 16'h0004;
  localparam logic [15:0] CTRL_ADDR         = 16'h0008;
  localparam logic [15:0] STATUS_ADDR       = 16'h000C;
  localparam logic [15:0] IRQ_STATUS_ADDR   = 16'h0010;
  localparam logic [15:0] IRQ_ENABLE_ADDR   = 16'h0014;
  localparam logic [15:0] FRAME_COUNT_ADDR  = 16'h0018;
  localparam logic [15:0] FRAME_CYCLES_ADDR = 16'h001C;
  localparam logic [15:0] UNMAPPED_ADDR     = 16'h0020;
  localparam logic [15:0] DESCRIPTOR_ADDR   = 16'h0100;
  localparam logic [15:0] SPARE_ADDR        = 16'h0174;   // DESC7 word 1, beyond LAST
  localparam logic [15:0] WINDOW_ADDR       = 16'h8000;

  localparam logic [31:0] ENABLE         = 32'h1;
  localparam logic [31:0] CLEAR_STATE    = 32'h2;
  localparam logic [31:0] BUSY           = 32'h1;
  localparam logic [31:0] PREV_MAP_VALID = 32'h2;
  localparam logic [31:0] HIDDEN_VALID   = 32'h4;
  localparam logic [31:0] FRAME_DONE     = 32'h1;

  localparam longint STANDARD_CYCLES = 8417;
  localparam longint SLIP_LIMIT      = 3;
  localparam int BEATS           = 384;
  localparam int RESULT_BEATS    = 28;
  localparam int WEIGHT_WORDS    = 1024;
  localparam int STANDARD_FRAMES = 8;
  localparam int CLEAR_FRAMES    = 6;
  localparam int CLEAR_FRAME     = 3;
  localparam int WINDOW_WORD     = 200;
  localparam int WINDOW_LANE     = 5;
  localparam int PAUSE           = 12;

  // ACCESS KINDS
  localparam int NONE             = -1;
  localparam int STATUS_READ      = 0;
  localparam int IRQ_STATUS_WRITE = 1;
  localparam int CTRL_WRITE       = 2;
  localparam int IRQ_ENABLE_WRITE = 3;
  localparam int UNMAPPED_READ    = 4;
  localparam int DESCRIPTOR_WRITE = 5;
  localparam int WINDOW_READ      = 6;
  localparam int CTRL_READ        = 7;
  localparam int CLEAR_WRITE      = 8;
  localparam int SWEPT_KINDS      = 7;

  function automatic string kind_name(input int kind);
    case (kind)
      STATUS_READ:      return "STATUS read";
      IRQ_STATUS_WRITE: return "IRQ_STATUS write of 0";
      CTRL_WRITE:       return "CTRL write of 1";
      IRQ_ENABLE_WRITE: return "IRQ_ENABLE write";
      UNMAPPED_READ:    return "unmapped read";
      DESCRIPTOR_WRITE: return "descriptor write";
      WINDOW_READ:      return "window read";
      CTRL_READ:        return "CTRL read";
      CLEAR_WRITE:      return "CTRL write of 3";
      default:          return "no access";
    endcase
  endfunction

  function automatic string edge_name(input longint offset);
    if (offset == 0)
      return "a";
    return offset > 0 ? $sformatf("a+%0d", offset) : $sformatf("a%0d", offset);
  endfunction

  // CLOCKS
  // pclk runs at exactly 10 ns with its edges a quarter of a clk period before a rising clk edge,
  // so an access set up at a given pclk edge is performed at a fixed clk edge.
  localparam real PCLK_PHASE = 0.25;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  longint clk_edge = 0;

  always #0.5 clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #5 pclk = ~pclk;
  end

  always @(posedge clk)
    clk_edge++;

  // DESIGN
  logic        map_tvalid = 1'b0;
  logic        map_tready;
  logic [63:0] map_tdata = '0;
  logic        map_tlast = 1'b0;
  logic        res_tvalid;
  logic        res_tready = 1'b1;
  logic [31:0] res_tdata;
  logic        res_tlast;
  logic        irq;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [7:0]  scan_out;

  // Only the probe build sets the column count. The sign-off command builds the design as it
  // stands, eight columns, and the bench checks CONFIG against COLUMNS.
`ifdef FRAME_START_PROBE
  balclutha_npu #(
    .COLUMNS (COLUMNS)
  ) dut (
`else
  balclutha_npu dut (
`endif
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
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // REPORTING
  int checks = 0;
  int failures = 0;

  task automatic report(input bit ok, input string what);
    checks++;
    if (!ok)
      failures++;
    $display("%s %s", ok ? "PASS" : "FAIL", what);
  endtask

  // A process may run on after $finish until it waits, so the failure is counted as well.
  task automatic abort(input string reason);
    failures++;
    $display("FAIL %s at %0.1f ns, clk edge %0d", reason, $realtime, clk_edge);
    $display("FRAME START FAIL");
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #20ms;
    abort("watchdog");
  end

  // TEST DATA
  localparam string CASES = "tests/cases";
  logic [255:0] weight_image [WEIGHT_WORDS];
  logic [255:0] clear_weight_image [WEIGHT_WORDS];
  logic [31:0]  descriptor_image [24];
  logic [31:0]  clear_descriptor_image [24];
  logic [63:0]  standard_maps [STANDARD_FRAMES * BEATS];
  logic [31:0]  standard_results [STANDARD_FRAMES * RESULT_BEATS];
  logic [63:0]  clear_maps [CLEAR_FRAMES * BEATS];
  logic [31:0]  clear_results [CLEAR_FRAMES * RESULT_BEATS];
  logic [31:0]  clear_marks [CLEAR_FRAMES];
  logic [31:0]  frame_total [1];

  // The image files are read only after their line counts are known, because $readmemh
  // leaves missing lines unknown without stopping.
  function automatic int count_lines(input string path);
    int    file;
    int    lines;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    lines = 0;
    while ($fgets(line, file) > 0)
      if (line.len() > 1)
        lines++;
    $fclose(file);
    return lines;
  endfunction

  task automatic need_file(input string name, input string file, input int lines);
    string path;
    int    found;
    path = {CASES, "/", name, "/", file};
    found = count_lines(path);
    if (found != lines)
      abort($sformatf("%s has %0d lines, expected %0d", path, found, lines));
  endtask

  task automatic load_cases();
    need_file("standard", "frames.hex", 1);
    $readmemh({CASES, "/standard/frames.hex"}, frame_total);
    if (frame_total[0] != STANDARD_FRAMES)
      abort($sformatf("case standard has %0d frames", frame_total[0]));
    need_file("clear", "frames.hex", 1);
    $readmemh({CASES, "/clear/frames.hex"}, frame_total);
    if (frame_total[0] != CLEAR_FRAMES)
      abort($sformatf("case clear has %0d frames", frame_total[0]));

    need_file("standard", "weights.hex", WEIGHT_WORDS);
    need_file("standard", "descriptors.hex", 24);
    need_file("standard", "maps.hex", STANDARD_FRAMES * BEATS);
    need_file("standard", "results.hex", STANDARD_FRAMES * RESULT_BEATS);
    need_file("clear", "weights.hex", WEIGHT_WORDS);
    need_file("clear", "descriptors.hex", 24);
    need_file("clear", "maps.hex", CLEAR_FRAMES * BEATS);
    need_file("clear", "results.hex", CLEAR_FRAMES * RESULT_BEATS);
    need_file("clear", "clear.hex", CLEAR_FRAMES);
    $readmemh({CASES, "/standard/weights.hex"}, weight_image);
    $readmemh({CASES, "/standard/descriptors.hex"}, descriptor_image);
    $readmemh({CASES, "/standard/maps.hex"}, standard_maps);
    $readmemh({CASES, "/standard/results.hex"}, standard_results);
    $readmemh({CASES, "/clear/weights.hex"}, clear_weight_image);
    $readmemh({CASES, "/clear/descriptors.hex"}, clear_descriptor_image);
    $readmemh({CASES, "/clear/maps.hex"}, clear_maps);
    $readmemh({CASES, "/clear/results.hex"}, clear_results);
    $readmemh({CASES, "/clear/clear.hex"}, clear_marks);

    // One weight load serves both cases, and the clear tests need the clear at frame 3 alone.
    for (int word = 0; word < WEIGHT_WORDS; word++)
      if (clear_weight_image[word] !== weight_image[word])
        abort($sformatf("cases standard and clear differ in weight word %0d", word));
    for (int word = 0; word < 24; word++)
      if (clear_descriptor_image[word] !== descriptor_image[word])
        abort($sformatf("cases standard and clear differ in descriptor word %0d", word));
    for (int frame = 0; frame < CLEAR_FRAMES; frame++)
      if (clear_marks[frame] !== 32'(frame == CLEAR_FRAME))
        abort($sformatf("case clear marks frame %0d with %h", frame, clear_marks[frame]));
  endtask

  // APB MASTER
  // Pins change at the falling pclk edge. An access set up at one falling edge reaches its
  // access phase at the next, and the bridge samples it at the rising edge between them.
  task automatic apb_now(input bit write, input logic [15:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, output bit error);
    int waited;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'd0;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    while (!pready) begin
      @(negedge pclk);
      waited++;
      if (waited > 40)
        abort($sformatf("no PREADY for an access to %h", address));
    end
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb(input bit write, input logic [15:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error);
    @(negedge pclk);
    apb_now(write, address, data, read_data, error);
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb(1'b1, address, data, unused, error);
    if (error)
      abort($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    apb(1'b0, address, 32'd0, data, error);
    if (error)
      abort($sformatf("read of %h refused", address));
  endtask

  function automatic logic [15:0] window_address(input int word, input int lane);
    return WINDOW_ADDR | 16'(word << 5) | 16'(lane << 2);
  endfunction

  // The spare descriptor word takes a value that tells each write apart.
  function automatic logic [31:0] spare_value(input longint offset);
    return 32'h5A5A_0000 + 32'(offset + 16);
  endfunction

  // One access of the given kind, set up at the current falling pclk edge.
  task automatic kind_access(input int kind, input longint offset, output logic [31:0] data,
                             output bit error);
    case (kind)
      STATUS_READ:      apb_now(1'b0, STATUS_ADDR, 32'd0, data, error);
      IRQ_STATUS_WRITE: apb_now(1'b1, IRQ_STATUS_ADDR, 32'd0, data, error);
      CTRL_WRITE:       apb_now(1'b1, CTRL_ADDR, ENABLE, data, error);
      IRQ_ENABLE_WRITE: apb_now(1'b1, IRQ_ENABLE_ADDR, FRAME_DONE, data, error);
      UNMAPPED_READ:    apb_now(1'b0, UNMAPPED_ADDR, 32'd0, data, error);
      DESCRIPTOR_WRITE: apb_now(1'b1, SPARE_ADDR, spare_value(offset), data, error);
      WINDOW_READ:      apb_now(1'b0, window_address(WINDOW_WORD, WINDOW_LANE), 32'd0, data, error);
      CTRL_READ:        apb_now(1'b0, CTRL_ADDR, 32'd0, data, error);
      CLEAR_WRITE:      apb_now(1'b1, CTRL_ADDR, ENABLE | CLEAR_STATE, data, error);
      default:          abort($sformatf("unknown access kind %0d", kind));
    endcase
  endtask

  // PERFORM EDGE
  // The register stage holds an access for exactly one cycle, and the edge that ends that
  // cycle performs it. Built without FRAME_START_PROBE, as the sign-off command builds its
  // extra benches, the bench reaches nothing inside dut and takes the perform edge from the
  // latency below, which the probe build measures and checks.
  localparam longint ACCESS_LATENCY = 19;
  longint perform_edge = -1;

`ifdef FRAME_START_PROBE
  always @(negedge clk)
    if (dut.u_regs.stage_valid_q === 1'b1)
      perform_edge = clk_edge + 1;
`endif

  // SETUP
  task automatic load_weights();
    logic [255:0] staging;
    staging = '0;
    for (int word = 0; word < WEIGHT_WORDS; word++) begin
      for (int lane = 0; lane < 7; lane++)
        if (weight_image[word][32 * lane +: 32] !== staging[32 * lane +: 32]) begin
          apb_write(window_address(word, lane), weight_image[word][32 * lane +: 32]);
          staging[32 * lane +: 32] = weight_image[word][32 * lane +: 32];
        end
      apb_write(window_address(word, 7), weight_image[word][255:224]);
    end
  endtask

  longint frames_since_reset = 0;

  // rst_n alone, which keeps the weight memories.
  task automatic restart();
    rst_n = 1'b0;
    repeat (6) @(negedge pclk);
    rst_n = 1'b1;
    repeat (4) @(negedge pclk);
    frames_since_reset = 0;
    for (int word = 0; word < 24; word++)
      apb_write(DESCRIPTOR_ADDR + 16'(4 * (word / 3 * 4 + word % 3)), descriptor_image[word]);
    apb_write(IRQ_ENABLE_ADDR, FRAME_DONE);
    apb_write(CTRL_ADDR, ENABLE);
  endtask

  // MAP SOURCE
  function automatic logic [63:0] map_beat(input bit clear_case, input int frame, input int beat);
    return clear_case ? clear_maps[frame * BEATS + beat] : standard_maps[frame * BEATS + beat];
  endfunction

  task automatic send_beats(input bit clear_case, input int frame, input int first, input int last);
    int waited;
    @(negedge clk);
    for (int beat = first; beat <= last; beat++) begin
      map_tvalid = 1'b1;
      map_tdata = map_beat(clear_case, frame, beat);
      map_tlast = beat == BEATS - 1;
      waited = 0;
      while (!map_tready) begin
        @(negedge clk);
        waited++;
        if (waited > 1000)
          abort($sformatf("map beat %0d is never taken", beat));
      end
      @(negedge clk);
    end
    map_tvalid = 1'b0;
    map_tlast = 1'b0;
  endtask

  // RESULT SINK
  int          result_count = 0;
  logic [31:0] result_beats [RESULT_BEATS];
  logic [31:0] reference_beats [RESULT_BEATS];
  longint      last_result_edge = -1;

  always @(negedge clk)
    if (res_tvalid && res_tready) begin
      if (result_count < RESULT_BEATS)
        result_beats[result_count] = res_tdata;
      result_count++;
      if (res_tlast)
        last_result_edge = clk_edge + 1;
    end

  // AIMED FRAME
  // The map's last beat is held back after beat 382 and offered so that it is transferred
  // at edge a, with a placed relative to the edge that performs the access.
  longint access_latency = -1;      // setup edge to perform edge
  longint wake_latency = -1;        // offer edge to transfer edge after a pause
  longint map_edge = -1;
  longint landed = 0;

  task automatic calibrate_access();
    logic [31:0] data;
    bit          error;
    longint      setup_edge;
    @(negedge pclk);
    setup_edge = clk_edge;
    perform_edge = -1;
    apb_now(1'b0, CONFIG_ADDR, 32'd0, data, error);
`ifndef FRAME_START_PROBE
    perform_edge = setup_edge + ACCESS_LATENCY;
`endif
    if (error || perform_edge <= setup_edge)
      abort("the calibration read of CONFIG is not performed");
    if (data[7:0] != 8'(COLUMNS))
      abort($sformatf("CONFIG.COLUMNS reads %0d in a bench built for %0d", data[7:0], COLUMNS));
    access_latency = perform_edge - setup_edge;
    if (access_latency != ACCESS_LATENCY)
      abort($sformatf("an access is performed %0d clk edges after its setup, not %0d", access_latency,
                      ACCESS_LATENCY));
    $display("an access set up at a falling pclk edge is performed %0d clk edges later", access_latency);
  endtask

  // The last beat has a process of its own, so that it can meet the access in flight.
  bit          last_beat_request = 1'b0;
  longint      offer_edge = -1;
  logic [63:0] last_beat_data = '0;

  initial
    forever begin
      int waited;
      wait (last_beat_request);
      do
        @(negedge clk);
      while (clk_edge < offer_edge);
      if (clk_edge != offer_edge)
        abort("the last map beat is offered too late for its aim");
      map_tvalid = 1'b1;
      map_tdata = last_beat_data;
      map_tlast = 1'b1;
      waited = 0;
      while (!map_tready) begin
        @(negedge clk);
        waited++;
        if (waited > 100)
          abort("the last map beat is never taken");
      end
      map_edge = clk_edge + 1;
      @(negedge clk);
      map_tvalid = 1'b0;
      map_tlast = 1'b0;
      last_beat_request = 1'b0;
    end

  task automatic send_map(input bit clear_case, input int frame, input int kind, input longint offset,
                          output logic [31:0] data, output bit error);
    longint setup_edge;
    data = '0;
    error = 1'b0;
    result_count = 0;
    last_result_edge = -1;
    send_beats(clear_case, frame, 0, BEATS - 2);
    repeat (PAUSE) @(negedge clk);
    repeat (2) @(negedge pclk);
    setup_edge = clk_edge;
    perform_edge = -1;
    if (kind != NONE && wake_latency < 0)
      abort("an aimed access before the wake of the map stream is known");
    offer_edge = kind == NONE ? setup_edge + 4 : setup_edge + access_latency - offset - wake_latency;
    last_beat_data = map_beat(clear_case, frame, BEATS - 1);
    last_beat_request = 1'b1;
    if (kind != NONE)
      kind_access(kind, offset, data, error);
`ifndef FRAME_START_PROBE
    if (kind != NONE)
      perform_edge = setup_edge + access_latency;
`endif
    wait (!last_beat_request);
    if (wake_latency < 0)
      wake_latency = map_edge - offer_edge;
    if (kind != NONE && perform_edge < 0)
      abort($sformatf("%s is never performed", kind_name(kind)));
    landed = perform_edge - map_edge;
  endtask

  // Waits for the frame's results, then reads its registers. The outcome goes to the
  // variables below.
  longint frame_cycles = 0;
  logic [31:0] frame_cycles_register = '0;
  bit     registers_ok = 0;
  bit     results_ok = 0;

  task automatic finish_frame(input bit clear_case, input int frame, input bit capture);
    logic [31:0] count;
    int          waited;
    waited = 0;
    while (result_count < RESULT_BEATS) begin
      @(negedge clk);
      waited++;
      if (waited > 20000)
        abort($sformatf("%0d of %0d result beats", result_count, RESULT_BEATS));
    end
    repeat (20) @(negedge clk);
    if (result_count != RESULT_BEATS)
      abort($sformatf("%0d result beats in one frame", result_count));
    frames_since_reset++;
    frame_cycles = last_result_edge - map_edge;
    apb_read(FRAME_CYCLES_ADDR, frame_cycles_register);
    apb_read(FRAME_COUNT_ADDR, count);
    registers_ok = frame_cycles_register == 32'(frame_cycles) && count == 32'(frames_since_reset);
    if (capture)
      foreach (result_beats[beat])
        reference_beats[beat] = result_beats[beat];
    results_ok = 1'b1;
    foreach (result_beats[beat]) begin
      if (COLUMNS != 8)
        results_ok &= result_beats[beat] === reference_beats[beat];
      else if (clear_case)
        results_ok &= result_beats[beat] === clear_results[frame * RESULT_BEATS + beat];
      else
        results_ok &= result_beats[beat] === standard_results[frame * RESULT_BEATS + beat];
    end
  endtask

  // FRAME START AGAINST EACH ACCESS
  // Every swept frame takes a clear written before its map, so each one repeats the first
  // frame after reset. The case results hold at eight columns only, so at other counts the
  // first frame's results are kept and the later frames are held to them. The descriptors
  // alone set the frame length, which is the same at every count.
  longint largest_slip = 0;
  string  slip_list = "";

  task automatic sweep();
    logic [31:0] data;
    logic [31:0] spare;
    bit          error;
    bit          locked;
    bit          ok;
    string       response;
    string       notes;
    longint      slip;

    restart();
    calibrate_access();

    // Frame with no access
    send_map(1'b0, 0, NONE, 0, data, error);
    finish_frame(1'b0, 0, 1'b1);
    $display("the last map beat is transferred %0d clk edges after it is offered following a pause",
             wake_latency);
    ok = frame_cycles == STANDARD_CYCLES && registers_ok && results_ok;
    if (COLUMNS != 8)
      notes = ", results kept as the reference";
    else
      notes = results_ok ? ", results of the case" : ", results differ from the case";
    report(ok, $sformatf("columns %0d, no access: %0d cycles, FRAME_CYCLES %0d%s", COLUMNS, frame_cycles,
                         frame_cycles_register, notes));

    for (int kind = 0; kind < SWEPT_KINDS; kind++)
      for (longint offset = -1; offset <= 3; offset++) begin
        apb_write(CTRL_ADDR, ENABLE | CLEAR_STATE);
        send_map(1'b0, 0, kind, offset, data, error);
        finish_frame(1'b0, 0, 1'b0);
        slip = frame_cycles - STANDARD_CYCLES;
        locked = landed >= 1;
        ok = landed == offset && registers_ok && results_ok;
        notes = "";

        // Response
        case (kind)
          UNMAPPED_READ:                 ok &= error;
          DESCRIPTOR_WRITE, WINDOW_READ: ok &= error == locked;
          default:                       ok &= !error;
        endcase
        if (kind == STATUS_READ && !error) begin
          ok &= data[0] == locked;
          notes = {notes, $sformatf(", reads %h", data)};
        end
        if (kind == WINDOW_READ && !error) begin
          ok &= data == weight_image[WINDOW_WORD][32 * WINDOW_LANE +: 32];
          notes = {notes, $sformatf(", reads %h", data)};
        end
        if (kind == DESCRIPTOR_WRITE) begin
          apb_read(SPARE_ADDR, spare);
          ok &= spare == (locked ? 32'd0 : spare_value(offset));
          notes = {notes, $sformatf(", DESC7 word 1 reads %h", spare)};
          apb_write(SPARE_ADDR, 32'd0);
        end

        // Frame length
        if (kind == WINDOW_READ && !locked) begin
          ok &= slip >= 0 && slip <= SLIP_LIMIT;
          if (slip > largest_slip)
            largest_slip = slip;
          if (slip_list.len() != 0)
            slip_list = {slip_list, ", "};
          slip_list = {slip_list, $sformatf("%0d at %s", slip, edge_name(offset))};
        end else begin
          ok &= slip == 0;
        end
        if (slip != 0)
          notes = {notes, $sformatf(", %0d late", slip)};
        if (!registers_ok)
          notes = {notes, ", frame registers differ"};
        if (!results_ok)
          notes = {notes, ", results differ"};
        response = error ? "PSLVERR" : "OKAY";
        report(ok, $sformatf("columns %0d, %s at %s (performed at %s): %s, %0d cycles, FRAME_CYCLES %0d%s",
                             COLUMNS, kind_name(kind), edge_name(offset), edge_name(landed), response,
                             frame_cycles, frame_cycles_register, notes));
      end
    $display("columns %0d, cycles by which a window read before the lock delays the frame: %s, at most %0d (limit %0d)",
             COLUMNS, slip_list, largest_slip, SLIP_LIMIT);
  endtask

  // CLEAR_STATE AND STATUS AT THE FRAME START
  // These use the clear case, whose frame 3 alone takes a clear. Its expected results hold
  // at eight columns.
  task automatic clear_frame(input int frame, input int kind, input longint offset, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;
    bit          error;
    bit          ok;
    string       notes;
    send_map(1'b1, frame, kind, offset, data, error);
    finish_frame(1'b1, frame, 1'b0);
    ok = frame_cycles == STANDARD_CYCLES && registers_ok && results_ok;
    notes = "";
    if (kind != NONE) begin
      ok &= landed == offset && !error;
      notes = $sformatf(", %s at %s (performed at %s)", kind_name(kind), edge_name(offset), edge_name(landed));
      if (error)
        notes = {notes, " refused"};
    end
    if (kind == STATUS_READ || kind == CTRL_READ) begin
      ok &= data == expected;
      notes = {notes, $sformatf(" reads %h, expected %h", data, expected)};
    end
    if (!results_ok)
      notes = {notes, ", results differ from the case"};
    if (!registers_ok)
      notes = {notes, ", frame registers differ"};
    report(ok, $sformatf("%s: clear case frame %0d, %0d cycles%s", what, frame, frame_cycles, notes));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    report(data == expected, $sformatf("%s: reads %h, expected %h", what, data, expected));
  endtask

  task automatic clear_tests();
    // Clear written while frame 2 runs, at a+1
    restart();
    clear_frame(0, STATUS_READ, 1, BUSY | PREV_MAP_VALID, "first frame after rst_n");
    clear_frame(1, NONE, 0, 0, "frame before the clear");
    clear_frame(2, CLEAR_WRITE, 1, 0, "clear written after the frame start, running frame keeps its state");
    expect_register(CTRL_ADDR, ENABLE | CLEAR_STATE, "CTRL after the frame that saw the clear written at a+1");
    clear_frame(3, CTRL_READ, 1, ENABLE, "next frame takes the clear");
    clear_frame(4, NONE, 0, 0, "frame after the clear");
    clear_frame(5, NONE, 0, 0, "frame after the clear");

    // Clear pending before the map
    restart();
    clear_frame(0, STATUS_READ, 2, BUSY | PREV_MAP_VALID, "first frame after rst_n");
    clear_frame(1, NONE, 0, 0, "frame before the clear");
    clear_frame(2, NONE, 0, 0, "frame before the clear");
    apb_write(CTRL_ADDR, ENABLE | CLEAR_STATE);
    expect_register(STATUS_ADDR, HIDDEN_VALID, "STATUS with a clear pending");
    clear_frame(3, STATUS_READ, 1, BUSY | PREV_MAP_VALID, "pending clear taken at the frame start");

    // Clear written while frame 2 runs, at a+2
    restart();
    clear_frame(0, NONE, 0, 0, "first frame after rst_n");
    clear_frame(1, NONE, 0, 0, "frame before the clear");
    clear_frame(2, CLEAR_WRITE, 2, 0, "clear written after the frame start, running frame keeps its state");
    expect_register(CTRL_ADDR, ENABLE | CLEAR_STATE, "CTRL after the frame that saw the clear written at a+2");
    clear_frame(3, STATUS_READ, 2, BUSY | PREV_MAP_VALID, "next frame takes the clear");

    // Clear written at edge a
    restart();
    clear_frame(0, NONE, 0, 0, "first frame after rst_n");
    clear_frame(1, NONE, 0, 0, "frame before the clear");
    clear_frame(2, NONE, 0, 0, "frame before the clear");
    clear_frame(3, CLEAR_WRITE, 0, 0, "clear written at the edge of the last map beat, taken by its frame");
    expect_register(CTRL_ADDR, ENABLE, "CTRL after the frame that took the clear written at a");
  endtask

  // SEQUENCE
  initial begin
    load_cases();
    repeat (8) @(negedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(negedge pclk);
    load_weights();
    sweep();
    if (COLUMNS == 8)
      clear_tests();
    else
      $display("clear tests skipped at %0d columns, the case results hold at eight", COLUMNS);
    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0 && checks > 0) begin
      $display("FRAME START PASS");
      $display("BENCH PASS");
    end else begin
      $display("FRAME START FAIL");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
