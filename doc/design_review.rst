Design review
=============

The plan was reviewed before any design work by passes that had no part in
it, each given only the requirements and the plan. Every finding below was
shown with a concrete failing case against the plan, and the plan was fixed.
A second set of cases (S1 to S3) was found later by reading the plan and the
requirements. The last column names the testbench run (``+test=NAME``) or flow
run that covers each row. Rows E1 to E12 come from a review of the spare-cell
plan and the change of release 1.2.1 (IRQ_STATUS.OVERRUN), made by a pass
that had no part in them before their RTL was written. Their tests are in
the patch of release 1.2.1 (``doc/verification.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A third map streams in while two wait and overwrites a buffer that
       conv1 still reads
     - Serious
     - The last beat of a map is held until the engine is idle, so a second
       map never waits
     - ``workload`` (maps back to back with no gaps, every score checked)
   * - R2
     - In back-to-back frames a map's last beat is taken 16,500 cycles before
       its results, against a 10,000-cycle budget
     - Serious
     - Holding the last beat until the engine is idle makes its acceptance the
       frame start
     - ``workload`` (``FIGURE frame_cycles``) and the frame-cycles goal
   * - R3
     - With the gate-enable state reset to off, gated flops never see the
       synchronous reset, so ``irq`` and the stream controls stay stale
     - Serious
     - Each domain's synchronised reset holds every gate enable of that domain
       on
     - ``resets`` (reset with ``irq`` high), the four-state reset simulation,
       gate-level runs from random starts
   * - R4
     - The first beat of a map is taken while the unpacker still has no clock,
       so every map arrives one beat short
     - Serious
     - A free-running sample of ``map_tvalid`` opens the gate, and
       ``map_tready`` rises only in the cycle after
     - ``enable`` (map after a long idle stretch), on RTL and gate level
   * - R5
     - An APB read of the weight window during the dense layer corrupts the
       array's weights or returns the array's word
     - Serious
     - Weight-window and descriptor accesses during a frame complete with
       PSLVERR. Window reads take two cycles after the gate opens
     - ``locked`` (access in every layer, scores checked)
   * - R6
     - Unsigned map bins above 127 enter the signed multipliers as negative
       values
     - Serious
     - The fetch flips bit 7, padding reads as 0x80, and the conv1 bias holds
       128 times the sum of its weights
     - ``cases`` (the edges case: bins 0, 255, above 127, at the map
       edges), model tests
   * - R7
     - Pass p+1's parameters overwrite those of pass p while its channels are
       still being requantized
     - Serious
     - Two parameter slots, alternated by pass outside the convolutions, with
       the slot carried with the drain value
     - All frame runs (distinct bias, scale and shift per pass in every case),
       requantizer unit bench
   * - R8
     - CLEAR_STATE written during a frame is undone when the frame writes h'
     - Minor
     - The clear is taken by the next frame, at the edge that keeps its map
     - ``clear`` (mid-frame clear)
   * - R9
     - The GRU n sum wraps past +8.0 and tanh gives -1
     - Minor
     - Every sum in the GRU unit saturates
     - ``cases`` (the saturate case), GRU unit bench
   * - R10
     - A full weight load takes longer than a frame period, so frames run on a
       mix of old and new weights
     - Minor
     - CTRL.ENABLE must be set for a frame to start, and maps are dropped
       while it is clear
     - ``enable``
   * - R11
     - The packer has no read path to the GRU memory
     - Minor
     - The packer reads the hidden state from ``u_gru`` after the output layer
     - Result checks of every frame run
   * - R12
     - The weight wire to the farthest column is 153 to 190 um, not 120
     - Minor
     - Figure corrected, far columns take the data pins nearest the top
     - Placed timing at SS of the trial netlist (``runs/``)
   * - R13
     - The multiply with the activation broadcast to 64 loads has about 40 ps
       to spare
     - Minor
     - Each column has its own copy of the row activation registers
     - Placed timing at SS of the trial netlist (``runs/``)
   * - R14
     - The GRU memory's pins face the pinless edge of the last weight macro
     - Minor
     - The GRU memory is mirrored so that its pins face the logic
     - Floorplan check (macro orientation), global route of the trial netlist
   * - S1
     - A ``clk`` reset just after the acknowledge reached the ``pclk``
       synchroniser clears the held read data and error, so the transfer
       completes as OKAY with zero data
     - Serious
     - The ``clk`` side of the handshake is reset by ``presetn`` alone and
       keeps its response across a ``clk`` reset
     - ``reset_min`` (reset edge in every cycle of a transfer)
   * - S2
     - A weight read taken while idle collides with the sequencer's first
       parameter read when a frame starts in the next cycle
     - Serious
     - Busy is decided once when the access is taken, and the frame's first
       weight read waits until that access has released the macro
     - ``locked`` (accesses swept across the frame start)
   * - S3
     - With a 4-cycle ``rst_n`` the request of a refused lane-7 write is still
       high when the ``clk`` side leaves reset, so the write is performed after
       being reported as failed
     - Serious
     - The ``clk`` side of the handshake is not reset by ``rst_n``, so a served
       request stays served and is never performed again. The 4-cycle minimum
       stands, derived in the specification
     - ``reset_min`` (read-back after each swept reset)
   * - E1
     - A one-cycle hold: with the held cycle read as "the next beat was the
       384th in the cycle before", the cycle after beat 382 is not held and
       OVERRUN stays clear, while the registered decision holds
       ``map_tready`` low
     - Serious
     - A held cycle is defined by the registered hold decision, which counts
       a beat transferred at that edge
     - ``overrun_single`` (holds of one and two cycles)
   * - E2
     - The sender pauses after beat 382 and offers the last beat in the cycle
       the lock clears: with the event taken from the port it sets the bit,
       from a sample it does not, and a port path would reach the register
       gate
     - Serious
     - The hold flag AND ``map_tvalid`` is registered in the unpacker, and
       the bit is set one cycle after the held cycle, as MAP_ERROR is
     - ``overrun_pause``, ``overrun_single``
   * - E3
     - A single held cycle with IRQ_ENABLE[3] set and no APB traffic: ``irq``
       would not be clocked in the cycle after the bit is set
     - Serious
     - None needed in the RTL: ``irq`` is loaded from the next status and
       enable values in the same edge as the bit. The interface now says so
     - ``overrun_hold``, ``overrun_single`` (``irq`` at the event edge)
   * - E4
     - A flag in the unpacker's gate enable could raise ``map_tready`` after
       a pause while the unit's clock stops
     - Serious
     - The flag never raises ``map_tready``. The unpacker is clocked while
       the beat count stands at 383, so the flag follows the lock through a
       pause
     - ``overrun_pause``
   * - E5
     - ENABLE set during a pause while the unit sleeps: a stale flag
       disagrees with the held-cycle definition
     - Minor
     - As E4: the unit is clocked while the 384th beat waits
     - ``overrun_pause`` (ENABLE cleared in a pause)
   * - E6
     - ENABLE cleared during a hold sets the bit, contradicting "a map taken
       while ENABLE is clear never sets it"
     - Minor
     - The rule now reads: a 384th beat offered while ENABLE reads clear is
       never held
     - ``overrun_enable``
   * - E7
     - Spare flops clocked by the majority of the nearest flops land on the
       weight-staging gate or on ``pclk``, where a register change cannot use
       them, and the tree is frozen
     - Serious
     - Each control unit gets one cluster first, on its main clock (the gated
       clock of most of its flops), and other clusters take the main clock of
       the unit their neighbours belong to
     - Spare report of the placement stage (``reports/.../spares.rpt``),
       ``make spare-list``
   * - E8
     - The cluster table adds to 17 cells and 2.100 um2, not 16 and 2.08
     - Minor
     - Figures corrected: 17 cells, 84.0 um2, 0.99% of release 1.1's cell
       area
     - ``flow/spares.tcl`` log line (84.0 um2)
   * - E9
     - A 7.8 um one-row cluster centred 3 um from a slice site covers it, and
       a bin among the slices has no fallback
     - Serious
     - A cluster is a 3 x 3 um square held clear of slices by 3 um and of
       macro halos, with the nearest free spot as fallback
     - Slice check of the 1.2 run (``make slice-check``)
   * - E10
     - "Outputs open" contradicts the flops' QN in the scan chain, and a used
       flop stores the inverse of its D
     - Minor
     - Gate outputs are open, flop outputs serve the chain, and the mapping
       absorbs the inversion or uses an inverter
     - ``make spare-list`` (connections of each flop)
   * - E11
     - Flat synthesis keeps few names, so the nets that the change taps need
       not exist by name
     - Minor
     - The ECO finds tapped nets by their function, not their name, and the
       count is given as 16 to 20 gates
     - Release 1.2.1 ECO report (open)
   * - E12
     - The usual ECO steps (Vt swaps, resizing, legalization) would break the
       frozen base layers
     - Minor
     - Release 1.2.1 repairs only with spare buffers, and its paths run flop
       to flop
     - ``frozen`` check of release 1.2.1 (open)
