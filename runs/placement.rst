Placement
=========

The floorplan script sized the die from the synthesized netlist::

   Floorplan: cells 7930.3 um2, macros 17151.1 um2, keep-out 2787.9 um2
   Floorplan: core 266.382 x 131.220 um, die 270.702 x 135.540 um, utilization 0.528

The floorplan check then read 52.9% of the rows outside macros, halos and
channels, and a die aspect of 1.997. On a copy of the floorplan DEF with
``map_tdata[0]`` moved to the east edge it failed as it should::

   FAIL map pins west, results and interrupt east, APB, clocks, resets and scan north
     map_tdata[0] is on M4 at 270.462 90.528, not on the west edge on M4

Legalization over the macro band
--------------------------------

The first placement stopped in detailed placement::

   [INFO DPL-0034] Detailed placement failed on the following 382 instances:
   [ERROR DPL-0036] Detailed placement failed.

Global placement ended with 973 cells whose centres lay over a macro, thinly
spread over the whole band. The 382 that failed sat over the map and
activation memories (x from 20 to 77 um, y from 0 to 60 um), up to 80 um below
the first free row. The stock legalizer moves a cell at most 27 um each way,
and the 4.3 um channels there hold no rows. The columns themselves were not
full, at 0.20 to 0.57 of their row area. The legalizer is now allowed 40 um
across and 100 um up, and the same netlist legalized with an average move of
0.8 um and a largest of 90.6 um.

Supplies and scan enable
------------------------

The placement checks then found 7,510 unconnected supply pins, all on cells
that repair and scan had added after the grid was built. The flow connects
supplies again only in its final report, so the placement stage now ends with
``global_connect``.

With the test inputs free, as the flow reads the constraints, ``scan_en`` had
a 500 ps input delay on ``clk`` and reached the 6,661 SE pins through one
chain of BUFx24 repair buffers, 856 ps late. Each chain now gets its own enable
buffer at the middle of its flops, which cut the lateness to 385 ps. Both
figures are against the stream budget on the 1 GHz clock. Sign-off then
held ``scan_en`` low in function and high in shift, so no sign-off path
started there. From run r14 the shift mode leaves ``scan_en`` and
``scan_mode`` free and times their paths at 10 ns (run record Frame start
layout, run r14).

Result
------

.. list-table::
   :header-rows: 1

   * - 
     - First legal placement
     - Final placement
   * - Setup WNS, function (ps)
     - -2.1
     - -3.5
   * - Setup TNS, function (ps)
     - -3.2
     - -5.3
   * - Setup WNS, free test inputs (ps)
     - -856
     - -385
   * - Unconnected supply pins
     - 7,510
     - 0
   * - Global route overflow
     - not run
     - 0

The two failing endpoints are in the requantizer, from ``select_channel_q``
through a 25-load select buffer and the bias add into ``value_q[25]`` and
``value_q[32]``. No array, weight or stream path is among the 20 worst,
which are requantizer and GRU paths and one register read into the bridge,
none with more than 14 ps to spare.
Timing repair starts after the clock tree, so these are before repair.

The global route trial on M2 to M7 needed 13 extra iterations and ended with no
overflow, 31% of the tracks used and 767 mm of wire, so the channel widths of
4.3 um (map and activation pairs) and 8.4 um (weight pairs) stand.

The 1,536 array registers sat on their scripted sites (largest distance 0 um)
with 6,661 scan flops on seven chains of 939 on ``clk`` and one of 88 on
``pclk``. Of the placed cells, 6.0% are SLVT.

Still failing or unchecked:

* The placement stage fails its own SDC check. Five names in the committed
  crossing exceptions match no cell, because synthesis names those registers
  after the ports that they drive::

     [WARNING STA-0349] instance 'u_bridge.addr_q*' not found.
     [WARNING STA-0349] instance 'u_bridge.wdata_q*' not found.
     [WARNING STA-0349] instance 'u_bridge.write_q*' not found.
     [WARNING STA-0349] instance 'u_bridge.prdata_q*' not found.
     [WARNING STA-0349] instance 'u_bridge.pslverr_q*' not found.

* Hold, the clock tree, detailed routing and DRC were not run.
