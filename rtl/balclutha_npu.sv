// Top level of the Balclutha-NPU gesture classifier engine.
module balclutha_npu #(
  parameter int COLUMNS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        map_tvalid,
  output logic        map_tready,
  input  logic [63:0] map_tdata,
  input  logic        map_tlast,

  output logic        res_tvalid,
  input  logic        res_tready,
  output logic [31:0] res_tdata,
  output logic        res_tlast,
  output logic        irq,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic rst;
  logic prst;
  logic prst_clk;

  npu_reset_sync u_reset_clk (
    .clk     (clk),
    .reset_n (rst_n),
    .rst     (rst)
  );

  npu_reset_sync u_reset_pclk (
    .clk     (pclk),
    .reset_n (presetn),
    .rst     (prst)
  );

  npu_reset_sync u_reset_pclk_clk (
    .clk     (clk),
    .reset_n (presetn),
    .rst     (prst_clk)
  );

  // APB BRIDGE
  logic        access_valid;
  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        window_busy;

  npu_apb_bridge u_bridge (
    .pclk         (pclk),
    .prst         (prst),
    .clk          (clk),
    .rst          (rst),
    .prst_clk     (prst_clk),
    .scan_en      (scan_en),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata)
  );

  // FRAME CONTROL
  logic         frame_lock;
  logic         frame_start;
  logic         start_pending;
  logic [1:0]   current_buffer;
  logic [1:0]   previous_buffer;
  logic         previous_valid;
  logic         map_seen;
  logic         hidden_zero;
  logic         core_busy;
  logic         desc_error;
  logic         layers_done;
  logic         hidden_written;
  logic         pack_busy;
  logic         frame_done;
  logic [31:0]  frame_cycles;
  logic         map_error;
  logic         ctrl_enable;
  logic         clear_request;
  logic         take_ready;
  logic         frame_take;
  logic         hidden_valid;
  logic [767:0] descriptors;

  // The frame_start and layers_done pulses are included to keep the lock high across the
  // handover between the units' busy flags.
  assign frame_lock = start_pending | frame_start | core_busy | layers_done | pack_busy;

  // REGISTERS
  logic [3:0]   regs_wmem_ce;
  logic         regs_wmem_we;
  logic [7:0]   regs_wmem_addr;
  logic [255:0] regs_wmem_wdata;
  logic [255:0] wmem_rdata [0:3];

  npu_regs #(
    .COLUMNS (COLUMNS)
  ) u_regs (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .window_busy    (window_busy),
    .frame_lock     (frame_lock),
    .take_ready     (take_ready),
    .frame_take     (frame_take),
    .map_error      (map_error),
    .desc_error     (desc_error),
    .hidden_written (hidden_written),
    .map_seen       (map_seen),
    .frame_done     (frame_done),
    .frame_cycles   (frame_cycles),
    .ctrl_enable    (ctrl_enable),
    .clear_request  (clear_request),
    .hidden_valid   (hidden_valid),
    .descriptors    (descriptors),
    .irq            (irq),
    .wmem_ce        (regs_wmem_ce),
    .wmem_we        (regs_wmem_we),
    .wmem_addr      (regs_wmem_addr),
    .wmem_wdata     (regs_wmem_wdata),
    .wmem_rdata0    (wmem_rdata[0]),
    .wmem_rdata1    (wmem_rdata[1]),
    .wmem_rdata2    (wmem_rdata[2]),
    .wmem_rdata3    (wmem_rdata[3])
  );

  // MAP STREAM
  logic         unpack_we;
  logic [1:0]   unpack_buffer;
  logic [7:0]   unpack_addr;
  logic [127:0] unpack_wdata;

  npu_unpack u_unpack (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .map_tvalid      (map_tvalid),
    .map_tready      (map_tready),
    .map_tdata       (map_tdata),
    .map_tlast       (map_tlast),
    .ctrl_enable     (ctrl_enable),
    .clear_request   (clear_request),
    .hidden_valid    (hidden_valid),
    .frame_lock      (frame_lock),
    .window_busy     (window_busy),
    .map_error       (map_error),
    .map_we          (unpack_we),
    .map_buffer      (unpack_buffer),
    .map_addr        (unpack_addr),
    .map_wdata       (unpack_wdata),
    .take_ready      (take_ready),
    .frame_take      (frame_take),
    .start_pending   (start_pending),
    .frame_start     (frame_start),
    .current_buffer  (current_buffer),
    .previous_buffer (previous_buffer),
    .previous_valid  (previous_valid),
    .map_seen        (map_seen),
    .hidden_zero     (hidden_zero)
  );

  // LAYER ENGINE
  logic [3:0]   core_wmem_ce;
  logic [7:0]   core_wmem_addr;
  logic [2:0]   core_map_ce;
  logic [7:0]   core_map_addr [0:2];
  logic [127:0] map_rdata [0:2];
  logic [1:0]   act_ce;
  logic [1:0]   act_we;
  logic [7:0]   act_addr [0:1];
  logic [63:0]  act_wdata [0:1];
  logic [63:0]  act_rdata [0:1];
  logic         core_gru_ce;
  logic         core_gru_we;
  logic [6:0]   core_gru_addr;
  logic [63:0]  core_gru_wdata;
  logic [63:0]  gru_rdata;

  npu_core #(
    .COLUMNS (COLUMNS)
  ) u_core (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .current_buffer  (current_buffer),
    .previous_buffer (previous_buffer),
    .previous_valid  (previous_valid),
    .hidden_zero     (hidden_zero),
    .descriptors     (descriptors),
    .busy            (core_busy),
    .desc_error      (desc_error),
    .layers_done     (layers_done),
    .hidden_written  (hidden_written),
    .wmem_ce         (core_wmem_ce),
    .wmem_addr       (core_wmem_addr),
    .wmem_rdata0     (wmem_rdata[0]),
    .wmem_rdata1     (wmem_rdata[1]),
    .wmem_rdata2     (wmem_rdata[2]),
    .wmem_rdata3     (wmem_rdata[3]),
    .map_ce          (core_map_ce),
    .map_addr0       (core_map_addr[0]),
    .map_addr1       (core_map_addr[1]),
    .map_addr2       (core_map_addr[2]),
    .map_rdata0      (map_rdata[0]),
    .map_rdata1      (map_rdata[1]),
    .map_rdata2      (map_rdata[2]),
    .act_ce          (act_ce),
    .act_we          (act_we),
    .act_addr0       (act_addr[0]),
    .act_addr1       (act_addr[1]),
    .act_wdata0      (act_wdata[0]),
    .act_wdata1      (act_wdata[1]),
    .act_rdata0      (act_rdata[0]),
    .act_rdata1      (act_rdata[1]),
    .gru_ce          (core_gru_ce),
    .gru_we          (core_gru_we),
    .gru_addr        (core_gru_addr),
    .gru_wdata       (core_gru_wdata),
    .gru_rdata       (gru_rdata)
  );

  // RESULT STREAM
  logic       pack_gru_ce;
  logic [6:0] pack_gru_addr;

  npu_pack u_pack (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start_pending (start_pending),
    .layers_done   (layers_done),
    .desc_error    (desc_error),
    .busy          (pack_busy),
    .frame_done    (frame_done),
    .frame_cycles  (frame_cycles),
    .gru_ce        (pack_gru_ce),
    .gru_addr      (pack_gru_addr),
    .gru_rdata     (gru_rdata),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .res_tdata     (res_tdata),
    .res_tlast     (res_tlast)
  );

  // WEIGHT MEMORIES
  // The registers and the core never hold a weight request in the same cycle, because the
  // frame lock refuses window accesses and the frame start waits for one in flight.
  logic regs_own_wmem;

  assign regs_own_wmem = |regs_wmem_ce;

  npu_sram_256x256 u_wmem0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .ce        (regs_own_wmem ? regs_wmem_ce[0] : core_wmem_ce[0]),
    .we        (regs_own_wmem & regs_wmem_we),
    .addr      (regs_own_wmem ? regs_wmem_addr : core_wmem_addr),
    .wdata     (regs_wmem_wdata),
    .rdata     (wmem_rdata[0])
  );

  npu_sram_256x256 u_wmem1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .ce        (regs_own_wmem ? regs_wmem_ce[1] : core_wmem_ce[1]),
    .we        (regs_own_wmem & regs_wmem_we),
    .addr      (regs_own_wmem ? regs_wmem_addr : core_wmem_addr),
    .wdata     (regs_wmem_wdata),
    .rdata     (wmem_rdata[1])
  );

  npu_sram_256x256 u_wmem2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .ce        (regs_own_wmem ? regs_wmem_ce[2] : core_wmem_ce[2]),
    .we        (regs_own_wmem & regs_wmem_we),
    .addr      (regs_own_wmem ? regs_wmem_addr : core_wmem_addr),
    .wdata     (regs_wmem_wdata),
    .rdata     (wmem_rdata[2])
  );

  npu_sram_256x256 u_wmem3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .ce        (regs_own_wmem ? regs_wmem_ce[3] : core_wmem_ce[3]),
    .we        (regs_own_wmem & regs_wmem_we),
    .addr      (regs_own_wmem ? regs_wmem_addr : core_wmem_addr),
    .wdata     (regs_wmem_wdata),
    .rdata     (wmem_rdata[3])
  );

  // MAP BUFFERS
  // The unpacker writes only the arriving buffer and the core reads only the other two.
  logic [2:0] map_write;

  assign map_write[0] = unpack_we & (unpack_buffer == 2'd0);
  assign map_write[1] = unpack_we & (unpack_buffer == 2'd1);
  assign map_write[2] = unpack_we & (unpack_buffer == 2'd2);

  npu_sram_256x128 u_map0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .ce        (map_write[0] | core_map_ce[0]),
    .we        (map_write[0]),
    .addr      (map_write[0] ? unpack_addr : core_map_addr[0]),
    .wdata     (unpack_wdata),
    .rdata     (map_rdata[0])
  );

  npu_sram_256x128 u_map1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .ce        (map_write[1] | core_map_ce[1]),
    .we        (map_write[1]),
    .addr      (map_write[1] ? unpack_addr : core_map_addr[1]),
    .wdata     (unpack_wdata),
    .rdata     (map_rdata[1])
  );

  npu_sram_256x128 u_map2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .ce        (map_write[2] | core_map_ce[2]),
    .we        (map_write[2]),
    .addr      (map_write[2] ? unpack_addr : core_map_addr[2]),
    .wdata     (unpack_wdata),
    .rdata     (map_rdata[2])
  );

  // ACTIVATION MEMORIES
  npu_sram_256x64 u_act0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .ce        (act_ce[0]),
    .we        (act_we[0]),
    .addr      (act_addr[0]),
    .wdata     (act_wdata[0]),
    .rdata     (act_rdata[0])
  );

  npu_sram_256x64 u_act1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .ce        (act_ce[1]),
    .we        (act_we[1]),
    .addr      (act_addr[1]),
    .wdata     (act_wdata[1]),
    .rdata     (act_rdata[1])
  );

  // GRU MEMORY
  // The packer reads only after layers_done, when the core has finished with it.
  npu_sram_128x64 u_gru (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .ce        (pack_gru_ce | core_gru_ce),
    .we        (~pack_gru_ce & core_gru_we),
    .addr      (pack_gru_ce ? pack_gru_addr : core_gru_addr),
    .wdata     (core_gru_wdata),
    .rdata     (gru_rdata)
  );

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
