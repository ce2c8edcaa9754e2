# mvdr_engine

`mvdr_engine` is an eight-element adaptive MVDR beamforming engine for one subarray of a
64-element mmWave receive panel, as a flat ASAP7 block at 983.04 MHz. It applies the half-block
transform to the element streams, accumulates the 8x8 covariance of the transformed snapshots in
two MAC lanes, solves for distortionless minimum-variance weights once per window with Gaussian
elimination in a standard-cell register file, and applies them to every transformed snapshot.
It holds 35,499 standard cells after routing, of them 844 spare cells, and eight SRAM macros.
From reset until its first accepted solve it applies broadside weights, so it never gives a silent
subarray.

![Routed layout of ECO 2 on base revision B, run r19](runs/eco2_routed.png)

**Release 1.3** is commit 41cc8c1. Its hand-off is ECO 2's layout on base revision B. Base B
takes ECO 1 into the sources and carries spare cells designed into the layout, 42 grid clusters
and 16 port groups (`runs/base_b_spares.png`), so that every later fix can be made in metal alone.
ECO 2, the first such fix, makes the engine ignore configuration words tagged for other receivers:
it rewired four spare gates and routed 10 nets again, with no cell added, removed, resized or
moved. `make release` from a fresh clone of it gave **SIGNOFF PASS** with the release bars for both
configurations in one run (run r20, 61 minutes): `signoff/mvdr_engine.toml` on base B's layout
(30 passed) and `signoff/mvdr_engine_eco2.toml` on ECO 2's (31 passed, frozen and goals among
them), each with its own checks and layout check. Runs r17 and r19 are the recorded sign-offs of
the same two layouts. The records are `runs/base_b.rst`, `runs/eco2.rst` and `runs/release.rst`.

**Release 1.2** is commit 3d669e3. Its hand-off is ECO 1's layout on release 1.1's base: the
weights in use reset to broadside weights, made as a functional ECO on release 1.1's routed
database (run r12). **Release 1.1** is commit d5d2cde (run r10), which orders the scan chains on
the clock tree. **Release 1.0** is commit 0eb2550 (run r6). Each of them is rebuilt by `make
release` on its own commit; main no longer holds ECO 1's make targets, since ECO 1 is part of the
sources from base B on.

The RTL is frozen at commit d9e8c70, where ECO 1's patch set was taken in, and the outline at the
figures below.

## Targets

Every figure is of ECO 2's layout, from its whole sign-off run r19, the
sign-off's unless the run column says own check. The release run r20 gave the same figures on the
same layout. Base B's layout meets every one of them too
(table "Base B against ECO 2" and `runs/base_b.rst`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.01725 ns | +27.9 ps (func), +5.64 ns (shift) | r19 |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +8.7 ps (FF), +15.1 ps (TT), +25.4 ps (SS) | r19 |
| Input delay on `in_*` | 661 ps | met in sign-off's port budgets | r19 |
| Output delay on `beam_*`, `stat_*` | 407 ps | met in sign-off's port budgets | r19 |
| SLVT share of standard cells | at most 25% | 4.9% | r19, own check |
| Outline, starting utilization | about 1.6:1, 54%, fixed at RTL freeze | 150.498 x 93.96 um die (1.60:1, 14,141 um2), 54.0% at floorplan, 57.9% routed | r19 |
| Signal layers, supply layers | M1-M7, M8-M9 | signals on M2-M7, supplies up to M9; 0 router violations, 0 DRC markers outside the stock rules | r19 |
| Static IR drop per rail | at most 3% | 1.31% VDD, 1.85% VSS (estimate: memories' views are abstract) | r19 |
| Beam latency, identical in every engine | at most 20 cycles | 14 in every run, spread 0 | r19 |
| Beam throughput in second halves | one sample per 8 cycles | one every 8 cycles in the sustained-workload run | r19 |
| New weights in use after a window close | within 512 cycles | 343 cycles | r19 |
| Register-file read paths | one cycle, no exception | one cycle, worst slack 119 ps | r19, own check |
| Register-file flops behind clock gates | at least 90% | 100% (1,648 of 1,648) | r19, own check |
| Clock insertion delay, skew, clock-pin slew | bounds of the specification's Section "Clock tree" | SS 195-230 ps, skew 35.6 ps, slew 57.4 ps; FF 111-136 ps, skew 24.6 ps | r19, own check |
| Size | about 50,000 cells, ceiling 100,000 | 30,743 after synthesis (30,674 for ECO 2's patched copy), 34,655 after routing without the 844 spares | r19 |

Power in the workload run is 24.27 mW, of it 19.3 mW in the memories (estimate). The run table
and the records of each run that decided something are in `runs/`, and `runs/signoff.csv` holds
the recorded figures of both configurations.

## Spare cells

Base B's own check counts the spares apart from the design's cells (r16, and every later run of
the layout).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Largest distance from a row site to a grid cluster | at most 20 um (Manhattan) | 17.09 um | r16, own check |
| Spare area | about 1 to 2% of the standard-cell area | 105.65 um2, 1.8% of the design's own 5,869.7 um2 | r16, own check |
| Each spare unused in base B | inputs on ties, outputs free, flops' D on a tie | 844 of 844 | r16, own check |
| Spare flops on the clock tree and the scan chains | all | 116 of 116 | r16, own check |
| Hold buffers | within 5% of release 1.1's 1,778 | 1,483 | r16, own check |
| Power in the workload run | within 5% of release 1.1's 24.29 mW | 24.27 mW (estimate) | r17 |

| Spare kind | Grid cluster | West group | East group | In all |
|---|---|---|---|---|
| SDFHx1 | 2 | 2 | 2 | 116 |
| INVx1, INVx3 | 2, 1 | | | 84, 42 |
| BUFx2, BUFx4f | 1, 1 | 3, 0 | 1, 1 | 74, 50 |
| NAND2x1, NOR2x1 | 2, 2 | | | 84, 84 |
| AND2x2, OR2x2, XOR2x2, AOI22x1, OAI22x1 | 1 each | | | 42 each |
| TIELOx1 | 2 | 1 | 1 | 100 |

What they cost, measured against the same commit built without them (r18): 605 cells and 74 um2
more in all (844 spare cells, with the design's own cells 239 fewer from the repair's spread),
0.28 mW more clock power and 0.01 mW more leakage at TT with default activity, 0.168 mW of it in
the spares themselves. `runs/base_b.rst` gives the table.

## ECO 2 targets

The ECO's goals were derived from the plan, which reads only the two synthesized netlists, the
routed one and the spare table, and were committed before the stage's first run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added, removed, resized, moved (fill included) | none | 0, 0, 0, 0 | r19 |
| Nets routed again | at most 12 (the plan's 10 and 2) | 10 | r19 |
| Ports, pins, pin order, outline, clock tree, base layers | as base B | unchanged | r19 |
| Setup at SS | at least +20 ps | +27.9 ps | r19 |
| Slew of a touched net at SS | at most base B's worst, 238.9 ps | 75.2 ps | r19, stage report |
| Spares used | exactly the mapped ones | 4 (two NAND2x1, NOR2x1, AND2x2 of cluster g15), 840 unused | r19, own check |
| LEF abstract and timing models | equal to base B's in `views/`, 1% or 0.5 ps | LEF equal, 0 Liberty entries outside | r19 |

## Release 1.2 against base B

| Figure | Release 1.2 (r12) | Base B (r17) |
|---|---|---|
| Cells after synthesis | 30,726 (30,743 for ECO 1's copy) | 30,743 |
| Standard cells after routing, of them spares | 34,928, none | 35,499, 844 |
| Standard-cell area, of it spares | 5,925.7 um2 | 5,975.4 um2, 105.65 um2 |
| Hold buffers (scan, memory, ports, other) | 1,778 (63, 275, 159, 1,281) | 1,483 (60, 311, 112, 1,000) |
| Setup slack, func, SS / TT / FF | +27.7 / +171.0 / +211.3 ps | +28.0 / +183.6 / +218.7 ps |
| Hold slack, FF / TT / SS | +9.7 / +14.6 / +25.9 ps | +8.7 / +15.1 / +25.4 ps |
| Power in the workload run (estimate) | 24.34 mW | 24.27 mW |
| Wire length | 263,383 um | 264,048 um |

## Base B against ECO 2

| Figure | Base B (r17) | ECO 2 (r19) |
|---|---|---|
| Spares used | none | 4 of cluster g15: spare_g15_nand2_0, spare_g15_nand2_1, spare_g15_nor2_1, spare_g15_and2_0 |
| Nets routed again | | 10 |
| Wire length by layer, M2 / M3 / M4 / M5 / M6 / M7 | 38,202 / 70,344 / 55,277 / 43,680 / 35,907 / 20,637 um | 38,205 / 70,360 / 55,313 / 43,693 / 35,916 / 20,637 um |
| Wire length | 264,048 um | 264,124 um |
| Setup slack, func, SS / TT / FF | +28.0 / +183.6 / +218.7 ps | +27.9 / +183.6 / +218.6 ps |
| Hold slack, FF / TT / SS | +8.7 / +15.1 / +25.4 ps | +8.7 / +15.1 / +25.4 ps |
| Power in the workload run (estimate) | 24.27 mW | 24.27 mW |

## Status

| Item | State |
|---|---|
| Specification, interface, design review, integration notes | `doc/` |
| Reference model and its study | `model/`, 29 tests pass; ECO 2's copy's model, 34 |
| RTL | frozen at d9e8c70, two covariance lanes; ECO 2 as a patch set in `eco/eco2/` |
| Testbench | twelve runs, all pass on the RTL and on both netlists, for base B and for ECO 2's copy; lines 100%, branches 97.8% |
| Mutants | 29 of 30 caught over all modules, 20 of 20 in control logic, for both (r20; ECO 2's control survivor of r19 got a test) |
| Layout | base B: routed GDS at the frozen outline with 844 spare cells; ECO 2 on it in metal only, handed off |
| Hand-off views | GDS, LEF, netlist, SDC by mode, Liberty and SPEF for SS, TT and FF, scan-chain order, register-file report; LEF and Liberty committed in `views/` and compared by every sign-off run |
| Sign-off | base B PASS (r17), ECO 2 PASS (r19), release 1.3 PASS for both (r20) |
| Open | nothing in `signoff/pending` |

## Known limitations

- **Accuracy at zero loading.** Above about 30 dB INR, with no diagonal loading, a single window
  can lose many dB or be rejected (design review R10; 6.83 dB at worst over 100 windows at
  40 dB INR). Loading of at least twice the noise floor must be configured where the INR can
  pass 30 dB.
- **Weight saturation near the look direction.** Without loading, the Q2.14 weights still
  saturate in some windows when an interferer sits about 1 degree from the look direction
  (design review R11). Loading avoids it.
- **A weak element at low noise.** With one element 20 dB weaker and little noise, the 17-bit
  products can leave an indefinite matrix, so the solve is rejected, the weights in use are kept
  and `stat_solve_fail` pulses. The weak-element bench runs therefore use 100 LSB of noise per
  part.
- **Surviving mutant 24, unproved.** It sticks the sign bit of the imaginary part of entry 26, a
  diagonal of the register file. The lane reads that part only in real-valued diagonal updates,
  whose imaginary result is forced to 0. The equivalence checker's reset-mode proof ends without
  an answer (run m1). The open tools prove it from the end of the reset (run m2), assuming that
  both designs leave the reset in one state; `runs/mutant_proof.rst` lists the assumptions.
- **Estimates.** The SRAM macros have abstract LEF views and typical-only Liberty, so the
  memories' timing at SS and FF, the power and the IR drop are estimates.
- **One SPEF for every corner.** The kit has one set of extraction rules, so SS, TT and FF are
  timed on the same wires.
- **Pins of base B.** Base B keeps release 1.2's pin edges and order, but the pin placer put 64
  west pins up to 4.7 um further along the edge, since the synthesized netlist changed with ECO 1
  taken in. The chip's routing to them must follow the new abstract.
- **Clock margins.** On base B a covariance bank is clocked 0.7 ps ahead of the latest flop at SS,
  and the worst clock-pin slew is 57.4 ps against 60 ps, the smallest margins of the clock check.
- **Spare flops and dont_touch.** The spare flops are free while the tree is built and dont_touch
  after it, so that repair leaves them at SDFHx1. An ECO clears dont_touch on the spares it maps.
- **ECO 2's plan and stage.** The plan's slew and wire figures are estimates; the stage measured
  them after routing. The stage's repair with spares and a splice for nets that the router
  disturbs outside the plan were not needed and are not written.
- The scan check shifts at zero delay, and the reset simulation of the netlist covers one reset
  pulse. The window-end tests of framing errors and configuration words run at L = 2 only.

## Use

    make test          # what CI runs: model tests, function checks, flow to placement, checks
    make place         # synthesis, floorplan, scan, power grid, global placement
    make final         # clock tree, repair, routing, ECO, GDS
    make signoff       # views, the whole sign-off runs, own checks and layout checks of base B and ECO 2
    make handoff       # GDS, LEF, netlist, SDC by mode, Liberty and SPEF by corner, chains, register-file report
    make update-views  # copies a new layout's LEF and Liberty into views/
    make release       # from an empty build folder: flow, views, sign-off with the release bars, checks, for both layouts
    make eco2-src      # the patched copy of the sources for ECO 2, with its own test vectors
    make eco2-plan     # ECO 2 mapped onto base B's spare cells, and the mapped netlist proved
    make eco2-final    # ECO 2 on base B's routed database, in metal only, to GDS
    make eco2-handoff  # ECO 2's hand-off views, own checks and register-file report
    make prove-mutant-miter      # proof of the surviving mutant with the open tools (make prove-mutant: the equivalence checker)
    python3 model/gen_cases.py   # regenerates tests/cases/ from the model

Everything is built under `build/`. The tools the project needs are the installed sign-off
command `signoff` (only its SIGNOFF PASS is a sign-off), OpenROAD-flow-scripts with the ASAP7
platform, KLayout, Verilator, Python 3 with NumPy, and the team's synthesis, place-and-route,
simulation and equivalence tools described in `tools/`.
