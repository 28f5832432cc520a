# Balclutha-NPU

Balclutha-NPU is the gesture classifier engine of a 60 GHz radar SoC. Each
frame it takes one range-Doppler map (three receivers, 32 x 32 bins of 8-bit
log magnitude), stacks it with the previous map and runs an int8
convolutional-recurrent network: three stride-2 3x3 convolutions, a 256-to-48
dense layer, a 48-unit GRU whose state carries across frames and a 16-class
output layer. The block `balclutha_npu` is one flat ASAP7 level with ten SRAM
macros, built for 1.0 GHz.

![Routed layout of release 1.0 (run r13, the same DEF): the macro band along the south edge, logic above it](runs/r13_final.png)

**Release 1.1 is not yet made; the default flow is now release 1.1's**
(section "Release 1.1" below: variant `powerh`, whose settings the default
flow now holds, passes 29 sign-off checks and `rebuilt` once its views are
committed, with standard cells at 20.16 mW over the frames against the
target of at most 20.39 mW; the clean-checkout release run has not run yet).
Release 1.0 below stays the recorded release and builds from its commit.

**Status: release 1.0, commit `832fbd6`: SIGNOFF PASS.** One
`make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` from a clean checkout of
`832fbd6` with an empty `build/` (2026-12-26, 4 h 36 min) took the frozen
RTL through every stage of the committed flow and signs it off in the
function and shift modes at SS, TT and FF, with every own check passing;
`signoff run --release` on the same database passed the release bars
(`runs/release.rst`, output in `runs/release_1.0.txt`):

    SIGNOFF PASS balclutha_npu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS balclutha_npu: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)

`signoff/pending` is empty. Since the default flow became release 1.1's,
`runs/signoff.csv` is run 3's and the committed Liberty models are variant
`powerh`'s (the LEF did not change); release 1.0's are those of commit
`832fbd6`.

The release repeats run r13 exactly: the same synthesised netlist and slice
sites, the same violation counts in every detailed-route pass, the same ECO
repair, a byte-identical routed netlist and DEF, and every figure in the
table below the same. r13 itself was assembled stage by stage (r8's
synthesis and placement, the tree step of `90c29b5`, the global route of
`d9ad401` at one thread, the detailed route at 12 threads, then `make eco`,
`make final` and the views; `runs/README.rst`), with make finding every
stage's inputs equal to those of commit `c8c57a8`, which `832fbd6` keeps.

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

Weak points that pass but are listed: hold at FF is +0.3 ps at
`u_map1.u_sram/addr_in[6]`, since the ECO repairs hold only below zero and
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

## Release 1.1 (power and area recovery): flow through sign-off, release not yet recorded

The default flow (`flow/config.mk`, commit `7078643` on) is now the release
1.1 flow: same RTL, synthesis, floorplan and placement as release 1.0, and
from the tree stage on:

- Clock tree: buffers x4 to x12 under a x24 root, x4 leaf buffers and no
  dummy loads (the tree builder had taken x24 buffers throughout, x8 leaves
  and 288 dummy loads).
- Scan chains put in order of clock arrival after the tree, so that a shift
  hop mostly joins two flops of one leaf, with each chain's ends on
  functional port registers (or the members nearest their mean), so that
  the ends add no late register to the port-skew check (variant `powere`
  had failed it at 95.5 ps, a chain head behind a gate that the useful
  skew delays).
- ECO: hold repaired to a margin of its own (a slack under +2 ps counts as a
  miss), and SLVT cells off the clock network with 15 ps of setup slack back
  to LVT after the repair.
- Delay chains (from variant `powerh`): the tree builder's chains of BUFx24
  (26 on this placement, 0.35 mW) rebuilt from x2 to x12 buffers with each
  segment's delay kept to within a few picoseconds.

Run 3 (`runs/release.rst`: the clean-checkout run of `940fceb` up to the
detailed route, the ECO onwards at `7078643` after two fixes to the
ECO's leakage recovery) passed 28 sign-off checks and failed only `rebuilt`,
since the committed views were release 1.0's; with run 3's views committed
that check passes (`runs/signoff_flow11_run3.txt`). Every own check that had
ended when this was written passed; its idle ratio was still running, and run 2's
(the same database but for the ECO's last step) is quoted. Run 2 missed the
power target by 0.02 mW. Variant `powerh` (run 1's placement, the delay
chains rebuilt at the tree stage, then global and detailed route, ECO and
`make signoff FLOW_VARIANT=powerh NUM_CORES=14`, 2026-12-28) passed 29
sign-off checks and failed only `rebuilt` on run 3's committed views, which
passes with its own views committed (`runs/signoff_powerh.txt`); its
standard cells come to 20.159 mW over the frames, 11.05% under 1.0, so the
target is met. Its settings are now the default flow's (commit `008ac86`, after
`4d35189`), but the default flow has not yet run from a clean checkout.
Release 1.1 itself is one `make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`
from a clean checkout of the final flow, then `signoff run --release`; it
has not run yet.

| Figure | Release 1.0 (`832fbd6`) | 1.1 flow, run 3 (`7078643`) | Variant `powerh` (`4d35189`) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, 29 passed (release run) | 28 passed; `rebuilt` failed on release 1.0's committed views and passed (3 of 3) once run 3's were committed; `record` written, not compared | 29 passed; `rebuilt` failed on run 3's views and passed (3 of 3) once powerh's were committed; not recorded |
| Setup SS / TT / FF, function | +10.7 / +179.7 / +238.6 ps | +9.9 / +145.6 / +217.8 ps | +11.9 / +172.3 / +237.4 ps |
| Hold FF, function / shift (at least +2 ps of its own asked for 1.1) | +0.3 / +6.5 ps | +2.4 / +8.2 ps | +2.9 / +6.7 ps |
| Clock port skew SS (limit 50 ps) / clock slew TT (limit 60 ps) | 37.2 / 35.8 ps | 33.1 / 48.1 ps | 27.6 / 46.8 ps |
| Power at TT (sign-off) | 43.00 mW | 40.75 mW | 40.48 mW |
| Standard cells over the frames (`make idle-ratio`; target at most 20.39 mW) | 22.66 mW | 20.41 mW in run 2 (20.4075; run 3's own idle ratio not finished when this was written): missed by 0.02 mW | **20.16 mW** (20.1588): met, 11.05% under 1.0 |
| Idle ratio (limit 15%) | 4.51% | 3.84% (run 2) | 2.63% |
| Cells / cell area | 66,968 / 8,754.7 um2 | 65,482 / 8,522.5 um2 | 65,291 / 8,487.9 um2 |
| Wire | 651 mm | 651.2 mm | 644.2 mm |
| SLVT share (limit 32%) / gated flops (at least 95%) | 7.7% / 99.83% | 3.3% (2,146) / 99.83% | 3.0% (1,987) / 99.83% |
| Slice registers (within 2 um) | 0.000 um | 0.000 um, none missing | 0.000 um, none missing (run again by hand, see `runs/power.rst`) |
| Liberty comparison, scan shift, four-state reset, floorplan checks | pass | pass | pass |
| Clock network power (`make power-breakdown`'s script) | 5.642 mW | 3.557 mW (run 2) | 3.306 mW |
| Hold buffers | 2,310 | 1,101 (run 2) | 965 |

Layouts: run 3 `runs/flow11_run3_final.png`, variant `powerh`
`runs/powerh_final.png` (`make image IMAGE_STAGE=6_final`).

Open for release 1.1: one clean-checkout `make signoff` of the final flow
(which holds `powerh`'s settings) and `signoff run --release`. Weak points
of `powerh`'s delay chains: of 12 rebuilt segments, 4 ended 3.2 to 7.4 ps
early against their old delay (the tree's repair takes that on), and three
SRAM and bridge gates read 66.8 ps of slew at their clock pins on the
tree-stage estimate, as before the rebuild. Records: `runs/power.rst` (breakdown, levers, variants),
`runs/release.rst`.
Variants tried on the way (`runs/power.rst`): `powerh` (above), `powerd` (the tree with x8
leaves, 21.431 mW), `powere` (x4 leaves, 20.366 mW, failed the port skew),
`powerg` (powere with the chain ends on port registers, global route only,
port registers within -14.8 to +35.7 ps of their mean against powere's
+99.5 ps), and `gating`/`gating32` (clock gates by enable at synthesis,
stopped at global route and at the tree stage). Carried from the review of
1.0: the unused `net_signatures` proc is out of `flow/eco.tcl`, and
`flow/slices.tcl` and `scripts/slice_share.tcl` share one cone walk
(`flow/input_cone.tcl`).

## RTL freeze

The RTL is frozen at commit `d67d459` (2026-12-25). At 53% utilisation the
floorplan gave that RTL a die of **270.918 x 135.540 um, 36,720 um2**
(core 266.598 x 131.220 um; run r5's floorplan), and the outline is now
fixed there (`DIE_WIDTH_UM`, `DIE_HEIGHT_UM`) rather than sized from each
netlist. From here an RTL change needs a reason from a report, a review or a
failing test. Run r1 predates the freeze by one change (the registered
register-read response); runs r5 to r10 are the frozen RTL.

## Targets and measured results

Each figure is the release 1.0 run's (`make signoff` from a clean checkout
of `832fbd6`; `runs/release.rst`); run r13 gave every one the same.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Frame latency | frame_cycles x columns <= 80,000 | 8,417 x 8 = 67,336 | release 1.0, `832fbd6` (sign-off bench) |
| `clk` setup at SS, function | slack >= 0 | +10.7 ps (r12: -27.6 ps; r9: +11.4 ps; r1: -62.1 ps) | release 1.0, `832fbd6` |
| Setup at TT and FF, function | slack >= 0 | +179.7 ps, +238.6 ps | release 1.0, `832fbd6` |
| Shift mode setup | slack >= 0 | +5.56 ns at SS | release 1.0, `832fbd6` |
| Hold, both modes, every corner | slack >= 0 | met, worst +0.3 ps (FF, function); shift +6.5 ps (FF) | release 1.0, `832fbd6` |
| Clock port skew | 50 ps | 37.2 ps at SS, `u_unpack.valid_seen_q` (r1: 56.5 ps) | release 1.0, `832fbd6` |
| Clock slew | 60 ps at TT | 35.8 ps, `u_core.u_gru.slot_q[0]` (r9: 172.5 ps at one flop; r1: 63.1 ps) | release 1.0, `832fbd6` |
| Clock tree, by gate group (`make clock-report`) | figures | `clk`: mean insertion 286.3 ps, skew 124.5 ps over 21 gate groups at SS (191.8 / 81.5 ps at FF), port register furthest from the mean +37.2 ps (`u_unpack.valid_seen_q`); `pclk`: 159.4 ps, skew 22.8 ps; the same in the shift mode (r1: 323.2 ps, 116.1 ps) | `make clock-report`, release 1.0 |
| Clock wire layers (`make clock-layers`) | measured | 13.3 mm: M2 30.7%, M3 26.6%, M4 30.0%, M5 12.1%, M6 0.6% (global routing holds clock nets to M4-M5; the detailed router does not) | `make clock-layers`, release 1.0 |
| Signal slew | 320 ps | met: worst 263.5 ps at FF, 259.9 ps at SS (`_081904_/B`) (r12: 14 pins at 321 to 324 ps; r9: 1 pin at 339 ps; r1: 67 pins) | release 1.0, `832fbd6` |
| Outline | 2:1, 53% of the area left by macros and halos; die at most 36,721 um2 | 270.918 x 135.540 um = 36,720 um2, aspect 1.999; utilisation 52.7% | release 1.0, `832fbd6`; `make check-floorplan`, release 1.0 |
| Pins | maps west, results east, APB and scan north | met (floorplan check) | `make check-floorplan`, release 1.0 |
| Signal layers | M2 to M7, M8 and M9 power | met; 651 mm of wire on M2 to M7, 722,508 vias | release 1.0, `832fbd6` |
| DRC | no marker | pass, 0 markers | release 1.0, `832fbd6` |
| Routing rules | no marker | pass, 0 (detailed route 59 min at 14 threads; the ECO's route 27 min; 0 violations; r13: 1 h 8 min at 12 threads and 29 min) | release 1.0, `832fbd6` |
| LVS | pins and ports on their nets | pass (metal traced; the kit has no LVS deck) | release 1.0, `832fbd6` |
| Power | reported at TT | 43.00 mW over the frames (20.05 mW the macros' stated figures) | release 1.0, `832fbd6` |
| Static IR drop | <= 2% per rail | 0.93% (6.53 mV) | release 1.0, `832fbd6` |
| Idle power | <= 15% of full load | 4.51% (standard cells 1.023 mW in the idle stretch, 641,250 to 647,250 ns, against 22.66 mW over back-to-back frames, 581,845 to 640,776 ns; routed netlist with its SPEF, TT; r9: 4.10%) | `make idle-ratio`, release 1.0 |
| SLVT share | <= 32% of cells | 7.7% (5,188 of 66,968) | `make slvt-share`, release 1.0 |
| Gated flops | >= 95% | 99.83% (6,602 of 6,613) | `make gate-coverage`, release 1.0 |
| Slice placement | each scripted register within 2 um after routing | 1,536 registers, largest distance 0.000 um, none missing | `make slice-check`, release 1.0 |
| Array logic inside its region | measured | 86.4% of the cells (20,817 of 24,088), 88.6% of their area, in the region that the slice script chose | `make slice-share`, release 1.0 (`runs/slices.rst`) |
| Scan shift | every chain shifts | 8 chains pass on the final netlist | `make scan-shift`, release 1.0 |
| Four-state reset | no control output unknown | pass | `make xcheck`, release 1.0 (RTL of `d67d459`) |
| Coverage | 90% of lines and branches | 99.4% lines, 99.0% branches | release 1.0, `832fbd6` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95% (19 of 20) | release 1.0, `832fbd6` |
| Gate-level bench | synthesised and final netlists | pass on both, all runs | release 1.0, `832fbd6` |
| Netlist equivalence | final = synthesised, final = RTL | pass | release 1.0, `832fbd6` |
| Constraints | sdc, constrained, exceptions | pass | release 1.0, `832fbd6` |
| Hand-off views | rebuilt views equal the committed ones | pass (the LEF and Liberty committed then were r13's, equal to the release's; the Liberty models committed now are variant `powerh`'s of the 1.1 flow) | release 1.0, `832fbd6` |
| Hand-off timing models | agree with flat timing port by port within 5 ps (`make liberty-check`) | pass: worst gap 2.35 ps at SS, 1.60 ps at FF (r1: 8.3 ps at `res_tdata[31]`) | `make liberty-check`, release 1.0 |
| Cell count | planned 100,000 (lock) | 62,486 synthesised, 66,968 placed | release 1.0, `832fbd6` |

## Hand-off

`make views FLOW_VARIANT=<run>` builds, in `build/views/<run>/`: the GDS, an
abstract LEF (pins on their edges, obstructions on M1 to M7, supply pins on
M9), Liberty models at SS and FF (each written in a session of its own
corner, from constraints without the clock port's driving cell), the routed
netlist, the SPEF and the SDC of each mode. The LEF and both Liberty models
are committed in `views/` (the Liberty models from variant `powerh` of the release 1.1 flow, the LEF unchanged since run 3; release 1.0's were run r13's); how to use them is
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
  `runs/release.rst` the release run.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3 with pytest. Only
the ASAP7 kit of the flow is used, and none of its files are in this
repository.

## Test command

    make test

It runs the reference model's tests, the unit testbenches, the four-state
reset check and `signoff run signoff/balclutha_npu.toml --only
lock,design,bench,mutants,coverage`. CI (`.ci/run`) adds the flow through
global placement with its checks, the floorplan and scan target check, and
`signoff run --early` on the placed database. The flow through placement (8
threads) runs beside the function checks (4 threads), so a CI run should
take about as long as synthesis and placement of the full design. `.ci/run` on a
clean clone of `dcad5dc` with an empty home took 33 min 10 s (4 passed, 0
failed), still over the 20-minute aim.

## Build

    make place          # synthesis, floorplan, scan, slice placement, global placement
    make route          # clock tree, global and detailed routing
    make eco            # repair on the routed database with extracted parasitics
    make final          # fill, final report, GDS
    make views          # GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC in build/views/<variant>/
    make slice-share    # share of the array's logic inside its region; make slice-image draws it
    make signoff        # the views, then the whole sign-off run beside the own checks (own-checks with liberty-check, clock-report, clock-layers, xcheck, check-floorplan; CHECK_JOBS at a time)

Results go to `build/`, which should be a link to a folder outside the
checkout. Every result is rebuilt from committed files.
