Balclutha-NPU microarchitecture
===============================

This note fixes the units inside ``balclutha_npu``, their ports and the cycle
relations between them. The note Balclutha-NPU interface defines the block's
behaviour at its ports. All logic is in SystemVerilog, one module per file
under ``rtl/``, with synchronous active-high resets taken from the reset
synchronisers.

Hierarchy
---------

.. code-block:: text

   balclutha_npu                       top: SRAM wrappers, port muxes, top-level gates
     u_reset_clk, u_reset_pclk_clk, u_reset_pclk   npu_reset_sync
     u_bridge   npu_apb_bridge         APB slave (pclk) and request handshake (clk side)
     u_regs     npu_regs               registers, descriptors, weight staging and window access
     u_unpack   npu_unpack             map stream, beat pairing, rotation, frame start request
     u_pack     npu_pack               result stream
     u_core     npu_core               layer engine
       u_seq      npu_seq              descriptor checks, loops, addresses, parameter loads
       u_fetch    npu_fetch            activation and map operand fetch
       u_array    npu_array            4 x COLUMNS MACs, accumulators, drain registers
         g_column[c].g_row[r].u_pe  npu_pe
       u_requant  npu_requant          per-channel requantizer with two parameter slots
       u_gru      npu_gru              GRU element step
     u_wmem0..3 npu_sram_256x256, u_map0..2 npu_sram_256x128,
     u_act0..1 npu_sram_256x64, u_gru npu_sram_128x64
     npu_clock_gate, npu_sync          wrappers for the kit ICG and two-flop synchronisers

The SRAM wrappers sit at the top so that the macros are ``u_wmem0/u_sram``
and so on. Each wrapper holds ``ce`` low while ``scan_mode`` is high and
clocks its macro through its own ``npu_clock_gate`` enabled by ``ce``, so a
macro sees an edge only in a cycle that accesses it. Read data is valid in the
cycle after a cycle with ``ce`` high and is used only then.

Array pipeline
--------------

For one reduction cycle ``k`` of a pass:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - t
     - ``u_seq`` drives the weight macro address and ``ce``. ``u_fetch`` issues
       any activation or map read needed for ``t + 1``
   * - t + 1
     - Weight read data passes the 4:1 macro select into the 32 weight
       registers. ``u_fetch`` drives the four activations, loaded into each
       column's own activation registers. ``in_valid``, ``in_first``,
       ``in_last`` and ``in_tag`` are valid
   * - t + 2
     - 8 x 8 multiply into the 16-bit product registers
   * - t + 3
     - Column sum of four products and the accumulator (loads on the first
       cycle of a pass)
   * - t + 4
     - On the last cycle of a pass the drain registers hold the sums and
       ``drain_valid`` is high for one cycle

The drain registers hold their value until the next drain. The sequencer
keeps the last cycles of two passes at least 12 cycles apart, delaying the
first cycle of a short dense pass where needed, so a drain is never
overwritten while it is read. ``u_requant`` takes the tag in the
``drain_valid`` cycle D and reads channel ``c`` and its parameters in cycle
D + 1 + c. A parameter slot is therefore free again from D + 9, and the
sequencer writes the other slot for the next pass. An int8 pass writes its
word at D + 12, and a Q12 pass writes its two words at D + 8 and D + 12, the
first at the tag's address and the second at the next word.

Module ports
------------

``npu_pe`` (one multiplier): ``clk``, ``load`` (capture operands), ``weight``
[7:0], ``activation`` [7:0], ``product`` [15:0] out. Registers ``weight_q``,
``activation_q``, ``product_q``. No reset on data registers.

``npu_array #(COLUMNS = 8, TAG_WIDTH = 13)``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - Clock and synchronous reset (control pipeline only)
   * - ``in_valid``, ``in_first``, ``in_last``
     - in
     - 1
     - Reduction cycle, first and last cycle of a pass (cycle t + 1)
   * - ``in_tag``
     - in
     - TAG_WIDTH
     - Carried from ``in_last`` to ``drain_tag``
   * - ``weight_word``
     - in
     - 32 x COLUMNS
     - Column ``c`` lane ``l`` in ``[8(4c+l)+7 : 8(4c+l)]``
   * - ``activation_word``
     - in
     - 32
     - Lane ``l`` in ``[8l+7:8l]``
   * - ``drain_valid``
     - out
     - 1
     - One cycle at t + 4 of the last cycle
   * - ``drain_tag``
     - out
     - TAG_WIDTH
     - Tag of the drained pass, held with the data
   * - ``drain_data``
     - out
     - 32 x COLUMNS
     - Column ``c`` sum in ``[32c+31:32c]``, held until the next drain
   * - ``busy``
     - out
     - 1
     - A pass is in the pipeline

Register names that the slice placement script finds:
``g_column[c].g_row[r].u_pe.weight_q``, ``.activation_q``, ``.product_q``,
and ``g_column[c].accumulator_q``, ``g_column[c].drain_q``. Synthesis names
a register after the wire that it drives, so the product register appears as
``u_pe.product`` in the netlist, and the script accepts both names. Flat
synthesis would merge the eight columns' activation copies, so the flow keeps
them (``flow/synth_keep.tcl``).

Drain tag fields, ``{slot, relu, q12, dst[1:0], dst_addr[7:0]}`` from bit 12
down to bit 0.

``npu_requant``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - 
   * - ``bias_we``, ``scale_we``, ``param_slot``
     - in
     - 1
     - Write a parameter slot
   * - ``bias_word``
     - in
     - 256
     - Bias word, layout as in the interface
   * - ``scale_half``
     - in
     - 128
     - The pass's half of a scale word
   * - ``drain_valid``, ``drain_tag``, ``drain_data``
     - in
     - 
     - From the array
   * - ``wr_valid``
     - out
     - 1
     - Write one 64-bit output word
   * - ``wr_dst``, ``wr_addr``, ``wr_data``
     - out
     - 2, 8, 64
     - Destination memory (1 act0, 2 act1, 3 GRU), word, data
   * - ``busy``
     - out
     - 1
     - Channels of a drain still in the pipeline

``npu_gru`` has one multiplier of two stages, 17 x 13 bits because the
difference ``h - n`` is not saturated. Its ports are ``clk``, ``rst``,
``start`` (pulse), ``hidden_zero``, ``busy``,
``done`` (pulse after the last write); GRU memory request ``mem_ce``,
``mem_we``, ``mem_addr`` [6:0], ``mem_wdata`` [63:0], ``mem_rdata`` [63:0]
(valid the cycle after a read); ``u_act1`` write ``act_we``, ``act_addr``
[7:0], ``act_wdata`` [63:0]. The step takes 252 cycles. ``busy`` rises
the cycle after ``start`` and falls the cycle after ``done``, and the unit
owns the GRU memory and the ``u_act1`` write port while busy.

``npu_core #(COLUMNS = 8)``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - 1
     - Root clock, synchronous reset, clock-gate test enable
   * - ``frame_start``
     - in
     - 1
     - One-cycle pulse: run the descriptors
   * - ``current_buffer``, ``previous_buffer``
     - in
     - 2
     - Map buffer indices, stable for the frame
   * - ``previous_valid``, ``hidden_zero``
     - in
     - 1
     - Previous map present, hidden state reads as zero
   * - ``descriptors``
     - in
     - 8 x 96
     - Words 0 to 2 of DESC0 to DESC7, descriptor ``d`` word ``w`` at
       ``[96d+32w+31 : 96d+32w]``
   * - ``busy``
     - out
     - 1
     - From ``frame_start`` until the last layer's last write
   * - ``desc_error``
     - out
     - 1
     - Pulse: the checks failed, no layer ran
   * - ``layers_done``
     - out
     - 1
     - Pulse: every layer has written its results
   * - ``hidden_written``
     - out
     - 1
     - Pulse: the GRU step has written the hidden state
   * - ``wmem_ce``
     - out
     - 4
     - Weight macro enables (reads only)
   * - ``wmem_addr``
     - out
     - 8
     - Weight row
   * - ``wmem_rdata0`` to ``3``
     - in
     - 256
     - Weight macro read data
   * - ``map_ce``, ``map_addr0`` to ``2``
     - out
     - 3, 8
     - Map buffer reads (current and previous buffers only)
   * - ``map_rdata0`` to ``2``
     - in
     - 128
     - Map buffer read data
   * - ``act_ce``, ``act_we``
     - out
     - 2, 2
     - ``u_act0`` and ``u_act1``
   * - ``act_addr0``, ``act_addr1``, ``act_wdata0``, ``act_wdata1``
     - out
     - 8, 64
     - 
   * - ``act_rdata0``, ``act_rdata1``
     - in
     - 64
     - 
   * - ``gru_ce``, ``gru_we``, ``gru_addr``, ``gru_wdata``
     - out
     - 1, 1, 7, 64
     - GRU memory, used by the requantizer and the GRU step
   * - ``gru_rdata``
     - in
     - 64
     - 

The core gates its own clocks: one gate for ``u_seq`` and ``u_fetch``, one
for ``u_array``, one for ``u_requant`` and one for ``u_gru``, each enabled
while the reset is applied, in the cycle of ``frame_start`` and while its unit
has work. ``busy`` falls only after ``u_requant`` and ``u_gru`` are idle.

Top level
---------

The top muxes the SRAM ports. ``u_core`` owns the weight macros while
``u_core.busy`` is high, and ``u_regs`` owns them otherwise. A map buffer is
written by ``u_unpack`` while it is the arriving buffer and read by ``u_core``
otherwise. ``u_pack`` reads the GRU memory after ``layers_done``, and
``u_core`` owns it until then.

An APB access reaches ``u_regs`` as one ``access_valid`` cycle from the
bridge. ``u_regs`` registers it (access stage), performs it, and registers the
response (``response_valid_q``, error and read data) one cycle later, so the
bridge takes a response that starts from a register: ``response_valid_q`` is
high two ``clk`` cycles after ``access_valid`` for a register or descriptor
access and four cycles after it for a weight-window read. A response that is registered before a reset reaches the bridge is
delivered as it was decided; an access that the reset catches earlier
completes with PSLVERR and changes nothing.

The frame lock is the OR of ``start_pending``, ``frame_start``,
``u_core.busy``, ``layers_done`` and ``u_pack.busy``. The edge at which
``u_unpack`` accepts a kept last beat (``frame_take``) sets ``start_pending``,
samples the previous-map and hidden-state flags and takes a pending clear, one
written at that edge included. ``u_regs`` clears CTRL.CLEAR_STATE there and,
when it takes a clear, STATUS.HIDDEN_VALID. ``frame_start`` rises at the next
edge, or later while a weight-window access is in flight (``window_busy``, a
weight chip enable or a pending read), and ``start_pending`` falls one cycle
after it. No other register access holds the start back. The ``u_regs`` gate
opens on ``take_ready``, which comes from flops alone, for the edge that may
take the frame. ``u_unpack`` lets the last beat of a map through only when the
lock is clear.

Free-running flops are the synchroniser stages, the ``map_tvalid`` sample that
wakes the unpacker and the request sample that wakes the registers. Every
other flop sits behind one of the unit gates: registers, weight staging,
unpacker, packer, and the four core gates.
