Balclutha-NPU specification
===========================

Balclutha-NPU is the gesture classifier engine of the 60 GHz radar SoC. Each
frame it takes one range-Doppler map from the FFT block (three receivers,
32 x 32 bins, 8-bit log magnitude), stacks it with the previous map and runs
an int8 convolutional-recurrent network: three stride-2 3x3 convolutions
(6, 8, 16 and 16 channels, ReLU), a 256-to-48 dense layer, a 48-unit GRU whose
state carries across frames, and a 16-class output layer. It returns 16 int8
scores and the 48 Q4.12 hidden values on a result stream and raises an
interrupt.

The block is ``balclutha_npu``, one flat level on ASAP7 with ten SRAM macros,
closed at 1.0 GHz. What is seen at its ports and registers is defined in the
note Balclutha-NPU interface. Units, internal ports and the array pipeline are
in Balclutha-NPU microarchitecture, and integration rules in Balclutha-NPU
integration notes.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - ``clk``
     - 1.0 GHz at SS (0.63 V, 100 C), hold at FF too, uncertainty 30 ps setup
       and 8 ps hold, 5% OCV
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
   * - Modes
     - ``func``, and ``shift`` with both clocks at 100 MHz. Full scan,
       synchronous resets
   * - Port budgets
     - 400 ps into the map inputs, 500 ps out on results and ``irq``, 4 ns
       each way on APB
   * - Outline
     - Rectangle, 2:1, long side east-west, 53% utilisation of the area left
       by macros and halos. Maps west, results east, APB and scan north
   * - Layers
     - Signals on M1 to M7, M8 and M9 for power
   * - Threshold voltage
     - SLVT at most 32% of cells, LVT unrestricted
   * - Static IR drop
     - At most 2% per rail, counting 2.0 mW per 256x256 macro and 0.8 mW per
       smaller one
   * - Idle power
     - Standard-cell power with no traffic at most 15% of full load, and at
       least 95% of flops behind clock gates
   * - Latency
     - A frame finishes within 80,000 / COLUMNS cycles of its last map beat
       (10,000 at eight columns). Frames arrive every 250,000 cycles

Network and cycle budget
------------------------

The array has 4 rows and ``COLUMNS`` columns. A row carries one activation of
the reduction to every column, and each column computes one output channel from
its own four weights. One 256-bit weight word therefore feeds 32 multipliers
each cycle.

.. list-table::
   :header-rows: 1

   * - Layer
     - In to out
     - Reduction
     - MACs
     - Weight words
     - Passes
     - Array cycles
   * - conv1
     - 6x32x32 to 8x16x16
     - 54 (56)
     - 110,592
     - 14
     - 1 per pixel
     - 3,584
   * - conv2
     - 8x16x16 to 16x8x8
     - 72
     - 73,728
     - 36
     - 2 per pixel
     - 2,304
   * - conv3
     - 16x8x8 to 16x4x4
     - 144
     - 36,864
     - 72
     - 2 per pixel
     - 1,152
   * - dense
     - 256 to 48
     - 256
     - 12,288
     - 384
     - 6
     - 384
   * - GRU r and z sums
     - 96 to 2 x 48
     - 96
     - 9,216
     - 288
     - 12
     - 288
   * - GRU n sums
     - 48 to 2 x 48
     - 48
     - 4,608
     - 144
     - 12
     - 144
   * - output
     - 48 to 16
     - 48
     - 768
     - 24
     - 2
     - 24
   * - total
     - 
     - 
     - 248,064
     - 962
     - 37
     - 7,880

On top of the 7,880 array cycles a frame spends about 10 cycles per layer
change, up to 2 bubble cycles per parameter word read, the GRU element step
and the 28 result beats. The reference model prints the estimate for 6, 8 and
10 columns (``python3 model/npu_model.py --estimate``). At eight columns it is
about 8,400 cycles against the 10,000 budget. At six, conv1 needs two passes
per pixel (13,476 array cycles against 13,333), and at ten a weight word would
need 320 bits while the convolutions use only 80% of the columns. We close the
design at ``COLUMNS = 8``. The parameter stays in the RTL for the trial
synthesis, whose cell counts are recorded in ``runs/``.

Map bins are unsigned, so the operand fetch flips bit 7 to give ``bin - 128``
as a signed operand. Padding and a cleared previous map read as 0x80, the
operand of a raw bin of zero, and the conv1 bias holds 128 times the sum of
its weights (at most 884,736, inside int24), so conv1 computes on the raw bins
with zero padding. Every sum inside the GRU unit saturates to the Q4.12 range,
so a large pre-activation gives tanh of +1 and not a wrapped -1.

Pipeline and timing budget
--------------------------

The array runs from descriptors without stalls. The per-cycle budget at SS is
1,000 ps less 30 ps of uncertainty, with cell and net delays derated by 5%, so
about 920 ps of logic and wire delay, as the views give it, fits in a cycle. The fakeram views are
typical only and take a 10% derate, so the macro's 218 ps read access counts
as 240 ps.

* Weight path. Cycle 0 registers the weight address at the macro. In cycle 1
  the read data passes a 4:1 macro select and up to about 190 um of wire into
  the 32 weight registers, about 510 ps of 1,000. The macro's data pins sit in
  the lower 37 um of its pin edge, so the columns farthest from a macro take
  the bits nearest the top.
* Multiply. The 8 x 8 multiply with the activation broadcast is the tightest
  array path. Each column has its own copy of the four activation registers,
  so an activation drives 4 multipliers and not 32.
* Accumulate. A carry-save reduction of four products and the accumulator,
  then a 32-bit carry-propagate adder, about 450 ps.
* Requantizer and GRU multipliers. The 33 x 16 and 17 x 13 multiplies are
  split over two register stages each.

Long paths found at placement are fixed in the RTL. ``map_tready`` and
``res_tvalid`` come straight from flip-flops, following the valid/ready
contract of Stoppbare Pipeline und Backpressure (sections "Wenn der Empfänger
nicht jeden Zyklus bereit ist" and "Auch ready ist ein Timing-Pfad"), so no
ready chain crosses a unit or the block boundary. Every port is registered at
the boundary.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Readers and writers
   * - ``u_wmem0`` to ``u_wmem3``
     - fakeram7_256x256
     - Weights, bias and shift words, scale words (1,024 words)
     - APB window writes and reads, sequencer reads
   * - ``u_map0`` to ``u_map2``
     - fakeram_256x128
     - Arriving, current and previous map (192 words each)
     - Unpacker writes, fetch reads
   * - ``u_act0``, ``u_act1``
     - fakeram_256x64
     - Activations, one word per pixel and 8 channels
     - Requantizer and GRU writes, fetch reads
   * - ``u_gru``
     - fakeram7_128x64
     - Hidden state in Q4.12, gate sums, scores
     - Requantizer, GRU unit, result packer

The standard network uses 962 weight words, 37 bias words and 19 scale words,
1,018 of 1,024. ``u_act0`` holds the conv1 output (words 0 to 255) and later
the conv3 output (0 to 31). ``u_act1`` holds the conv2 output (0 to 127), the
dense output x (244 to 249) and the int8 hidden state h (250 to 255), so
``[x; h]`` is one run of 12 words. A destination always differs from the
source of the same layer, so a single-port memory is never read and written in
one cycle.

Frame flow
----------

* Map beats stream into the arriving buffer, also while a frame runs. The
  unpacker holds ``map_tready`` low on the 384th beat until the engine is idle
  and the previous frame's results have all left. The edge that accepts that
  beat rotates the buffers, locks the frame and takes a pending clear, and the
  frame starts at the next edge, so a frame's latency counts from a beat that
  the engine acts on at once. Only a weight-window access still in
  flight at that edge delays the start, by up to 2 cycles.
* The three buffers hold the running frame's two maps and one arriving map.
  Because the last beat waits, a second map can never be waiting, so no buffer
  in use is overwritten.
* A frame first checks the descriptors. Layers then run back to back, each
  after the last write of the one before. A GRU_N layer ends with the GRU
  element step, which writes ``h'`` in Q4.12 and in int8.
* The packer sends 4 score beats and 24 hidden-state beats, then
  IRQ_STATUS.FRAME_DONE is set.
* After ``rst_n``, and in the first frame taken after a write of
  CTRL.CLEAR_STATE, the previous map and the hidden state read as zero until a
  frame has written them. A clear written during a frame is taken by the next
  frame, because the running frame would otherwise overwrite it.
* While CTRL.ENABLE is clear, complete maps are accepted and dropped without
  rotation, so the MCU can load weights (about 570 us for a full load, longer
  than a frame period) without frames running on a mix of old and new weights.
* In the sustained workload each map streams during the last few hundred
  cycles of the frame before, so frames run back to back and each still
  finishes within the budget of its last beat.

Weight-window and descriptor accesses are refused with PSLVERR while a frame is
locked, because the array owns the single-port weight macros for the whole
frame. Busy is decided once, when the access is taken, and a frame's first
weight read waits for an access taken just before the lock to release the
macro, so an access that straddles a frame start is either performed before
the frame or refused.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
   * - ``clk``
     - ``clk``
     - 1.000 ns
     - 10 ns
   * - ``pclk``
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The ``clk`` tree is gated near its root by one ``npu_clock_gate`` per unit
group: array, sequencer with fetch, requantizer, GRU unit, registers, weight
staging, unpacker, packer, and one per SRAM. Between frames every group is off.
Only the ten synchroniser stages and the ``map_tvalid`` sample that opens the
unpacker gate run free, 11 of the 6,661 flops. The register gate opens on the
output of the request synchroniser itself. ``map_tready`` rises only in
the cycle after the unpacker gate opens and falls before it closes, and every
gated unit stays clocked for one cycle after its last handshake, so no beat is
taken while its unit has no clock. Each SRAM is clocked only in cycles that
access it.

The ICG test enable is ``scan_en``, so every gate is transparent during shift.

The tree is built by the flow's tree builder from x4 to x12 buffers below
an x24 root, with x4 leaf buffers and no dummy loads, and then repaired and
balanced by ``flow/post_cts.tcl``. The SDC sets a clock transition limit of
60 ps (``set_max_transition -clock_path``), the registers' limit at TT, and
every pin of the tree must meet it at every corner and mode. The clock
report checks it at SS, TT and FF and fails on any pin over. The tree
builder sizes its stages for the kit's 320 ps, so the tree's slew is
repaired once after the builder and once after the balancing steps:
repeaters on tree wires over 40 um, then the next size of its kind for each
tree cell whose loads slew past 48 ps at SS on the placement estimate (20%
under the limit), then a split of the net's loads behind a BUFx12f where
the strongest cell is still over. Port registers of a leaf that arrive more
than 35 ps after their clock's flop mean (estimate) lose the repeaters that
drive that leaf alone, within the same slew target. On the routed and
extracted database, the ECO stage gives a tree net whose loads slew past
54 ps its driver's next size, and measures every port register against its
clock's mean at SS and FF: one more than 35 ps early goes behind BUFx2
delay buffers among its leaf's early port registers, one at a time, until
the earliest is within 20 ps of the mean, and one more than 35 ps late
loses the repeaters ahead of its leaf, as at the tree stage; more than
45 ps off after the ECO's last swap step brings a second ECO round. The
clock nets are held to M4 and M5; M4 is the horizontal layer that the
macros block, so a tree net that crosses a macro east to west cannot run
straight over it, and the routes that go round it can be past the clock
transition limit (Known issues in the README). Double spacing on the trunk
and branch nets (those that drive only tree cells) was tried at global route and is not used: with the clock nets
held to M4 and M5 it overflowed both layers (run record Toward release 1.2
and 1.2.1, section Global route and the trunk and branch spacing).

Once the tree stands, the scan chains are put in order of clock arrival (eight balanced chains, seven on ``clk`` and one on ``pclk``,
none ending on a synchroniser's first stage), so that a shift path mostly
joins two flops of one leaf. A chain's first flop is a port register
through its scan input and its last through its scan output, so each chain
begins on the latest and ends on the earliest of the functional port
registers it holds (those joined to a data port by logic), or, holding
none, on the members nearest the mean clock arrival of its clock's port
registers; its ends then add no late register to those whose arrivals must
lie within 50 ps of their mean. The free flops arrive at the mean of the gated flops,
and each SRAM's clock pin 20 ps ahead of that mean, because the SRAM inputs
need 50 ps of hold and the read paths are the longer ones. Each SRAM gate is
an x5 cell, since an x2 takes 80 to 90 ps to drive the macro's 25 fF clock
pin at SS. A gate is hung higher on the tree (or, where its clock comes
through repeaters of its own, the first of them is) only where the moved
pin keeps its slew within the clock transition limit (estimated at SS). A gate still more than
15 ps late is hung on the tree net within 80 um, behind no other gate, that
brings its SRAM nearest the target. A flop more than 50 um from its leaf
buffer moves to the nearest leaf below the same gate. The tree builder's
delay chains (BUFx24 in series) are then rebuilt from small buffers
(x2 to x12, x24 only where nothing weaker keeps the slew at the pins that a
stage drives within 30 ps at SS), keeping each segment's delay from the
pin that drives the chain to within 3 ps where a whole stage more or less
does not bring it nearer.

After routing, the ECO stage swaps cells between the LVT and SLVT flavours
(same outline and pins, so no wire changes) on the extracted layout: SLVT on
paths under a 10 ps setup margin and on the drivers of slew misses, LVT on
hold misses where setup has room, and an SRAM's own gate to SLVT for a hold
miss at that SRAM. Where a miss is left after the swaps, the resizer
repairs it with buffers and new sizes on the same extraction (slew and
capacitance with a 10% margin, setup to +10 ps, hold to +2 ps where it
misses), only the new and resized cells are legalized, the nets whose pins
changed are routed globally again, the block is routed in detail again, and
the swaps run once more on a new extraction. Hold counts as a miss below
+2 ps there, and the buffered step repairs it to +5 ps on its estimate, so
that hold after the last route keeps a margin of its own beyond the 8 ps
uncertainty. In that last swap step, SLVT cells whose paths keep 15 ps of
setup slack go back to LVT, 2,000 at a time with the extraction read again
after each chunk; a swapped cell whose path then falls under the margin,
or whose loads then slew past 288 ps (the 320 ps limit less 10%), takes
its SLVT flavour again. Global routing splits nets longer than 90 um that a
standard cell drives and repairs slew and capacitance again after each
legalization until no miss is left (at most three rounds), and again after
timing repair where a miss is left; each output port's buffer stands next
to its pin. Before its timing repair, global routing clocks a gate's flops
later (useful skew) where their incoming paths miss setup and the paths
they launch keep 60 ps: up to three of the tree's delay buffers go in front
of that gate, enough to bring the incoming paths to +10 ps, and hold is
repaired after.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low, asserted asynchronously outside and applied synchronously
inside after a two-stage synchroniser. There are three reset synchronisers:
``rst_n`` into ``clk``, ``presetn`` into ``pclk``, and ``presetn`` into
``clk`` for the ``clk`` side of the APB handshake. While a domain's
synchronised reset is applied, every clock-gate enable of that domain is held
on, so every gated flop sees the synchronous reset.

A reset of one domain leaves the other's state alone, and SRAM contents survive
both. The outcome at the ports is listed in Balclutha-NPU interface, section
Resets.
Two rules make a reset of either domain alone safe for a transfer that is in
flight between the clocks:

* The ``clk`` side of the APB handshake (the acknowledge level and the held
  read data and error) is reset by ``presetn`` alone. A ``clk`` reset
  therefore never clears a response that the ``pclk`` side is about to take,
  and never re-arms a request that was already served, so a transfer is
  performed at most once and completes with its own response or with PSLVERR.
* While ``rst_n`` is applied, the ``clk`` side answers a new request with
  PSLVERR and performs nothing. While the ``clk`` copy of ``presetn`` is
  applied, it ignores the request level.

Minimum length. Each reset must be held low for 4 ``pclk`` cycles (40 ns):

* ``rst_n`` needs two ``clk`` edges in its synchroniser, one edge for the gate
  enables to turn on and one to apply the reset to gated flops. That is four
  ``clk`` cycles, 40 ns in the ``shift`` mode where ``clk`` runs at 10 ns.
  The array, requantizer and GRU pipelines hold data only, and their control
  bits clear on the same edge.
* ``presetn`` needs two ``pclk`` edges in its synchroniser and one to clear the
  request level, so the request is low by 30 ns. Its ``clk`` copy is applied
  within three ``clk`` cycles and holds until ``presetn`` has risen, so the
  ``clk`` side never sees a request that was raised before the reset.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1 GHz, ``pclk`` 100 MHz
   * - ``shift``
     - 1, timed free
     - 1, timed free
     - Both 100 MHz

Full scan with synchronous resets. Every flop becomes a scan flop after
synthesis, and eight chains are stitched by placement (``scan_in[7:0]``,
``scan_out[7:0]``): seven on ``clk`` and one on ``pclk``, so no chain crosses a
domain and no chain ends on a synchroniser's first stage. ``scan_mode`` holds
the SRAM chip enables low. The scan ports stand in the RTL with outputs tied
low.

Both test inputs switch only at the 10 ns scan clock. The ``shift`` mode's
constraints leave them free, so that sign-off times every path from them (the
scan enables behind the per-chain buffers, the test enables of the unit and
SRAM clock gates, and ``scan_mode`` into the SRAM chip-enable holds) into
``clk`` and ``pclk`` registers at 10 ns, setup and hold, at SS and FF, beside
the shift and capture paths. The ``func`` mode holds both low. The flow leaves
them free as well and gives their paths into ``clk`` registers ten cycles,
while their paths into ``pclk`` registers are left to sign-off.

Crossings
---------

* The APB request level, into ``clk`` through a two-stage synchroniser. The
  held address, write data and direction are qualified by it.
* The acknowledge level, into ``pclk`` through a two-stage synchroniser. The
  held read data and error are qualified by it.
* The three reset synchronisers.

There are no others. Each crossing path is bounded by
``set_max_delay -ignore_clock_latency`` of one destination period, with
``set_false_path -hold``.

Power
-----

Standard-cell power is measured on the routed netlist at TT with the activity
of the testbench's workload run. The idle ratio compares the power of the idle
stretch that follows the back-to-back frames with that of the frames. With
every unit gate closed, the idle power is the free-running flops, the clock
root up to the gates, and leakage.

The IR-drop limit is 2% of the 0.70 V TT supply, 14 mV per rail, for the block
alone. The macros add 4 x 2.0 + 6 x 0.8 = 12.8 mW to the standard-cell power.
The grid is built by ``flow/pdn.tcl`` across the whole core:

* M1 and M2 rails on the rows, 0.018 um wide at a 0.54 um pitch;
* M5 straps 0.12 um wide and M6 straps 0.288 um wide, each at a 5.4 um pitch;
* M7 straps 0.544 um wide at a 21.6 um pitch;
* a mesh of 1.6 um straps on M8 and M9 at a 21.6 um pitch, with the block's
  supply pins on the M9 straps.

A pitch holds one VDD and one VSS strap. The macros' supply pins are M4 rails
across their width, and the M5 straps connect to them where they pass over a
macro.

Floorplan
---------

.. code-block:: text

             north: APB, pclk, presetn, scan, clk, rst_n
     +--------------------------------------------------------------+
     | regs/bridge      sequencer        requant      GRU unit       |
     | unpack   fetch        MAC ARRAY (slices)        packer        |
   W |--------------------------------------------------------------| E
     | MB0 ch MB1 MB2 ch A0/A1 W0 ch W1 W2 ch W3          G       | res_
     +--------------------------------------------------------------+ irq
             south: macro band, flush with the core edge

The ten macros take 17,150 um2. The weight macros are 84 um tall and the
smaller ones 84, 42 and 21.6 um, so they form one band along the south edge
and the logic takes the northern strip and the channels. A macro's pins are on
its left edge in R0 and its right edge when mirrored (MY), on M4. Pairs face
one channel, and the GRU memory is mirrored so that its pins face the logic.
The map buffers sit at the west end under the unpacker, the weight macros
under the array, and the GRU memory at the east end under the GRU unit. The
array's operand, product and accumulator registers are placed by our own script
in bit-ordered slices, one column after another from west to east above the
weight macros, and the other logic is placed around them.

The die is sized by ``flow/floorplan.tcl`` from the synthesised cell area for
53% utilisation of the core area left by macros and halos, with a 2:1 aspect
ratio. With 7,930 um2 of cells (scan flops included), 17,151 um2 of macros
and 2,788 um2 of halos and channels, the core needs
7,930 / 0.53 + 17,151 + 2,788 = 34,902 um2. Solving
``(2H - 2m)(H - 2m)`` for a 2.16 um margin ``m`` and rounding to whole rows
and sites gives a core of 266.38 x 131.22 um and a die of 270.70 x 135.54 um
(the margin is 8 rows and 45 M4 tracks, so the macro pins land on tracks).
At the RTL freeze the same rule gave 270.918 x 135.540 um (36,720 um2), and
the outline has been fixed there since, so that a later netlist is fitted
into it. The two activation memories are stacked with 5.4 um between them.
The clock pin of the lower one lies 0.4 um below its top edge on its pin
side, 42 um down the pin channel from the channel's open end, and a wire
that long to the macro's 25 fF clock pin is itself past the 60 ps clock
transition limit, even behind a BUFx24 at the channel's mouth; the gap
holds five rows of 17 um clear
of both halos, where a clock cell drives the pin over a few microns. The
gap also keeps an M4 wire clear of the lower macro's obstruction beside the
lowest pin of the upper one, 0.05 um above its edge.
The band is 241.98 um wide, which leaves a 24.4 um strip east of the GRU
memory. Channels are 0.008 um per facing pin wide: 4.27 and 4.37 um for the
map and activation pairs and 8.37 um for each weight pair. The global-route
trial on M2 to M7 ended with no overflow, so these widths stand.

Size. The trial synthesis (``make trial-synth``) gives 57,410 cells at six
columns and 62,771 at eight, 7,924 um2 with scan flops, against the plan's
31,000. The area is the planned one, but ASAP7's small cells and the
unshared activation copies raise the count, so the planned size is corrected
to about 63,000 cells from synthesis and 70,000 placed. Nothing was padded or
dropped. At ten columns the weight word and the requantizer stay 256 bits
wide, so the two extra columns synthesise away and that count is not
meaningful.

Spare cells
~~~~~~~~~~~

From release 1.2 the base layers carry spare cells, so that a functional
change after tape-out can be made in the metal layers alone. A cluster holds
the cells below. ASAP7 has no two-input multiplexer, so a multiplexer is an
AO22 with one inverter for its select.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``SDFHx1``
     - 2
     - Scan flop, the design's own register cell
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - Any small function
   * - ``INVx2``
     - 2
     - Inversion, a multiplexer's select
   * - ``AO21x1``, ``OA21x2``
     - 1 each
     - AND-OR and OR-AND
   * - ``AO22x1``
     - 2
     - Multiplexer with an inverter, or AND-OR of two terms
   * - ``XOR2x1``
     - 1
     - Compare, toggle
   * - ``BUFx2``, ``BUFx4f``
     - 1 each
     - Repair of a new or longer net
   * - ``TIELOx1``
     - 1
     - Holds every input of the cluster low
   * - ``TIEHIx1``
     - 1
     - Spare constant 1, output open

A cluster is 17 cells on 7.78 um of row, 2.100 um2, so 40 clusters add
84.0 um2, 0.99% of the 8,488 um2 of standard cells in release 1.1. They are
placed by ``flow/spares.tcl`` after global placement, before the scan chains
are stitched:

* Each control unit (``u_regs``, ``u_seq``, ``u_fetch``, ``u_unpack``,
  ``u_bridge``) gets one cluster first, at the centre of its flops.
* The other 35 are shared out over bins of about 27 x 15 um by weight
  (largest remainder). A bin's weight is the standard-cell area placed in
  it, doubled where most of its flops belong to a control unit, because a
  change is likeliest there. A bin with n clusters is cut into n strips of
  equal cell area from west to east, and each cluster goes to the cell of
  its strip nearest the strip's area-weighted centre.
* A cluster takes a square of 3 x 3 um (three rows). The square must lie in
  the core, clear of every macro halo and at least 3 um from every slice
  register, so that legalization never moves a slice register for a spare.
  Where no cell of the strip has such a spot (among the slices), the cluster
  goes to the free spot nearest the centre. The channels between macros,
  4.3 to 8.4 um wide less their 2 um halos, hold no cluster.
* Every gate input and every flop's D input is tied to the cluster's TIELO
  cell. Gate outputs are open, and each flop's QN drives the next scan input
  once the chains are stitched. The gates and tie cells are dont_touch, so
  that repair and the Vt swaps leave them alone.
* The flops are not dont_touch, because the tree builder must move them onto
  its leaves. A unit's main clock is the gated clock of most of its flops
  (for ``u_regs`` its register gate, not the weight-staging gate). A
  cluster's flops join the main clock of its control unit, or else of the
  unit that owns most of the eight functional flops nearest to it. They are
  therefore clocked whenever that unit is, cost no power while it is idle,
  and a change that adds state to it finds flops on the right clock. Scan
  stitching then takes them into the chains, so a used spare keeps its
  place in a chain.

A later change uses them as follows. Its logic is mapped onto the spare cell
types, each new gate or register goes to the nearest free spare of its type,
the spare's inputs are taken off the tie net and its output joins the new
net, and only the changed nets are routed. The cells and their places stay
as they are. The scan flop has only an inverted output, so a new register
stores the inverse of its next state, which the mapped logic absorbs or an
inverter supplies.

Release 1.2.1
-------------

Release 1.2.1 adds IRQ_STATUS.OVERRUN (Balclutha-NPU interface, Map overrun)
as a change in the metal layers of release 1.2 alone. Its RTL, model and
test changes are a patch in ``eco/`` that make applies to a copy of the
sources. The base keeps its RTL, scripts and database.

* ``u_unpack`` gets a hold flag, loaded from the hold decision that already
  sets ``map_tready``, and an event flop loaded with the flag AND
  ``map_tvalid``. Its gate enable gets one term, the wait for the 384th
  beat (the beat count at 383), so that the flag follows the lock through a
  pause. The event reaches ``u_regs`` from a flop, so no new path starts at
  a port.
* ``u_regs`` gets IRQ_STATUS[3] and IRQ_ENABLE[3], one more term in ``irq``
  and in the two read-back words, and the event in its gate enable, because
  the status register must be clocked in the cycle of the event. ``irq`` is
  loaded from the next value of status and enable, so the same edge clocks
  it.

That is four flops (two on each unit's gate) and, by estimate, 16 to 20
gates, about three clusters. The netlist change is derived by script from
the synthesis of the patched RTL: nets of the base netlist that compute a
signal the change needs (found by their function, since flat synthesis keeps
few names) are tapped, the remaining logic is mapped onto spare cell types
and placed on the nearest free spares, and only the new connections are
routed. The ECO of release 1.2.1 makes no Vt swap, resize or legalization,
because each would change the base layers. A new path that misses setup at
SS or hold at FF with its 2 ps margin can be mended only with spare buffers.
All new paths run from flop to flop inside or between the two units.
Release 1.2.1 has its own sign-off configuration whose frozen table holds
the base layers, pins, outline, ports and clock tree of release 1.2.

Sign-off
--------

One level, ``balclutha_npu``, configured in ``signoff/balclutha_npu.toml``,
which includes the locked ``signoff/balclutha_npu.limits.toml``. Modes
``func`` and ``shift``, corners SS and FF for timing and TT for power. The
testbench prints ``FIGURE frame_cycles N`` and ``FIGURE columns N``, and the
goal ``frame_cycles * columns <= 80,000`` holds the latency target. Our own
scripts cover what the command does not measure: scan shift through every
chain, a four-state reset simulation, the SLVT share, clock-gate coverage, the
idle ratio, slice placement, and the floorplan and scan targets.
