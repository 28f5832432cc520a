Balclutha-NPU interface
=======================

This note defines what is seen at the ports and registers of ``balclutha_npu``:
the port list, the stream formats, the register map, the descriptor format, the
memory layouts and the arithmetic of every layer. The testbench and the
reference model are written from it. Where two requests can meet on one address
or resource, the outcome is given here.

Ports
-----

Every output is driven from a flip-flop. No input reaches an output through
logic alone.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - Compute clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - Reset of the ``pclk`` domain, active low
   * - ``map_tvalid``
     - in
     - 1
     - clk
     - Map stream valid
   * - ``map_tready``
     - out
     - 1
     - clk
     - Map stream ready
   * - ``map_tdata``
     - in
     - 64
     - clk
     - Eight map bins
   * - ``map_tlast``
     - in
     - 1
     - clk
     - Last beat of a map
   * - ``res_tvalid``
     - out
     - 1
     - clk
     - Result stream valid
   * - ``res_tready``
     - in
     - 1
     - clk
     - Result stream ready
   * - ``res_tdata``
     - out
     - 32
     - clk
     - Result beat
   * - ``res_tlast``
     - out
     - 1
     - clk
     - Last result beat of a frame
   * - ``irq``
     - out
     - 1
     - clk
     - Interrupt, active high, level
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``paddr``
     - in
     - 16
     - pclk
     - APB byte address
   * - ``pwdata``
     - in
     - 32
     - pclk
     - APB write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - APB read data
   * - ``pready``
     - out
     - 1
     - pclk
     - APB ready
   * - ``pslverr``
     - out
     - 1
     - pclk
     - APB error response
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, also the clock-gate test enable
   * - ``scan_mode``
     - in
     - 1
     - 
     - Scan test mode, holds the SRAM chip enables low
   * - ``scan_in``
     - in
     - 8
     - 
     - Scan chain inputs (chains 0 to 6 on ``clk``, 7 on ``pclk``)
   * - ``scan_out``
     - out
     - 8
     - 
     - Scan chain outputs, tied low in the RTL and stitched after placement

Both streams follow the AXI4-Stream valid/ready rule: a beat is transferred on
a rising edge of ``clk`` at which valid and ready are both high, and a sender
holds its beat and its valid until the beat is transferred (Valid and Ready
Handshake Receiver, section "Constraints"; Stoppbare Pipeline und
Backpressure, section "Wenn der Empfänger nicht jeden Zyklus bereit ist"). ``map_tready`` and ``res_tvalid`` are
flip-flop outputs, so no ready or valid chain crosses the block boundary.

Map stream
----------

A map is 384 beats. Beat ``k`` carries receiver ``k / 128``, row
``(k / 4) % 32`` and bins ``8 * (k % 4)`` to ``8 * (k % 4) + 7``, bin
``8 * (k % 4) + i`` in bits ``[8i+7:8i]``. Bins are unsigned log magnitudes
(0 to 255). ``map_tlast`` is high on beat 383 alone.

The unpacker pairs beats into 128-bit map words. Word address
``receiver * 64 + row * 2 + (bin >= 16)`` holds bin ``b`` in bits
``[8(b%16)+7 : 8(b%16)]``, so the even beat of a pair forms the low half.

The ``clk`` edge that transfers beat 383 of a kept map, with ``map_tlast``
high, takes the frame. STATUS.BUSY rises and the frame is locked at that edge,
and the frame starts at the next edge unless a weight-window access delays it
(Result stream). ``map_tready`` is held low on the 384th beat of a map until
the engine is idle and every result beat of the previous frame has been
transferred. The first 383 beats of a map are taken while a frame runs, at one
beat per cycle.

Malformed maps:

* A beat with ``map_tlast`` high before beat 383 ends the map. MAP_ERROR is set
  and the map is dropped. The next beat starts a new map.
* Beat 383 without ``map_tlast`` sets MAP_ERROR and drops the map. Beats are
  then taken and discarded up to and including the next beat with
  ``map_tlast`` high, and the beat after that starts a new map.
* A dropped map leaves the buffers unrotated. The arriving buffer is written
  again by the next map.

The hold applies to the 384th beat whether or not it carries ``map_tlast``.
While CTRL.ENABLE is clear, a complete map is accepted without the hold on its
last beat, and dropped without rotation and without an error. CTRL.ENABLE is
sampled in every cycle in which the 384th beat waits. The map is kept when
CTRL.ENABLE was set in the cycle before its 384th beat is transferred, the
sample that the hold decision also uses, so a beat held while ENABLE is
cleared is taken in the next cycle and dropped.

Result stream
-------------

A frame that completes sends 28 beats, with ``res_tlast`` on beat 27.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0 to 3
     - ``[8i+7:8i]``, i = 0 to 3
     - int8 score ``4 * beat + i`` (16 classes)
   * - 4 to 27
     - ``[15:0]``, ``[31:16]``
     - Hidden state ``h'[2m]`` and ``h'[2m+1]`` in Q4.12, m = beat - 4

With the standard network of seven layers and ``res_tready`` held high, the
last result beat is accepted exactly 8,417 cycles after the last map beat
(eight columns). The design is cycle-exact, so any other count is a fault.
A weight-window access taken before the lock can delay the frame by up to 2
cycles, because the frame start waits until the access has released the
weight memory. A read performed at the edge that takes the frame delays it by
2 cycles, and a commit at that edge or a read one edge earlier by 1. No other
access moves the frame.

At the ``clk`` edge after the last beat is transferred, IRQ_STATUS.FRAME_DONE
is set, FRAME_COUNT increments and FRAME_CYCLES takes the count of ``clk``
cycles from the acceptance of the last map beat to the acceptance of the last
result beat (both edges counted once, so a frame that starts at edge ``a`` and
ends at edge ``b`` reads ``b - a``).

Registers
---------

APB addresses are byte addresses. ``paddr[1:0]`` is ignored. An access takes
six ``pclk`` cycles from its setup phase to the cycle in which ``pready`` is
high, or seven when its setup phase directly follows the ``pready`` cycle of
the access before (``clk`` at 1.0 GHz, ``pclk`` at 100 MHz). The request
synchroniser can resolve a cycle late without changing these counts. If the
acknowledge synchroniser resolves late, each change that it carries takes one
``pclk`` cycle more, so an access takes at most seven cycles, or nine back to
back. Every access completes with ``pready`` high for one cycle, and
``pready`` is high only in the last cycle of an access. An access with an
error response changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0xBA1C0001
     - Block identification
   * - 0x0004
     - CONFIG
     - RO
     - 0x00080408
     - [7:0] COLUMNS, [15:8] ROWS (4), [23:16] DESCRIPTORS (8)
   * - 0x0008
     - CTRL
     - RW
     - 0
     - [0] ENABLE, [1] CLEAR_STATE
   * - 0x000C
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] PREV_MAP_VALID, [2] HIDDEN_VALID
   * - 0x0010
     - IRQ_STATUS
     - W1C
     - 0
     - [0] FRAME_DONE, [1] MAP_ERROR, [2] DESC_ERROR
   * - 0x0014
     - IRQ_ENABLE
     - RW
     - 0
     - [2:0] as IRQ_STATUS
   * - 0x0018
     - FRAME_COUNT
     - RO
     - 0
     - Frames completed with results, wraps at 2^32
   * - 0x001C
     - FRAME_CYCLES
     - RO
     - 0
     - Cycles of the last completed frame
   * - 0x0100 to 0x017C
     - DESC0 to DESC7
     - RW
     - 0
     - Four words per descriptor at ``0x100 + 16 * d + 4 * w``
   * - 0x8000 to 0xFFFC
     - Weight window
     - RW
     - 
     - Word ``paddr[14:5]``, lane ``paddr[4:2]``

Unused fields read as zero. Writes to RO registers complete without error and
change nothing. Any other address in 0x0000 to 0x7FFF completes with PSLVERR.

* CTRL.CLEAR_STATE is set by writing one and reads as one until the next frame
  is taken, which clears it, also when that frame fails the descriptor checks.
  A clear performed at the edge that takes a frame is taken by that frame.
  That frame reads its previous map as zero (as the first frame after reset
  does), and it and every later frame read the hidden state as zero until a
  GRU step has written it. Writing zero has no effect on a pending clear.
* STATUS.BUSY rises at the edge that takes a frame and falls at the edge that
  transfers its last result beat, or at the end of a frame stopped by
  DESC_ERROR.
* STATUS.PREV_MAP_VALID is high when the buffer that the next frame will read
  as its previous map holds a map. It rises when the first frame after reset is
  taken (that frame itself reads its previous map as zero) and reads low while
  a clear is pending. STATUS.HIDDEN_VALID is high when the hidden state has
  been written by a GRU step since reset or the last clear. A pending clear
  does not lower it. The edge that takes the clear with a frame does.
* ``irq`` is the OR of IRQ_STATUS AND IRQ_ENABLE, registered, so it follows
  a change of either within two ``clk`` cycles. A W1C write
  that meets a new event on the same bit in the same cycle leaves the bit set.

Weight window. A write to lanes 0 to 6 fills that 32-bit lane of a 256-bit
staging register. A write to lane 7 writes ``{pwdata, staging[223:0]}`` to the
addressed weight word. A read returns the addressed lane of the word held in
the weight memory, not the staging register. The staging register is cleared by
``rst_n`` and keeps its lanes after a commit.

Frame lock. Every access to the weight window or to the descriptors that is
taken while a frame is locked completes with PSLVERR and changes nothing. The
frame is locked from the cycle after the last map beat is accepted to the end
of the frame (STATUS.BUSY). Busy is decided once, in the ``clk`` cycle that
ends with the edge that performs the access. An access performed at the edge
that takes the frame or earlier completes normally. The frame start waits
until a weight-window access has released the weight memory, and a descriptor
write is seen by the frame. Register accesses other than these are never
refused for a frame.

Map overrun (release 1.2.1)
---------------------------

Release 1.2.1 lets software learn that the engine has held the map stream
back, that is, fallen behind the frames. It changes two registers and
nothing else.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0010
     - IRQ_STATUS
     - W1C
     - 0
     - [0] FRAME_DONE, [1] MAP_ERROR, [2] DESC_ERROR, [3] OVERRUN
   * - 0x0014
     - IRQ_ENABLE
     - RW
     - 0
     - [3:0] as IRQ_STATUS

The hold decision is made in each cycle for the cycle that follows, and
``map_tready`` and a hold flag in the unpacker are both loaded from it. It
is set when the next beat to be taken, counting a beat transferred at that
edge, is the 384th of a map that is not being discarded, CTRL.ENABLE is set
and the frame is locked. From the transfer of beat 382 until the 384th beat
is transferred, the unpacker is clocked in every cycle, so the flag always
holds the decision of the cycle before. A cycle is held when ``map_tvalid``
is high and the flag is set. The flag never raises ``map_tready``, which
still rises only in the cycle after the unpacker wakes.

The unpacker records each held cycle in a flop, and IRQ_STATUS.OVERRUN is
set at the end of the cycle after it, as MAP_ERROR is one cycle after the
beat that causes it. Below, the event of a held cycle ``c`` is the edge at
the end of cycle ``c + 1``. A cycle in which ``map_tready`` is low for any
other reason is not held, for example while the unpacker wakes after cycles
without ``map_tvalid`` with the frame unlocked, or while a reset is applied.

The outcome where the event meets another change:

* In a stream without gaps, beat 383 is offered in the cycle after beat 382
  is transferred. If the frame is locked then, that cycle is held. A hold of
  one cycle sets the bit once.
* A long hold sets the bit at its first event, and every later held cycle
  sets it again.
* A W1C write of bit 3 that takes effect at an event edge leaves it set, so
  the bit cannot be cleared until one cycle after the last held cycle.
* The last held cycle is the first cycle in which the frame is no longer
  locked. A W1C at its event edge leaves the bit set, and a W1C at any later
  edge clears it. In a stream without a pause, ``map_tready`` rises in the
  cycle after it, so the event edge is the edge at which the 384th beat is
  transferred. If the beat is first offered in that very cycle after a
  pause, the wake keeps ``map_tready`` low one cycle longer, and the beat is
  transferred one edge after the event.
* If CTRL.ENABLE is cleared during a hold, every cycle up to and including
  the first one in which ENABLE reads clear is held. The beat is then taken
  and dropped as described under Map stream. A 384th beat that is offered
  while ENABLE reads clear is never held and never sets the bit. Neither is
  one that finds the frame unlocked.
* A sender may pause after beat 382. The flag follows the frame lock and
  CTRL.ENABLE during the pause, cycles without ``map_tvalid`` are not held,
  and held cycles start in the first cycle in which the 384th beat is
  offered while the decision of the cycle before is set, whether or not
  ``map_tready`` is also low for the wake.
* ``rst_n`` clears the bit, the flag and the event flop, and no cycle is held
  while the reset is applied. The reset abandons a map that is partly
  received, so the first beat after the reset is beat 0 of a new map and no
  cycle is held in the first 383 beats after it, even if ``map_tvalid``
  stayed high throughout.
* IRQ_ENABLE[3] enables the bit into ``irq`` with the rule of the other bits.
  ``irq`` is loaded from the next value of IRQ_STATUS and IRQ_ENABLE, in
  the same edge as the bit, so it rises at the event edge when the enable is
  set, and otherwise follows a change of either within two ``clk`` cycles.

Memories and layouts
--------------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Words x bits
     - Use
   * - weight (``u_wmem0`` to ``u_wmem3``)
     - 1,024 x 256
     - Word ``w`` in macro ``w[9:8]``, row ``w[7:0]``
   * - map (``u_map0`` to ``u_map2``)
     - 3 x 256 x 128
     - Arriving, current and previous map, 192 words each
   * - act0, act1 (``u_act0``, ``u_act1``)
     - 256 x 64
     - int8 activations, channel ``c`` of a word in bits ``[8c+7:8c]``
   * - GRU (``u_gru``)
     - 128 x 64
     - Q4.12 hidden state and gate sums, int8 scores

Weight word: column ``c`` (output channel ``8q + c`` of pass ``q``), lane ``l``
in bits ``[8(4c+l)+7 : 8(4c+l)]``, so APB lane ``c`` holds column ``c``.
Weight words of pass ``q`` of a layer start at ``WBASE + q * R``, where ``R``
is the layer's reduction cycles per pass, and word ``WBASE + q * R + k``
serves reduction cycle ``k``, lane ``l`` multiplying reduction element
``4k + l``.

Bias word of pass ``q`` at ``PBASE + q``: channel ``c`` in bits
``[32c+31:32c]``, holding the int24 bias in ``[23:0]`` and the shift in
``[29:24]`` (bits ``[31:30]`` are ignored). Scale word of pass ``q`` at
``PBASE + P + q / 2`` (P passes in the layer, integer division): half
``q % 2`` at bits ``[128h+127:128h]``, channel ``c`` an unsigned 16-bit scale
in bits ``[16c+15:16c]`` of its half.

GRU memory map, in words: hidden state h in Q4.12 (0 to 11, element ``j`` in
word ``j / 4``, bits ``[16(j%4)+15:16(j%4)]``), r sums (16 to 27), z sums
(28 to 39), n_x sums (40 to 51), n_h sums (52 to 63) and the 16 int8 scores
(64 and 65). The int8 hidden state is held in ``u_act1`` words 250 to 255.

Descriptors
-----------

Descriptors run in order from DESC0 until the one with LAST set. Fields that
are not listed read as zero.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - [1:0]
     - KIND
     - 0 CONV_MAP, 1 CONV, 2 DENSE, 3 GRU_N
   * - 0
     - [2]
     - RELU
     - Clamp outputs at zero
   * - 0
     - [3]
     - Q12
     - Outputs saturate to Q4.12, four to a word; else int8, eight to a word
   * - 0
     - [4]
     - LAST
     - Last layer of the frame
   * - 0
     - [9:8]
     - SRC
     - 0 map buffers, 1 act0, 2 act1
   * - 0
     - [13:12]
     - DST
     - 1 act0, 2 act1, 3 GRU memory
   * - 0
     - [21:16]
     - SIZE
     - Input width and height of a convolution
   * - 1
     - [7:0]
     - SRC_BASE
     - First source word
   * - 1
     - [15:8]
     - DST_BASE
     - First destination word
   * - 1
     - [23:16]
     - SRC_WORDS
     - Convolution: words per input pixel. Dense: words of the input vector
   * - 1
     - [31:24]
     - PASSES
     - Convolution: passes per output pixel. Dense: passes
   * - 2
     - [9:0]
     - WBASE
     - First weight word
   * - 2
     - [25:16]
     - PBASE
     - First parameter word

Reduction per pass (elements, in order) and cycles ``R``:

* CONV_MAP: element ``e = ch * 9 + ky * 3 + kx`` for input channel ``ch``
  (0 to 2 the current map's receivers, 3 to 5 the previous map's) and tap
  ``(ky, kx)``, then two pad elements (54, 55). R = 14. SIZE is 32 and
  PASSES is 1. SRC_BASE and SRC_WORDS are ignored.
* CONV: element ``e = (ky * 3 + kx) * 8 * SRC_WORDS + ch``. R =
  18 * SRC_WORDS.
* DENSE: element ``e = 8 * i + c`` for byte ``c`` of source word
  ``SRC_BASE + i``. R = 2 * SRC_WORDS.
* GRU_N: as DENSE, over the first half of the source words for passes 0 to
  P/2 - 1 and over the second half for the rest. R = SRC_WORDS.

A convolution is 3x3, stride 2, padding 1. Output pixel ``(oy, ox)`` reads
input pixel ``(2oy - 1 + ky, 2ox - 1 + kx)``. Output pixels run in row order,
and pass ``q`` of a pixel gives output channels ``8q`` to ``8q + 7`` at word
``DST_BASE + (oy * SIZE / 2 + ox) * PASSES + q``. Input pixel ``(y, x)`` of a
CONV is at word ``SRC_BASE + (y * SIZE + x) * SRC_WORDS + w`` for channels
``8w`` to ``8w + 7``. Dense pass ``q`` gives outputs ``8q`` to ``8q + 7`` at word
``DST_BASE + q`` (int8) or ``DST_BASE + 2q`` and ``+ 2q + 1`` (Q12). A
convolution with Q12 set writes its output group ``n = pixel * PASSES + q``
to words ``DST_BASE + 2n`` and ``+ 2n + 1`` in the same way.

Operands. A map bin enters the multipliers as ``bin XOR 0x80`` (``bin - 128``
as int8). Padding, the pad elements of CONV_MAP, and every bin of a previous
map that is not valid read as 0x80 (a raw bin of zero). Padding of CONV reads
as zero. While the hidden state is cleared, words 250 to 255 of ``u_act1``
read as zero in every layer, and GRU words 0 to 11 read as zero in the GRU
step.

A GRU_N layer is followed by the GRU step, which always runs 48 elements over
the fixed GRU memory words listed above, whatever the layer's DST_BASE. The
result packer reads GRU words 64, 65 and 0 to 11 as stored. CONV_MAP input
pixel ``(y, x)`` is map row ``y`` and bin ``x``. Descriptors after the first
with LAST set are not read.

Descriptor checks. At frame start the descriptors are checked in order up to
the first with LAST set. A failure sets DESC_ERROR, runs no layer and sends no
result beat. The maps are rotated all the same, and the hidden state is kept.
When DESC ``d`` is the first to fail (``d`` = 7 when none has LAST set),
STATUS.BUSY falls and the lock is released ``7 + d`` ``clk`` edges after the
edge that took the frame, later by any delay of the frame start (Result
stream), and DESC_ERROR is set one edge after that. A descriptor fails when:

* no descriptor of the eight has LAST set;
* KIND is CONV_MAP and SRC is not 0, or KIND is another and SRC is not 1 or 2;
* DST is 0, or DST equals SRC;
* Q12 is set and DST is not 3, or KIND is GRU_N and Q12 is clear;
* KIND is CONV_MAP and SIZE is not 32 or PASSES is not 1;
* KIND is CONV and SIZE is not 16 or 8, or SRC_WORDS or PASSES is not 1 or 2;
* KIND is DENSE or GRU_N and SRC_WORDS or PASSES is zero, or KIND is GRU_N
  and SRC_WORDS or PASSES is odd;
* a source, destination, weight or parameter range runs past the end of its
  memory (256 words for act0 and act1, 128 for the GRU memory, 1,024 for
  weights and parameters). The ranges are: source ``SIZE * SIZE * SRC_WORDS``
  (CONV) or ``SRC_WORDS`` (dense kinds) words; destination
  ``(SIZE / 2)^2 * PASSES`` words (convolutions) or ``PASSES`` words (dense
  kinds), doubled for Q12; weights ``PASSES * R`` words, since every pixel of a
  convolution uses the same weights; parameters ``PASSES + (PASSES + 1) / 2``
  words.

Arithmetic
----------

MAC array. Products are int8 by int8. Each column sums its four products and
its accumulator in 32 bits, wrapping. The first cycle of a pass loads the sum
of the four products instead of adding.

Requantizer, for each output channel with accumulator ``acc``, bias ``b``
(int24), shift ``s`` (0 to 63) and scale ``m`` (unsigned 16-bit):

* ``v = acc + b``, exact (33 bits);
* ``p = v * m``, exact;
* ``y = p`` if ``s = 0``, else ``(p + 2^(s-1)) >> s`` with an arithmetic shift
  (round half up);
* ``y`` saturates to [-128, 127] (int8) or [-32768, 32767] (Q12);
* with RELU, negative ``y`` becomes 0.

GRU step. It runs after the last pass of a GRU_N layer, for ``j`` from 0 to 47,
with Q4.12 values as 16-bit signed integers and ``sat`` saturating to
[-32768, 32767]:

* ``r = sigmoid(rs[j])``, ``z = sigmoid(zs[j])``;
* ``u = sat(nx[j] + sat((r * nh[j]) >> 12))``;
* ``n = tanh(u)``;
* ``h'[j] = sat(n + ((z * (h[j] - n)) >> 12))``, where the difference
  ``h[j] - n`` is exact (17 bits) and only the final sum saturates;
* the int8 state is ``h8[j] = h'[j] >> 5`` saturated to [-128, 127].

Shifts are arithmetic. ``h'`` is written to GRU words 0 to 11 and ``h8`` to
``u_act1`` words 250 to 255, and the hidden state is then valid.

``sigmoid(x)``: segment ``i = (x >> 12) + 8`` (0 to 15), fraction
``f = x & 0xFFF``, result ``S[i] + (((S[i+1] - S[i]) * f) >> 12)`` with

``S = 1, 4, 10, 27, 74, 194, 488, 1102, 2048, 2994, 3608, 3902, 4022, 4069,
4086, 4092, 4095``.

``tanh(x)``: ``c = min(max(x, -16384), 16383) + 16384``, segment
``i = c >> 11``, fraction ``f = c & 0x7FF``, result
``T[i] + (((T[i+1] - T[i]) * f) >> 11)`` with

``T = -4093, -4089, -4076, -4041, -3949, -3707, -3119, -1893, 0, 1893, 3119,
3707, 3949, 4041, 4076, 4089, 4093``.

The knots are ``floor(4096 * g(x_i) + 0.5)`` at ``x_i = i - 8`` (sigmoid) and
``x_i = i / 2 - 4`` (tanh).

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and applied inside after
two-stage synchronisers. Each must be held low for at least 4 ``pclk`` cycles
(40 ns). The derivation is in the specification. A reset may be asserted
again at any time after it rises.

``rst_n`` alone:

* From the third ``clk`` edge after ``rst_n`` falls until it has risen and
  passed its synchroniser, ``map_tready``, ``res_tvalid`` and ``irq`` are low.
* Every register of the ``clk`` domain takes its reset value: CTRL, IRQ
  status and enables, counters, descriptors and the weight staging register
  are cleared, a partly received map and a running frame are abandoned, and
  the previous map and the hidden state are marked not valid. SRAM contents
  are kept.
* An APB transfer that the ``clk`` side performed before the reset completes
  with its own response and data. A transfer that reaches the ``clk`` side
  while it is in reset completes with PSLVERR and changes nothing. Each
  transfer is performed at most once. Accesses are performed again from the
  fourth ``clk`` edge after ``rst_n`` rises.
* The ``pclk`` domain is not affected.

``presetn`` alone:

* From the third ``pclk`` edge after ``presetn`` falls, the APB side is idle
  with ``pready`` and ``pslverr`` low. A transfer in flight is abandoned.
* The ``clk`` side ignores the request level from the third ``clk`` edge
  after ``presetn`` falls until it has risen, so no access is performed from
  half-reset data. A request taken at the second edge is still performed at
  the third. An access that the ``clk`` side has already performed stays
  performed.
* The ``clk`` domain keeps every other state, and frames and streams go on.

Both resets together return the whole block to its reset state.
