# Balclutha-NPU

Balclutha-NPU is the gesture classifier engine of a 60 GHz radar SoC. Each
frame it takes one range-Doppler map (three receivers, 32 x 32 bins of 8-bit
log magnitude), stacks it with the previous map and runs an int8
convolutional-recurrent network: three stride-2 3x3 convolutions, a 256-to-48
dense layer, a 48-unit GRU whose state carries across frames and a 16-class
output layer. The block `balclutha_npu` is one flat ASAP7 level with ten SRAM
macros, built for 1.0 GHz.

![Routed layout of run r9: the macro band along the south edge, logic above it](runs/r9_final.png)

**Status: SIGNOFF OPEN, not signed off.** The frozen RTL has been taken
through the whole flow and the whole `signoff run` (run r9, flow of commit
`75f1235`, recorded with `--record` in `runs/signoff.csv`):

    SIGNOFF OPEN balclutha_npu (not signed off): 27 passed; open: clocks, electrical;
    not applicable: frozen, antenna, levels, faults, record

Closed on r9: setup and hold at every corner in both modes, routing rules,
DRC, LVS, the gate-level bench on the synthesised and final netlists, both
netlist equivalences, port skew, power, IR drop, crossings, constraints and
the rebuilt hand-off views; of the own checks, slice placement, scan shift,
clock-gate coverage, SLVT share and the Liberty comparison pass. Open on r9,
each with its cause:

- clock slew at one flop, `u_core.u_requant.scale_q[1][57]/CLK`, 172.5 ps at
  TT against 60 ps: the tree builder put it on a leaf buffer 152 um away. The
  tree step now moves such flops to the nearest leaf of their gate
  (`2cd4ccd`); r12 passes every clock item routed;
- signal slew at one pin, `wire17167/A`, 339 ps at SS against 320 ps: a
  BUFx12 that legalization had lifted into the channel between two weight
  SRAMs, 71 um from its driver, after the last slew repair. Global routing
  now repairs slew again after each legalization (`90c29b5`); r12 has no
  such miss.

Since r9 the flow has changed in three places, and run r12 (r8's placement,
routed with them) went through the whole sign-off (`runs/signoff.rst`; run
with `--record`, but `runs/signoff.csv` keeps r9's figures, the best routed
database's):

- Tree step (`90c29b5`): flops far from their leaf move to a near leaf of
  their gate, and an SRAM gate's own repeaters are hung higher instead of
  the gate. r12 passes every clock item (slew, tree and port skew), which
  closes r9's clock slew miss.
- Global route (`90c29b5`, `2906581`, `d9ad401`): slew is repaired again
  after each legalization, which closes r9's `wire17167` miss; a gate whose
  flops' incoming paths miss is clocked later by whole delay buffers (useful
  skew), which took the GRU writeback from -48.4 ps (r11) to met; the slew
  round after timing repair now runs only where a miss is left.
- r12 itself missed setup by 27.6 ps at one endpoint,
  `u_regs.access_rdata[16]`, whose path crosses the die through 18 buffers
  on split long nets: extracted, it read 49 ps worse than its global route
  (r8, r9: 12 to 13 ps), and a slew round after timing repair had already
  cost 18 ps there (fixed in `d9ad401`: r13's global route on the same tree
  reads -1.2 ps, not routed). r12 also has 14 pins at 321 to 324 ps at FF,
  all loads of one 91-load net in u_unpack that its global route saw under
  the limit.

r9 stays the best routed database: its views are the committed ones and
its figures are in the table below and in `runs/signoff.csv`. What limits
the next run is the gap between the global route's parasitic estimate and
the extraction on long nets, not yet explained (`runs/route.rst`).
Release 1.0 is not made: a clean-checkout `make signoff` is due once a run
of the committed flow passes.

Closure of the frozen RTL, by class (records in `runs/`):

- Netlist consistency: synthesis ties the scan flops' SE and SI to `scan_en`,
  and register arrays are mapped to flops before Yosys's memory passes
  (`runs/netlist.rst`); gatesim, equiv and rtl pass on r8.
- Setup: the repair at global route keeps a 35 ps margin, and `make eco`
  swaps cells between LVT and SLVT on the extracted routed database, round by
  round, without touching a wire (r8: -20.5 to +18.1 ps; `runs/eco.rst`).
  The resizer's own swap move took wires off 89 nets, and extraction rewrote
  the wires it read; the stage avoids both.
- Clocks: SRAM gates x5, free flops at the gated mean, SRAMs ahead of it;
  port skew 39.2 ps on r8 (r1: 56.5 ps) (`runs/clock_tree.rst`).
- Routing: 0.54 um between the stacked SRAMs and layer adjustments; r8 routed
  in 1 h 56 min with no violation (r5: 2 h 52 min, one marker)
  (`runs/route.rst`).

## RTL freeze

The RTL is frozen at commit `d67d459` (2026-12-25). At 53% utilisation the
floorplan gave that RTL a die of **270.918 x 135.540 um, 36,720 um2**
(core 266.598 x 131.220 um; run r5's floorplan), and the outline is now
fixed there (`DIE_WIDTH_UM`, `DIE_HEIGHT_UM`) rather than sized from each
netlist. From here an RTL change needs a reason from a report, a review or a
failing test. Run r1 predates the freeze by one change (the registered
register-read response); runs r5 to r10 are the frozen RTL.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Frame latency | frame_cycles x columns <= 80,000 | 8,417 x 8 = 67,336 | r9 sign-off, `75f1235` (sign-off bench) |
| `clk` setup at SS, function | slack >= 0 | +11.4 ps (r8: +18.1 ps; r1: -62.1 ps; r12: **-27.6 ps** at `u_regs.access_rdata[16]`) | r9 sign-off, `75f1235` |
| Setup at TT and FF, function | slack >= 0 | +156.5 ps, +227.6 ps | r9 sign-off, `75f1235` |
| Shift mode setup | slack >= 0 | +5.57 ns at SS | r9 sign-off, `75f1235` |
| Hold, both modes, every corner | slack >= 0 | met, worst +2.3 ps (FF, function) | r9 sign-off, `75f1235` |
| Clock port skew | 50 ps | 38.5 ps (r1: 56.5 ps) | r9 sign-off, `75f1235` |
| Clock slew | 60 ps at TT | **open on r9**: 172.5 ps at one flop, `u_core.u_requant.scale_q[1][57]/CLK` (tree builder); all other clock pins within. r12 (tree step of `2cd4ccd` and `90c29b5`): every clock item passes | r9 sign-off, `75f1235`; r12 sign-off, `2906581` |
| Clock tree, by gate group (`make clock-report`) | figures | `clk`: mean insertion 294.1 ps, skew 120.4 ps over 21 gate groups at SS (193.7 / 106.4 ps at FF), port register furthest from the mean -38.5 ps (`u_pack.res_tdata[0]`); `pclk`: 158.6 ps, skew 20.8 ps; the same in the shift mode (r1: 323.2 ps, 116.1 ps) | `make clock-report`, r9 |
| Signal slew | 320 ps | **open**: r9 one pin, `wire17167/A`, 339 ps at SS (r8: 1 pin at SS, 15 at FF; r1: 67 at SS); r12 14 pins at 321 to 324 ps at FF, one 91-load net in u_unpack | r9 sign-off, `75f1235`; r12 sign-off, `2906581` |
| Outline | 2:1, 53% of the area left by macros and halos; die at most 36,721 um2 | 270.918 x 135.540 um = 36,720 um2, aspect 1.999 | r9 sign-off, `75f1235`; floorplan check r5, r8 |
| Pins | maps west, results east, APB and scan north | met (floorplan check) | r5, `d67d459` |
| Signal layers | M2 to M7, M8 and M9 power | met; 657 mm of wire on M2 to M7, 725,482 vias | r9 sign-off, `75f1235` |
| DRC | no marker | pass, 0 markers | r9 sign-off, `75f1235` |
| Routing rules | no marker | pass, 0 (detailed route 2 h 20 min, 0 violations) | r9 sign-off, `75f1235` |
| LVS | pins and ports on their nets | pass (metal traced; the kit has no LVS deck) | r9 sign-off, `75f1235` |
| Power | reported at TT | 42.85 mW over the frames (20.09 mW the macros' stated figures) | r9 sign-off, `75f1235` |
| Static IR drop | <= 2% per rail | 0.93% (6.49 mV) | r9 sign-off, `75f1235` |
| Idle power | <= 15% of full load | 4.10% (standard cells 0.923 mW in the idle stretch against 22.49 mW over back-to-back frames; routed netlist with its SPEF, TT; r1: 4.26%) | `make idle-ratio`, r9 (at `78b9d08`) |
| SLVT share | <= 32% of cells | 7.1% (4,737 of 66,590) | `make slvt-share`, r9 |
| Gated flops | >= 95% | 99.83% (6,602 of 6,613) | `make gate-coverage`, r9 |
| Slice placement | each scripted register within 2 um after routing | 1,536 registers, largest distance 0.000 um, none missing | `make slice-check`, r9 |
| Scan shift | every chain shifts | 8 chains pass on the final netlist | `make scan-shift`, r9 |
| Four-state reset | no control output unknown | pass | `make xcheck`, `d67d459` |
| Coverage | 90% of lines and branches | 99.4% lines, 99.0% branches | r9 sign-off, `75f1235` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95% (19 of 20) | r9 sign-off, `75f1235` |
| Gate-level bench | synthesised and final netlists | pass on both, all runs | r9 sign-off, `75f1235` |
| Netlist equivalence | final = synthesised, final = RTL | pass | r9 sign-off, `75f1235` |
| Constraints | sdc, constrained, exceptions | pass | r9 sign-off, `75f1235` |
| Hand-off views | rebuilt views equal the committed ones | pass (committed LEF and Liberty are r9's) | r9 sign-off, `75f1235` |
| Hand-off timing models | agree with flat timing port by port within 5 ps (`make liberty-check`) | pass: worst gap 1.43 ps at SS, 1.02 ps at FF (r1: 8.3 ps at `res_tdata[31]`) | `make liberty-check`, r9 |
| Cell count | planned 100,000 (lock) | 62,486 synthesised, 66,590 placed | r9 sign-off, `75f1235` |

## Hand-off

`make views FLOW_VARIANT=<run>` builds, in `build/views/<run>/`: the GDS, an
abstract LEF (pins on their edges, obstructions on M1 to M7, supply pins on
M9), Liberty models at SS and FF (each written in a session of its own
corner, from constraints without the clock port's driving cell), the routed
netlist, the SPEF and the SDC of each mode. The LEF and both Liberty models
are committed in `views/` (run r9's, `make update-views`); how to use them is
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
  `runs/signoff.rst` is the first whole sign-off run.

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
take about as long as synthesis and placement of the full design. A run of
`.ci/run` on a clean checkout with an empty home took 34 min 23 s (commit
`6a6074e`, with a global and a detailed route of another run on the same
machine), still over the 20-minute aim.

## Build

    make place          # synthesis, floorplan, scan, slice placement, global placement
    make route          # clock tree, global and detailed routing
    make eco            # repair on the routed database with extracted parasitics
    make final          # fill, final report, GDS
    make views          # GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC in build/views/<variant>/
    make signoff        # the views, the whole sign-off run, then the own checks (own-checks with liberty-check, clock-report, clock-layers, xcheck, check-floorplan)

Results go to `build/`, which should be a link to a folder outside the
checkout. Every result is rebuilt from committed files.
