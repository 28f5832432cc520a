# Balclutha-NPU

Balclutha-NPU is the gesture classifier engine of a 60 GHz radar SoC. Each
frame it takes one range-Doppler map (three receivers, 32 x 32 bins of 8-bit
log magnitude), stacks it with the previous map and runs an int8
convolutional-recurrent network: three stride-2 3x3 convolutions, a 256-to-48
dense layer, a 48-unit GRU whose state carries across frames and a 16-class
output layer. The block `balclutha_npu` is one flat ASAP7 level with ten SRAM
macros, built for 1.0 GHz.

![Routed layout of run r17 (main's design, final database): the macro band along the south edge, logic above it](runs/r17_final.png)

**Status: main's design is run r17, built by main's flow (commit `66d60f4`
and later): SIGNOFF PASS from the sign-off command; `make signoff` fails on
one listed miss, the clock transition limit at the tree's own pins (Known
issues).** Main's flow builds the clock tree to the clock transition limit,
stands the two activation SRAMs 5.4 um apart with rows for a clock cell
between them, brings every port register to within 35 ps of its clock's
mean on the routed extraction in the ECO stage (`flow/port_skew.tcl`), and
runs a second ECO round where a miss is left. One `make route
NUM_CORES=14` from an empty `build/`, then `make eco`, `make views`, `make
update-views` and `make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`
(2026-12-31) built r17 and gave (run record `runs/r17.rst`, output
`runs/signoff_r17.txt`):

    SIGNOFF PASS balclutha_npu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The committed views and `runs/signoff.csv` are r17's. `signoff/pending` is
empty. `signoff run --release` was not run on r17, and no release was made
from it. The figures below are r17's where a run is named; the rest were
not read again for r17.

| Target | Limit | Run r17 |
|---|---|---|
| Frame latency | frame_cycles x columns <= 80,000 | 8,417 x 8 = 67,336 (sign-off bench) |
| `clk` setup, function | slack >= 0 | +15.2 ps SS (sign-off; flow's extraction +15.2 ps) |
| Hold, both modes, every corner | slack >= 0, and at least +2 ps of our own at FF | +3.1 ps (sign-off) |
| Clock port skew | 50 ps | sign-off `clocks` passes; clock report, function mode: 31.9 ps SS, 30.0 ps TT, 31.1 ps FF (`u_reset_clk.stage1_q`) |
| Clock transition at every tree pin (`make clock-report`) | 60 ps at every corner and mode | **missed**: 2 of 8,351 pins over, worst `wire13400/A` 119.1 ps SS, 116.6 ps TT, 116.1 ps FF (Known issues) |
| Power at TT (estimate: the fakeram views' stated SRAM power) | reported | 40.98 mW (sign-off) |
| Cell area | 100,000 cells planned | 8,670.2 um2 (sign-off) |
| Wire / detailed route | M2 to M7 | 681 mm (sign-off); 0 violations after the ECO's last route |
| DRC, routing rules, LVS (metal traced), gate-level bench, equivalence, constraints, views rebuilt, coverage, mutants, IR drop | pass | pass (sign-off) |

The clock report's shift-mode rows list `u_regs.staging_q[172]` 66.6 ps
before the `clk` mean at SS (51.3 ps TT) among the registers that it joins
to a port in that mode (the test inputs free); the sign-off command's
`clocks` check passes the shift mode, and the ECO's port register step
judges the function mode's port registers and the chain ends only.

Releases 1.0 and 1.1 carry the frame-start fault that `6d6303f` mends: in
them a STATUS read or any other register access near the last map beat
delays the frame by up to three cycles, and a clear written while BUSY
already reads one is taken by the running frame.

**Release 1.1, commit `2dfa429`: SIGNOFF PASS.** One
`make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` from a clean checkout of
`2dfa429` with an empty `build/` (2026-12-28, 05:40:09 to 09:47:56 UTC) took
the frozen RTL through every stage of the committed flow and signs it off in
the function and shift modes at SS, TT and FF, with every own check passing;
`signoff run --release` on the same database passed the release bars
(`runs/release.rst`, output in `runs/release_1.1.txt`):

    SIGNOFF PASS balclutha_npu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS balclutha_npu: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)

Release 1.1 takes power and area out of release
1.0 at the same clock (1.0 GHz at SS), outline (270.918 x 135.540 um), pins,
SRAMs and function: standard-cell power over the sign-off bench's frames
20.16 mW against 22.66 mW (11.05% lower; the target was at least 10%,
at most 20.39 mW), the sign-off command's power at TT 40.48 mW against
43.00 mW (estimates, with the fakeram views' stated SRAM power), 65,291 cells
against 66,968 and 8,487.9 um2 of cell area against
8,754.7 um2, with every 1.0 result still holding and hold at FF now at
+2.9 ps after the last route (1.0: +0.3 ps), both estimates at SRAM inputs.
In release 1.1's sign-off neither mode timed the test inputs, and its tree
had 80 of 8,105 pins over the clock transition limit at SS, which its flow
then did not judge.

Release 1.0 builds from commit `832fbd6` and release 1.1 from commit
`2dfa429` (each with its flow, its committed views and its
`runs/signoff.csv`).

## Known issues

Each entry is named as the check that found it names it, with its figure,
the run that gave it, and what limits it.

- `balclutha_npu:electrical:slew/func/SS`, `slew/func/TT`, `slew/func/FF`,
  `slew/shift/SS`, `slew/shift/TT` and `slew/shift/FF`: clock-path pins
  over the SDC's 60 ps clock transition limit (`clock_max_transition`).
  The sign-off command's `electrical` check passes them; `make
  clock-report` fails on them. Figure: run r17 (`66d60f4`), 2 of 8,351 tree pins over at every corner and mode, worst `wire13400/A` 119.1 ps SS, 116.6 ps TT, 116.1 ps FF.
  What limits it: the root delay chain of `clk` (`delaybuf_0_clk`,
  `delaybuf_2_clk`) stands at x = 190.4 um in the pin channel between
  `u_wmem2` and `u_wmem3` and drives a branch 39 um east, across
  `u_wmem3`. Clock nets are held to M4 and M5, and M4, the horizontal
  layer, is blocked over the macros, so the route goes round the macro;
  with both drivers at BUFx24 (the ECO's clock slew repair) the two nets
  still slew about 115 and 101 ps at SS. Not yet tried: clock nets on M4
  to M6 (or M7), so that a branch can cross a macro on M6; delay-chain
  cells kept out of the pin channels.

## Toward release 1.2 and 1.2.1 (not made)

Release 1.2 is to carry spare cells in its base layers, and release 1.2.1
to add IRQ_STATUS.OVERRUN (`doc/interface.rst`, Map overrun) in metal alone
on them. Neither is built or signed off. The default flow places no spare
cells; the release 1.2 candidate is flow variant `r12` (`flow/variant_r12.mk`,
`make signoff FLOW_VARIANT=r12`), and the release 1.2.1 sources are the
patches in `eco/`. The patches, `make eco-src eco-test eco-bench eco-synth`
and the metal-change scripts (`scripts/eco_patch.py`, `scripts/eco_apply.tcl`)
stay in the tree outside the build and CI. At `6d6303f` the patches apply to
the mended sources without fuzz, and `make eco-test eco-bench` passes (bench
16 of 16); `scripts/eco_patch.py` last ran on the candidate's placed
database at `27fc6f2`. What stands (`runs/release_1.2.rst`):

- The plan: spare clusters in the specification's floorplan section, the
  change in the interface note, both reviewed (rows E1 to E12 of
  `doc/design_review.rst`) before the RTL was written.
- Spare cells: 40 clusters of 17 cells, 84.0 um2 (0.99% of release 1.1's
  cell area), placed after global placement and stitched into the scan
  chains (candidate's placement run, `1e6b5a6` with its fixes).
- Release 1.2.1 sources: `make eco-bench` passes 16 of 16 bench runs on the
  patched RTL with six new tests; the netlist change derived by
  `scripts/eco_patch.py` on the candidate's placed database uses 57 spare
  gates and 4 spare flops in 19 clusters and is proved equal to the patched
  synthesis. The plan had estimated 16 to 20 gates.
- The clock transition limit (60 ps at every tree pin, at SS too) is in
  the SDC, and `make clock-report` judges it on every flow (Known issues). Six tree runs of the candidate have not yet given
  a tree that meets the limit without a large hold repair (3,585 hold
  buffers against 852 in one run).
- Double spacing on the tree's trunk and branch nets was judged at global
  route on one tree-stage database: with it, 4 overflows on M4 and M5 and
  854.8 mm of wire; without it, no overflow and 776.8 mm (release 1.1:
  753.4 mm). The candidate leaves it off.
- Not done: a routed release 1.2 database, its ECO, sign-off and power;
  the metal-only stage and sign-off of release 1.2.1.

## Release 1.1 beside release 1.0

Each column is one release run: `make signoff NUM_CORES=14
SIGNOFF_ARGS=--record` from a clean checkout with an empty `build/`, then
`signoff run --release` on its database (`runs/release.rst`). Power by kind
is `make power-breakdown` on each release's database (`runs/power.rst`).

| Figure | Release 1.0 (release run of `832fbd6`, 2026-12-26) | Release 1.1 (release run of `2dfa429`, 2026-12-28) |
|---|---|---|
| Sign-off | SIGNOFF PASS, 29 passed; `--release` 30 passed | SIGNOFF PASS, 29 passed; `--release` 30 passed |
| Setup SS / TT / FF, function | +10.7 / +179.7 / +238.6 ps | +11.9 / +172.3 / +237.4 ps |
| Worst setup path at SS | `u_regs.stage_addr_q[14]` to `u_regs.access_rdata[16]` | `u_regs.stage_addr_q[13]` to `u_regs.access_rdata[16]` |
| Shift mode setup, SS | +5.56 ns | +5.55 ns |
| Hold FF, function (estimate, at SRAM inputs) / shift (1.1 asks at least +2 ps of its own) | +0.3 / +6.5 ps | +2.9 / +6.7 ps |
| Clock port skew SS (limit 50 ps) / clock slew TT (limit 60 ps) | 37.2 / 35.8 ps | 27.6 / 46.8 ps |
| Clock report, `clk` at SS: mean insertion, skew over 21 gate groups (FF) | 286.3, 124.5 ps (191.8, 81.5) | 257.7, 139.2 ps (160.9, 89.0) |
| Clock wire (`make clock-layers`) | 13.3 mm: M2 30.7%, M3 26.6%, M4 30.0%, M5 12.1%, M6 0.6% | 14.6 mm: M2 30.5%, M3 23.0%, M4 33.0%, M5 12.7%, M6 0.6%, M7 0.2% |
| Worst signal slew SS / FF (limit 320 ps) | 259.9 / 263.5 ps | 293.3 / 295.3 ps |
| Power at TT (sign-off, estimate) | 43.00 mW | 40.48 mW |
| of which SRAM macros (fakeram views' stated figures) / clock / leakage (sign-off) | 20.05 / 5.65 / 1.43 mW | 20.04 / 3.31 / 1.39 mW |
| Standard cells over the frames (`make idle-ratio`; 1.1 target at most 20.39 mW) | 22.66 mW | **20.16 mW** (20.1588): 11.05% under 1.0 |
| Standard cells by kind (`make power-breakdown`): clock network / flop clock pins / flops, rest / combinational / hold buffers / repeaters / leakage | 5.642 / 4.579 / 1.909 / 7.330 / 0.043 / 3.016 / 0.145 mW | 3.306 / 4.579 / 1.909 / 7.238 / 0.020 / 3.003 / 0.104 mW |
| Hold buffers (`make power-breakdown`) | 2,310 (897 on scan inputs) | 965 (298 on scan inputs) |
| Idle ratio (limit 15%) | 4.51% | 2.63% |
| Static IR drop (limit 2%, estimate) | 0.93% | 0.82% (5.72 mV, VDD) |
| Cells / cell area | 66,968 / 8,754.7 um2 | 65,291 / 8,487.9 um2 |
| Wire / vias | 651 mm / 722,508 | 644 mm / 713,760 |
| SLVT share (limit 32%) / gated flops (at least 95%) | 7.7% (5,188) / 99.83% | 3.0% (1,987) / 99.83% |
| Slice registers (within 2 um) / array logic inside its region | 0.000 um / 86.4% of cells | 0.000 um / 86.5% of cells |
| Liberty against the flat block (within 5 ps) | 2.35 ps SS, 1.60 ps FF | 1.45 ps SS, 1.01 ps FF |
| Coverage, mutants | 99.4% lines, 99.0% branches; 28 of 30, 19 of 20 | the same |
| Scan shift, four-state reset, floorplan checks | pass | pass |
| Detailed route (14 threads) | 59 min, 0 violations | 1 h 10 min, 0 violations |

What changed between 1.0 and 1.1 (same RTL, synthesis, floorplan and
placement; `runs/power.rst` holds the breakdown that chose each lever and
the variants that judged them):

- Clock tree: buffers x4 to x12 under a x24 root, x4 leaf buffers and no
  dummy loads (the tree builder had taken x24 buffers throughout, x8 leaves
  and 288 dummy loads), and the tree builder's delay chains of BUFx24
  rebuilt from x2 to x12 buffers, each segment's delay kept to within a few
  picoseconds (variant `powerh`).
- Scan chains put in order of clock arrival after the tree, so that a shift
  hop mostly joins two flops of one leaf, with each chain's ends on
  functional port registers (or the members nearest their mean), so that
  the ends add no late register to the port-skew check. Eight chains, seven
  on `clk` and one on `pclk`, none ending on a synchroniser's first stage.
- ECO: hold repaired to a margin of its own (a slack under +2 ps counts as a
  miss), and SLVT cells off the clock network with 15 ps of setup slack
  back to LVT after the repair (2,678 cells in the release run).
- Scripts: the unused `net_signatures` proc is out of `flow/eco.tcl`, and
  `flow/slices.tcl` and `scripts/slice_share.tcl` share one cone walk
  (`flow/input_cone.tcl`).

Weak points that pass but are listed: of the 12 rebuilt delay-chain
segments, 4 end 3.2 to 7.4 ps early against their old delay (the tree's
repair takes that on); three SRAM and bridge gates read 66.8 ps of slew at
their clock pins on the tree-stage estimate (sign-off's clock slew, at the
flops, is 46.8 ps); the leakage recovery leaves less slew margin (worst
signal slew 295.3 ps at FF against 263.5 ps in 1.0, limit 320 ps); the
skew over the gate groups rose from 124.5 to 139.2 ps at SS while the port
skew fell; the ECO's second detailed route, when needed, covers the whole
block (not needed in the release run); and CI takes about 25 minutes
against its 20-minute aim.

Variants tried on the way (`runs/power.rst`): `powerh` (the delay chains,
now the default), `powerd` (the tree with x8 leaves, 21.431 mW), `powere`
(x4 leaves, 20.366 mW, failed the port skew), `powerg` (powere with the
chain ends on port registers, global route only), and `gating`/`gating32`
(clock gates by enable at synthesis, stopped at global route and at the
tree stage). Release 1.1's flow runs before the release run (runs 1 to 3,
`powerh`, and a repeat of the tree stage and global route) are in
`runs/release.rst`.

## Release 1.0

Release 1.0 (commit `832fbd6`, 2026-12-26, 4 h 36 min) repeats run r13
exactly: the same synthesised netlist and slice sites, the same violation
counts in every detailed-route pass, the same ECO repair, a byte-identical
routed netlist and DEF. r13 itself was assembled stage by stage (r8's
synthesis and placement, the tree step of `90c29b5`, the global route of
`d9ad401` at one thread, the detailed route at 12 threads, then `make eco`,
`make final` and the views; `runs/README.rst`), with make finding every
stage's inputs equal to those of commit `c8c57a8`, which `832fbd6` keeps.
Its layout is `runs/r13_final.png`, its sign-off output
`runs/release_1.0.txt`.

What closed r12's last two misses (setup -27.6 ps at
`u_regs.access_rdata[16]`, 14 pins of one u_unpack net at 321 to 324 ps):
the ECO stage now repairs what its Vt swaps leave with the resizer on the
extraction itself, then routes again and swaps again (`c8c57a8`,
`runs/eco.rst`). On r13, the routed database read -36.4 ps (global route:
-1.2 ps), the swaps took it to -5.6 ps, and one buffer, one resized cell and
a new detailed route (29 min, 0 violations) to +10.7 ps with hold at
+0.3 ps and no slew or capacitance miss, which sign-off read the same. The
gap between the global route's estimate and the extraction lies in the data
paths' long repeater nets, whose extracted capacitance was 18 to 39% over
the estimate on r12's worst path (`runs/route.rst`).

Weak points of release 1.0, listed then: hold at FF is +0.3 ps at
`u_map1.u_sram/addr_in[6]` (an estimate), since the ECO repairs hold only
below zero and
nothing keeps a hold margin after the last route; the ECO's second detailed
route covers the whole block, not only the changed nets; and CI takes about
30 minutes against its 20-minute aim.

Closure of the frozen RTL, by class (records in `runs/`):

- Netlist consistency: synthesis ties the scan flops' SE and SI to `scan_en`,
  and register arrays are mapped to flops before Yosys's memory passes
  (`runs/netlist.rst`); gatesim, equiv and rtl pass on r8.
- Setup: the repair at global route keeps a 35 ps margin, and `make eco`
  swaps cells between LVT and SLVT on the extracted routed database without
  touching a wire, repairs what is left with buffers and new sizes on the
  same extraction and routes again, then swaps again (r13: -36.4 to
  +10.7 ps; `runs/eco.rst`). The resizer's own swap move took wires off 89
  nets, and extraction rewrote the wires it read; the stage avoids both.
- Clocks: SRAM gates x5, free flops at the gated mean, SRAMs ahead of it,
  flops far from their leaf moved to a near leaf of their gate; port skew
  37.2 ps and clock slew 35.8 ps on r13 (r1: 56.5 and 63.1 ps)
  (`runs/clock_tree.rst`).
- Routing: 0.54 um between the stacked SRAMs and layer adjustments; r8 routed
  in 1 h 56 min at 8 threads with no violation (r5: 2 h 52 min, one marker),
  r13 in 1 h 8 min at 12 threads (`runs/route.rst`).

## RTL freeze

The RTL is frozen at commit `d67d459` (2026-12-25). At 53% utilisation the
floorplan gave that RTL a die of **270.918 x 135.540 um, 36,720 um2**
(core 266.598 x 131.220 um; run r5's floorplan), and the outline is now
fixed there (`DIE_WIDTH_UM`, `DIE_HEIGHT_UM`) rather than sized from each
netlist. From here an RTL change needs a reason from a report, a review or a
failing test. Run r1 predates the freeze by one change (the registered
register-read response); runs r5 to r10 are the frozen RTL.

## Targets and measured results of release 1.1

Main's design, run r17, has its own table at the top of this file. Each
figure below is the release 1.1 run's (`make signoff` from a clean checkout
of `2dfa429`, then `signoff run --release`; `runs/release.rst`); release
1.0's are in the table above and in `runs/release.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Frame latency | frame_cycles x columns <= 80,000 | 8,417 x 8 = 67,336 | release 1.1, `2dfa429` (sign-off bench) |
| `clk` setup at SS, function | slack >= 0 | +11.9 ps, `u_regs.stage_addr_q[13]` to `u_regs.access_rdata[16]` (1.0: +10.7 ps; r12: -27.6 ps; r1: -62.1 ps) | release 1.1, `2dfa429` |
| Setup at TT and FF, function | slack >= 0 | +172.3 ps, +237.4 ps | release 1.1, `2dfa429` |
| Shift mode setup | slack >= 0 | +5.55 ns at SS | release 1.1, `2dfa429` |
| Hold, both modes, every corner | slack >= 0 (1.1: at least +2 ps of its own at FF after the last route) | met, worst +2.9 ps (FF, function, `u_core.u_requant.wr_data[61]` to `u_act1.u_sram/wd_in[61]`, an estimate against the fakeram view's flat typical 50 ps hold); shift +6.7 ps (FF, `paddr[6]`) (1.0: +0.3 ps) | release 1.1, `2dfa429` |
| Clock port skew | 50 ps | 27.6 ps at SS, `u_unpack.map_error` (1.0: 37.2 ps; r1: 56.5 ps) | release 1.1, `2dfa429` |
| Clock slew | 60 ps at TT | 46.8 ps, `u_unpack.map_error` (1.0: 35.8 ps; r9: 172.5 ps at one flop) | release 1.1, `2dfa429` |
| Clock tree, by gate group (`make clock-report`) | figures | `clk`: mean insertion 257.7 ps, skew 139.2 ps over 21 gate groups at SS (160.9 / 89.0 ps at FF), port register furthest from the mean +27.6 ps (`u_unpack.map_error`); `pclk`: 148.9 ps, skew 15.1 ps; the same in the shift mode (1.0: 286.3 ps, 124.5 ps) | `make clock-report`, release 1.1 |
| Clock wire layers (`make clock-layers`) | measured | 14.6 mm: M2 30.5%, M3 23.0%, M4 33.0%, M5 12.7%, M6 0.6%, M7 0.2% (global routing holds clock nets to M4-M5; the detailed router does not) | `make clock-layers`, release 1.1 |
| Signal slew | 320 ps | met: worst 295.3 ps at FF, 293.3 ps at SS (1.0: 263.5 ps; r12: 14 pins at 321 to 324 ps; r1: 67 pins) | release 1.1, `2dfa429` |
| Outline | 2:1, 53% of the area left by macros and halos; die at most 36,721 um2 | 270.918 x 135.540 um = 36,720 um2, aspect 1.999; utilisation 52.7% | release 1.1, `2dfa429`; `make check-floorplan`, release 1.1 |
| Pins | maps west, results east, APB and scan north | met (floorplan check) | `make check-floorplan`, release 1.1 |
| Signal layers | M2 to M7, M8 and M9 power | met; 644 mm of wire on M2 to M7, 713,760 vias | release 1.1, `2dfa429` |
| DRC | no marker | pass, 0 markers | release 1.1, `2dfa429` |
| Routing rules | no marker | pass, 0 (detailed route 1 h 10 min at 14 threads, 0 violations; no second route needed by the ECO) | release 1.1, `2dfa429` |
| LVS | pins and ports on their nets | pass (metal traced; the kit has no LVS deck) | release 1.1, `2dfa429` |
| Power | reported at TT | 40.48 mW over the frames, an estimate (20.04 mW the fakeram views' stated figures, 3.31 mW clock, 1.39 mW leakage; 1.0: 43.00 mW) | release 1.1, `2dfa429` |
| Standard-cell power, release 1.1 | at least 10% under 1.0's 22.66 mW, at most 20.39 mW | 20.16 mW over the frames, 11.05% under 1.0 | `make idle-ratio`, release 1.1 |
| Static IR drop | <= 2% per rail | 0.82% (5.72 mV, VDD; VSS 0.79%), an estimate with the fakeram views' stated power | release 1.1, `2dfa429` |
| Idle power | <= 15% of full load | 2.63% (standard cells 0.530 mW in the idle stretch, 641,250 to 647,250 ns, against 20.16 mW over back-to-back frames, 581,845 to 640,776 ns; routed netlist with its SPEF, TT; 1.0: 4.51%) | `make idle-ratio`, release 1.1 |
| SLVT share | <= 32% of cells | 3.0% (1,987 of 65,291) | `make slvt-share`, release 1.1 |
| Gated flops | >= 95% | 99.83% (6,602 of 6,613) | `make gate-coverage`, release 1.1 |
| Slice placement | each scripted register within 2 um after routing | 1,536 registers, largest distance 0.000 um, none missing | `make slice-check`, release 1.1 |
| Array logic inside its region | measured | 86.5% of the cells (20,879 of 24,137), 88.7% of their area, in the region that the slice script chose (1.0: 86.4%, 88.6%) | `make slice-share`, release 1.1 (`runs/slices.rst`) |
| Scan shift | every chain shifts | 8 chains pass on the final netlist | `make scan-shift`, release 1.1 |
| Four-state reset | no control output unknown | pass | `make xcheck`, release 1.1 (RTL of `d67d459`) |
| Coverage | 90% of lines and branches | 99.4% lines, 99.0% branches | release 1.1, `2dfa429` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95% (19 of 20) | release 1.1, `2dfa429` |
| Gate-level bench | synthesised and final netlists | pass on both | release 1.1, `2dfa429` |
| Netlist equivalence | final = synthesised, final = RTL | pass (final = RTL: 2 of 21,918 compare points rest on 20,000 random cycles, as in 1.0) | release 1.1, `2dfa429` |
| Constraints | sdc, constrained, exceptions | pass | release 1.1, `2dfa429` |
| Hand-off views | rebuilt views equal the committed ones | pass (the committed LEF and Liberty models equal the release's) | release 1.1, `2dfa429` |
| Hand-off timing models | agree with flat timing port by port within 5 ps (`make liberty-check`) | pass: worst gap 1.45 ps at SS (`psel`), 1.01 ps at FF (1.0: 2.35 ps; r1: 8.3 ps) | `make liberty-check`, release 1.1 |
| Cell count | planned 100,000 (lock) | 62,486 synthesised, 65,291 placed (1.0: 66,968) | release 1.1, `2dfa429` |

## Hand-off

`make views FLOW_VARIANT=<run>` builds, in `build/views/<run>/`: the GDS, an
abstract LEF (pins on their edges, obstructions on M1 to M7, supply pins on
M9), Liberty models at SS and FF (each written in a session of its own
corner, from constraints without the clock port's driving cell), the routed
netlist, the SPEF and the SDC of each mode. The LEF and both Liberty models
are committed in `views/` (run r17's, which sign-off found equal to the
rebuilt ones; release 1.1's are
those of commit `2dfa429` and release 1.0's those of `832fbd6`); how to use
them is
in `doc/integration.rst`.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, resets
  and power, and the main sizes and margins.
- `doc/interface.rst`: ports, stream formats, registers, descriptors,
  memory layouts and arithmetic, with the outcome wherever requests meet.
- `doc/microarchitecture.rst`: units, internal ports and the array pipeline.
- `doc/integration.rst`: notes for the SoC integration.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: the reference model, test cases and testbench runs.
- `runs/`: the table of runs and a record of each run that decided something;
  `runs/signoff.rst` holds the whole sign-off runs, newest first;
  `runs/release.rst` the release runs.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3 with pytest. Only
the ASAP7 kit of the flow is used, and none of its files are in this
repository.

## Test command

    make test

It runs the reference model's tests, the unit testbenches, the frame start
bench at eight and six columns (`make frame-start`), the four-state reset
check and `signoff run signoff/balclutha_npu.toml --only
lock,design,bench,mutants,coverage`, where the frame start bench also runs
as an extra bench. CI (`.ci/run`) adds the flow through global placement
with its checks, the floorplan and scan target check, and `signoff run
--early` on the placed database. The flow through placement (8 threads) runs
beside the function checks (4 threads), so a CI run should take about as
long as synthesis and placement of the full design. `.ci/run` on a clean
clone of `2facee1` with an empty home passed (4 passed) in 25 min 7 s, beside
the sign-off command's run on r14, still over the 20-minute aim.

## Build

    make place          # synthesis, floorplan, scan, slice placement, global placement
    make route          # clock tree, global and detailed routing
    make eco            # repair on the routed database with extracted parasitics
    make final          # fill, final report, GDS
    make views          # GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC in build/views/<variant>/
    make slice-share    # share of the array's logic inside its region; make slice-image draws it
    make power-breakdown  # standard-cell power at TT over the frames, by unit and by kind (after make idle-ratio)
    make signoff        # the views, then the whole sign-off run beside the own checks (own-checks with liberty-check, clock-report, clock-layers, xcheck, check-floorplan; CHECK_JOBS at a time)
    make signoff FLOW_VARIANT=r12  # the same for the release 1.2 candidate (spare cells); make spare-list lists its spares
    make eco-src        # release 1.2.1: the patches in eco/ applied to a copy under build/eco/src
    make eco-test eco-bench  # its model tests, smoke bench, four-state check and sign-off bench
    make eco-synth      # its synthesis, as flow variant r121

Results go to `build/`, which should be a link to a folder outside the
checkout. Every result is rebuilt from committed files.
