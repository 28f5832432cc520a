Slice placement
===============

flow/slices.tcl finds the array's weight, activation, product, accumulator
and drain registers by name in the flat netlist, places them in bit-ordered
slices, one column after another from west to east above the weight
memories, and fixes them before global placement, so that the other logic is
placed around them. The region is as tall as the array's own cells (the input
cone of those registers) need at the floorplan's utilization.

Netlists since the freeze
-------------------------

Every netlist synthesised from the frozen RTL (``d67d459``) was placed by the
script without a hand edit. The lines below are the script's own, from each
run's placement log.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Registers placed and fixed
     - Columns
     - Region
   * - r5
     - flat ABC, scan pins open
     - 1,536
     - 8 of 18.72 um, x 77.68 to 227.42 um
     - 36.76 um tall from y 86.40 um
   * - r6
     - scan pins on ``scan_en``
     - 1,536
     - 8 of 18.72 um, x 77.68 to 227.42 um
     - 36.76 um tall from y 86.94 um
   * - r7
     - also arrays mapped early, core and GRU apart in ABC
     - 1,536
     - 8 of 18.72 um, x 77.68 to 227.42 um
     - 36.69 um tall from y 86.94 um
   * - r8
     - arrays mapped early, flat ABC
     - 1,536
     - 8 of 18.72 um, x 77.68 to 227.42 um
     - 36.46 um tall from y 86.94 um

The region starts 0.54 um higher from r6 on, because the stacked activation
memories, which set the band's height, now stand 0.54 um apart. Its height
follows the array's own cell area in each netlist.

The script was changed once in this period (``ca95284``, between r7 and r8),
and not for a netlist: its walk over the input cone visited every pin of each
input net, and once synthesis tied SE and SI to ``scan_en`` that net had a
pin on every flop, so the step took 326 s (r6) and 370 s (r7) against 21 s
(r5). It now follows each net's driver only, which finds the same cells.

Result on the signed-off database (r13)
---------------------------------------

``make slice-check FLOW_VARIANT=r13`` on r13's final routed database::

  Read .../r13/slice_sites.txt: 1536 registers
  Read .../r13/6_final.odb: 1536 of them found
  PASS largest distance 0.000 um (u_core.u_array.g_column\[0\].g_row\[0\].u_pe.weight_q\[0\]$_DFFE_PP_), limit 2.0 um, 0 registers beyond it, 0 missing

r13's placement is r8's, so its region is the one in r8's placement log
(``Slices: 8 columns of 18.72 um over x 77.68 to 227.42, array region 36.46
um tall from y 86.94``). ``make slice-share`` (scripts/slice_share.tcl)
takes that line, finds the array's own logic on the final database as the
slice script does (the input cone of the 1,536 registers back to the first
flop, port or macro, with the buffers and resized cells that the flow added
in it), and counts a cell as inside when its centre lies in the region::

  make slice-share FLOW_VARIANT=r13 SLICE_REGION_LOG=build/flow/logs/asap7/balclutha_npu/r8/3_1_place_gp_skip_io.log
  Region from .../r8/3_1_place_gp_skip_io.log: x 77.68 to 227.42, y 86.94 to 123.40 um
  Array logic: 24088 cells, 3032.2 um2, in the input cone of 1536 slice registers (registers included)
  SLICE SHARE 86.4% of the cells (20817 of 24088), 88.6% of their area (2687.5 of 3032.2 um2) inside the region

It is a measurement with no limit; it fails only where it cannot measure.
Given a log without the region line (r13's global-route log) it stopped
with ``[ERROR CHK-0012] FAIL no 'Slices: ... array region' line``.

``make slice-image`` draws the picture below from the same boxes
(``runs/slices_r13.png``): the region in yellow, the slice registers in red
and the rest of the array's cone in blue, over the cell outlines and
macros. Most of the cone outside the region lies east of it, above and
beside the east end of the macro band; which units those cells come from
was not read.

.. image:: slices_r13.png

Release 1.0
-----------

- The first release attempt (``runs/release.rst``) synthesised the frozen
  RTL once more, at ``7d49bb4``, and got a netlist byte-identical to r8's;
  the script logged the same region (``Slices: 8 columns of 18.72 um over x
  77.68 to 227.42, array region 36.46 um tall from y 86.94``, 1,536
  registers placed and fixed) and wrote a byte-identical site list. That
  attempt was stopped in its ECO stage.
- Release 1.0 (``832fbd6``, a clean checkout) did the same again: the
  netlist and the site list byte-identical to r8's and r13's, the same region
  line; on its final database ``make slice-check`` gave 1,536 registers,
  largest distance 0.000 um, none missing, and ``make slice-share`` 86.4% of
  the cells (20,817 of 24,088) and 88.6% of the area inside the region, as
  on r13. Each netlist went to the script as synthesised, with no hand edit.
