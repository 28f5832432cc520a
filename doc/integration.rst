Balclutha-NPU integration notes
===============================

These notes are for the SoC integration of ``balclutha_npu``. The port list,
register map and stream formats are in the note Balclutha-NPU interface.

Placement and pins
------------------

The block is a 2:1 rectangle with its long side east-west. The map stream
pins are on the west edge to abut the range-Doppler FFT block, the result
stream and ``irq`` on the east edge, and APB, ``pclk``, ``presetn``, ``clk``,
``rst_n`` and the scan ports on the north edge. Signal pins are on M4 and M5.
Power enters on M9 (``VDD`` and ``VSS`` straps), and the block uses M1 to M7 for
signals, so M8 and M9 above it are for the SoC grid only where they do not
touch the block's straps.

Clocks and resets
-----------------

* ``clk`` is 1.0 GHz in function and 100 MHz in scan shift. The PLL stays up
  between frames. Idle power is kept low by the block's own clock gates, so
  ``clk`` need not be stopped.
* ``pclk`` is the MCU's APB clock, 100 MHz, with no phase relation to ``clk``.
* ``rst_n`` and ``presetn`` may be asserted asynchronously, each for at least
  4 ``pclk`` cycles (40 ns), and are released inside through synchronisers.
  Either may be asserted alone. After power-up both must be asserted together.
  The result stream's consumer is reset with ``rst_n``, because a packet that
  ``rst_n`` cuts short ends without ``res_tlast``.

Port timing
-----------

Budgets are counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``map_tvalid``, ``map_tdata``, ``map_tlast`` in
     - ``clk``
     - 400 ps
   * - ``map_tready`` out
     - ``clk``
     - 500 ps
   * - ``res_tvalid``, ``res_tdata``, ``res_tlast``, ``irq`` out
     - ``clk``
     - 500 ps
   * - ``res_tready`` in
     - ``clk``
     - 500 ps
   * - APB in and out
     - ``pclk``
     - 4 ns

Every output comes from a flip-flop, and no input reaches an output through
logic alone, so the block adds no combinational path between its neighbours.

Software sequence
-----------------

1. After reset, with CTRL.ENABLE clear, write the weight, bias and scale words
   through the weight window (eight lane writes per word, lane 7 last) and the
   descriptors.
2. Set IRQ_ENABLE, then CTRL.ENABLE. Maps that arrive while ENABLE is clear are
   dropped whole, so the first frame uses a complete set of weights.
3. Take the 28 result beats of each frame as they come, into a FIFO or a DMA
   channel that is ready before the frame. FRAME_DONE is set only after the
   last beat has been transferred, so a consumer that waits for ``irq`` before
   taking the beats deadlocks. On each ``irq``, which reports the frame after
   its last beat, read IRQ_STATUS and clear the bits by writing ones.
   FRAME_CYCLES gives the latency of the last frame.
4. To reload weights, clear CTRL.ENABLE, wait for STATUS.BUSY to fall, load,
   and set ENABLE again. Write CTRL.CLEAR_STATE to restart the GRU state at the
   next frame.

Weight-window and descriptor accesses during a frame complete with PSLVERR and
change nothing.

Power
-----

Figures of release 1.1 (its release run, commit ``2dfa429``), from the
sign-off command's power and IR checks (TT, activity of the sign-off bench over its
back-to-back frames, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Total over the frames
     - 40.48 mW (release 1.0: 43.00 mW)
   * - of which the ten SRAM macros
     - 20.04 mW, the fakeram views' stated figures, not a model of a real
       SRAM
   * - of which the clock network
     - 3.31 mW (release 1.0: 5.65 mW)
   * - of which leakage
     - 1.39 mW at TT (release 1.0: 1.43 mW)
   * - Energy of the measured window
     - 2,385 nJ over 58,931 ns
   * - Static IR drop, each rail
     - 0.82% (5.72 mV, VDD), fed from the M9 straps
   * - Idle stretch against full load, standard cells
     - 2.63% (0.530 mW idle against 20.16 mW over the frames;
       ``make idle-ratio`` on release 1.1's routed netlist with its SPEF)

The SRAMs are the kit's fakeram abstractions: their LEF and Liberty give
pins, blockages, a typical timing view and stated power, and no layout.
The total power and the IR drop above rest on that stated power, so they are
estimates. The block's constraints time the SRAMs with the typical view at
every corner, with a 10% derate on the macros (5% on the standard cells and
nets).

Test
----

Scan is full scan with eight chains, seven on ``clk`` and one on ``pclk``.
``scan_en`` high shifts the chains and opens every clock gate, and
``scan_mode`` high holds the SRAM chip enables low. Both must be low in
function. The SRAM contents are not on the chains.

Spare cells
-----------

From release 1.2 the block carries 40 clusters of spare cells (``spareN_*``,
the mix in the specification's floorplan section), so that a later change
of function can be made in the metal layers alone. ``make spare-list``
lists each one from the final database with its place, its connections and
whether it is free. A change is made as release 1.2.1 makes its own:

* The changed RTL, model and tests are a patch in ``eco/``, and the base's
  sources stay as they are (``make eco-src`` applies the patches to a copy).
* The patched RTL is synthesised with the base's script (``make
  eco-synth``), and ``scripts/eco_patch.py map`` derives the edits from the
  base's final netlist and that synthesis. It taps base nets that compute a
  needed signal, maps the rest onto spare cell types, puts each gate and
  register on the nearest free spare of its type (a register on a spare
  flop of the right gated clock), and writes the edits as database
  commands. ``eco_patch.py check`` proves the edited netlist equal to the
  patched synthesis.
* ``scripts/eco_apply.tcl`` applies the edits and fails if a cell is added
  or removed. Only the changed nets are then routed, and the change has its
  own sign-off configuration with a frozen table on the base.

A spare flop keeps its scan connections when used, and its clock is the one
that the base gave it, so a new register must find a spare on its unit's
gated clock. The scan flop has only an inverted output. A spare gate whose
inputs leave the tie net must have every input connected.

Hand-off views
--------------

``make views`` builds the views from the final database of ``FLOW_VARIANT``
into ``build/views/<variant>/``. It depends on the flow's ``final`` target, so
``make signoff`` builds them as well. The LEF and the two Liberty models are
also committed in ``views/``, and sign-off compares them with the ones just
built. After a run that changes them, ``make update-views`` copies the new
ones there, to be committed. The committed LEF and Liberty models are
run r14's: sign-off found them equal to the ones rebuilt from its database
(``rebuilt``, 3 of 3), and the LEF is unchanged from release 1.1. Release
1.1's are those of commit ``2dfa429`` and release 1.0's those of
``832fbd6``. On run r1
the views took 10 to 15 minutes
with two threads, depending on the load of the machine. The slice placement
script and its run record are part of the repository itself.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``balclutha_npu.gds``
     - The final GDS
   * - ``balclutha_npu.lef``
     - Abstract with pins, obstructions and supply pins
   * - ``balclutha_npu_ss.lib``, ``balclutha_npu_ff.lib``
     - Function-mode timing models at SS and FF
   * - ``balclutha_npu.v``
     - Routed netlist without taps, fill and decap
   * - ``balclutha_npu.spef``
     - The flow's extraction of the routed block
   * - ``balclutha_npu_func.sdc``, ``balclutha_npu_shift.sdc``
     - Each mode's constraints as the timer holds them on the routed block at
       SS, written out by ``write_sdc``

ASAP7 has a single set of extraction rules, so there is no minimum or maximum
RC extraction. The one nominal SPEF serves both corners, as it does in
sign-off. The written SDCs refer each port budget to the clock pin of a
register near the mean clock arrival, so they apply to the routed netlist and
not to the models.

LEF abstract
~~~~~~~~~~~~

The signal pins are on M4 (west and east edges) and M5 (north edge).
``VDD`` and ``VSS`` are pins on the M9 straps. OpenROAD's
``write_abstract_lef -bloat_occupied_layers`` covers each occupied layer with
one obstruction over the pins as well, so the edge pins and the M9 supply
pins could not be reached, and it also obstructs M8 and the implant layers. We
keep its pins and replace its obstructions:

* M1 to M7 are obstructed over the whole block except one track pitch around
  each signal pin.
* M8 is obstructed only on the block's own mesh straps, which the SoC grid
  must not touch.
* M9 has no obstruction. The SoC grid joins the block's straps there.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an OpenROAD session of its
own, with only that corner's Liberty files loaded, the routed SPEF,
propagated clocks and the function mode's constraints. The test inputs are
held low as in function, so the models have no arcs on ``scan_en`` and
``scan_mode``. Shift timing at the SoC needs the netlist, the SPEF and the
shift SDC.

Two settings of the model sessions differ from sign-off, each because of how
the tool builds the model:

* No port has a driving cell. The clock ports are left undriven because the
  SoC's tree drives them. The tool also counts an input driver's delay in
  every setup and hold arc, which the SoC would then count again (up to
  6.3 ps at SS). Each input gets instead the slew that the SDC's driver gives
  it at that corner, measured in a session of its own.
* The outputs have no load. The tool sets the SDC's loads aside only after
  the parasitics were reduced with them, so its delays kept the 10 fF and its
  load table added them again (27 ps too late at SS).

The constraints leave the drivers out when ``UNDRIVEN_CLOCK_PORTS`` or
``UNDRIVEN_INPUT_PORTS`` is set in the environment. Only the view and check
sessions set them, so the flow and sign-off read the drivers as before.

Note the following about the models:

* They hold no on-chip variation, because the tool sets the SDC's derates
  aside. The block's own 5% derates (10% on the SRAMs) add 20 to 36 ps to the
  arcs at SS (see the table below), and the SoC must allow for this.
* ``VDD`` and ``VSS`` appear as plain input pins of zero capacitance, as the
  tool writes them.
* The fakeram views have typical timing only, so arcs that pass through an
  SRAM are estimates.
* The clock-to-output arcs scale the output buffer's own load table, which
  leaves out the resistance of the wire between the buffer and the port.

Liberty check
~~~~~~~~~~~~~

``make liberty-check`` times each model alone in a wrapper under the function
mode's port budgets and compares it with the flat block (netlist, SPEF and the
cell libraries of the same corner). Both sides are timed with the clock ports
undriven, the SDC's input drivers and loads, and no derate. For each port it
compares the setup and hold arcs at the pin and the clock-to-output delay at
the port, and it fails where the two differ by more than the tolerance given
in the own-check table of the verification note. A model of the other corner
(``make liberty-check-ss CHECK_MODEL_ss=build/views/r1/balclutha_npu_ff.lib``)
fails at 195 ports, which shows that the check can fail. The check took 6
to 9 minutes on run r1, most of it in the two flat sessions.

Worst arc of each group on run r14, whose models are the committed ones,
in ps (``make liberty-check`` in its run; the flat figures are the block's
own timing, the gap is model minus flat at the port where the two part
most; release 1.1's worst gaps were 1.45 ps at SS and 1.01 ps at FF, release
1.0's 2.35 ps and 1.60 ps):

.. list-table::
   :header-rows: 1

   * - Arc
     - SS flat
     - SS model
     - SS gap
     - FF flat
     - FF model
     - FF gap
   * - Map setup (``map_*``)
     - 197.99
     - 198.20
     - +0.70
     - 110.68
     - 110.83
     - +0.52
   * - Map hold (``map_*``)
     - 192.62
     - 192.12
     - -0.96
     - 125.37
     - 125.23
     - -0.63
   * - Clock-to-output (``res_*``)
     - 463.74
     - 462.97
     - -1.15
     - 267.21
     - 266.74
     - -1.11
   * - APB setup (``psel``, ``paddr``, ``pwdata``)
     - 171.80
     - 172.07
     - +0.27
     - 94.71
     - 94.94
     - +0.23

Both models pass within the 5 ps tolerance. On r1 the check had failed at
``res_tdata[25]`` to ``res_tdata[31]``, whose model clock-to-output was early
by up to 5.6 ps at SS and 8.3 ps at FF: their output buffers stood 57 to 61
um south of their pins, and the model does not see the resistance of that
wire against the SoC's load. Global routing now moves the buffer that alone
drives an output port next to its pin (run r9: 27 buffers moved).
