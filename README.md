# mvdr_engine

`mvdr_engine` is an eight-element adaptive MVDR beamforming engine for one subarray of a
64-element mmWave receive panel, as a flat ASAP7 block at 983.04 MHz. It applies the half-block
transform to the element streams, accumulates the 8x8 covariance of the transformed snapshots in
two MAC lanes, solves for distortionless minimum-variance weights once per window with Gaussian
elimination in a standard-cell register file, and applies them to every transformed snapshot.
It holds 34,928 standard cells after routing and eight SRAM macros. From reset until its first
accepted solve it applies broadside weights, so it never gives a silent subarray.

![Routed layout of ECO 1, run r11](runs/eco1_routed.png)

**Release 1.2** is commit 3d669e3. Its hand-off is ECO 1's layout on release 1.1's base: the
weights in use reset to broadside weights (I = 2,048, Q = 0 on every element) instead of zero, made
as a functional ECO on release 1.1's routed database. Eight NAND2 gates took the places of eight
NOR2 gates and 18 nets were routed again, with no other cell moved. `make release` from a fresh
clone of it gave **SIGNOFF PASS** with the release bars for both configurations in one run (run
r12): `signoff/mvdr_engine_eco1.toml` on ECO 1's layout and `signoff/mvdr_engine.toml` on release
1.1's, which `make` still rebuilds from the frozen RTL and scripts. The ECO's patch set is in
`eco/eco1/` and its record in `runs/eco1.rst`.

**Release 1.1** is commit d5d2cde, and `make release` on that commit rebuilds it. It orders the
scan chains on the built clock tree, which takes the hold buffers from 4,606 to 1,778, returns
SLVT cells with spare setup slack to LVT, and writes the timing models without the block's
derates and clock uncertainty. `make release` from a fresh clone of it gave **SIGNOFF PASS** with
the release bars (run r10), with the committed views rebuilt and equal, and the project's own
checks passed. Its layout and figures equal those of run r9, the sign-off that recorded them. The
RTL is frozen at commit 53b189d, and the outline at the figures below. Release 1.2 rebuilds the
same layout as the start of ECO 1.

**Release 1.0** is commit 0eb2550. `make release` from a fresh clone of it gave SIGNOFF PASS
with the release bars (run r6), and `make release` on that commit rebuilds it.

## Targets

Every figure is of ECO 1's layout, from the release run r12 on commit 3d669e3, the sign-off's
unless the run column says own check. Run r11 gave the same figures on the same layout.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.01725 ns | +27.7 ps (func), +5.70 ns (shift) | r12 |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +9.7 ps (FF), +14.6 ps (TT), +25.9 ps (SS) | r12 |
| Input delay on `in_*` | 661 ps | met in sign-off's port budgets | r12 |
| Output delay on `beam_*`, `stat_*` | 407 ps | met in sign-off's port budgets | r12 |
| SLVT share of standard cells | at most 25% | 4.7% | r12, own check |
| Outline, starting utilization | about 1.6:1, 54%, fixed at RTL freeze | 150.498 x 93.96 um die (1.60:1, 14,141 um2), 54.0% at floorplan, 57.5% routed | r12 |
| Signal layers, supply layers | M1-M7, M8-M9 | signals on M2-M7, supplies up to M9; 0 router violations, 0 DRC markers outside the stock rules | r12 |
| Static IR drop per rail | at most 3% | 1.30% VDD, 1.74% VSS (estimate: memories' views are abstract) | r12 |
| Beam latency, identical in every engine | at most 20 cycles | 14 in every run, spread 0 | r12 |
| Beam throughput in second halves | one sample per 8 cycles | one every 8 cycles, 1,024 samples in 8 complete second halves of the sustained-workload run | r12 |
| New weights in use after a window close | within 512 cycles | 343 cycles | r12 |
| Register-file read paths | one cycle, no exception | one cycle, worst slack 118 ps | r12, own check |
| Register-file flops behind clock gates | at least 90% | 100% (1,648 of 1,648) | r12, own check |
| Clock insertion delay, skew, clock-pin slew | bounds of the specification's Section "Clock tree" | SS 199-240 ps, skew 40.8 ps, slew 53.8 ps; FF 117-143 ps, skew 26.2 ps | r12, own check |
| Size | about 50,000 cells, ceiling 100,000 | 30,743 after synthesis of the patched RTL, 34,928 after routing | r12 |

Power in the workload run is 24.3 mW, of it 19.3 mW in the memories (estimate). The run table
and the records of each run that decided something are in `runs/`, and `runs/signoff.csv` holds
the recorded figures of both configurations.

## ECO 1 targets

The ECO's own goals were derived from the plan, which reads only the two synthesized netlists and
the routed one, and stand in its sign-off configuration. Figures are from r12.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added | at most 10 | 8 (NAND2x1) | r12 |
| Cells removed | at most 10 | 8 (NOR2x1, listed as the only exceptions of the frozen placement) | r12 |
| Cells resized | at most 2 | 0 | r12 |
| Nets routed again | at most 22 | 18 | r12 |
| Start cells moved; ports, pins, pin order, outline, clock tree | none changed | none changed | r12 |
| Setup at SS | at least +20 ps | +27.7 ps | r12 |
| LEF abstract | equal to the committed one | byte for byte | r12 |
| Committed timing models | within 1% or 0.5 ps | 0 entries outside (largest difference 0.32 ps, SS) | r12 |

## ECO 1 against release 1.1

| Figure | Release 1.1 (r10) | ECO 1 (r12) |
|---|---|---|
| Cells added, removed, resized | | 8, 8, 0 |
| Nets routed again | | 18 |
| Setup slack, func, SS / TT / FF | +27.7 / +171.0 / +211.4 ps | +27.7 / +171.0 / +211.3 ps |
| Hold slack, FF / TT / SS | +9.7 / +14.6 / +25.9 ps | +9.7 / +14.6 / +25.9 ps |
| Power in the workload run (estimate) | 24.29 mW | 24.34 mW |
| Wire length | 263,370 um | 263,383 um |
| Standard cells, area | 34,928, 5,925.7 um2 | 34,928, 5,925.7 um2 |

The workload draws 0.05 mW more because its beams before the first solve are no longer zero.
`runs/eco1.rst` gives the patch, the cones copied, the report lines and what went unchecked.

## Release 1.1 against release 1.0

Release 1.0's figures are from runs r5 to r7 on one layout, its leakage from run r8 on the same
layout. Hold buffers are counted on the routed netlist by `flow/hold_buffers.py` (own check).

| Figure | Release 1.0 | Release 1.1 (r10) |
|---|---|---|
| Hold buffers at scan inputs | 3,139 | 63 |
| Hold buffers in all (memory inputs, input ports, other endpoints) | 4,606 (221, 157, 1,089) | 1,778 (275, 159, 1,281) |
| Standard cells | 37,571 | 34,928 |
| Standard-cell area | 6,148.4 um2 | 5,925.7 um2 |
| Leakage, all and standard cells (TT, estimate) | 1.136 mW, 0.105 mW | 1.110 mW, 0.079 mW |
| Power in the workload run (estimate) | 24.35 mW | 24.29 mW |
| Setup slack, func, SS | +30.6 ps | +27.7 ps |
| Hold slack, FF | +8.5 ps | +9.7 ps |
| SLVT share | 11.9% | 4.7% |

The largest class left is the register-to-register copies between banks behind different clock
gates, whose copies are clocked later than their sources; `runs/scan_on_tree.rst` gives the
cause and the two fixes that were tried and not kept.

## Status

| Item | State |
|---|---|
| Specification, interface, design review, integration notes | `doc/` |
| Reference model and its study | `model/`, 25 tests pass; the ECO 1 copy's model, 29 |
| RTL | frozen at 53b189d, two covariance lanes |
| Testbench | twelve runs, all pass on the RTL and on both netlists, for release 1.1 and for ECO 1's copy; lines 100%, branches 97.8% |
| Mutants | 29 of 30 caught over all modules, 20 of 20 in control logic, for both |
| Layout | release 1.1: routed GDS at the frozen outline, chains ordered on the clock tree, repair stage with nothing left to repair; ECO 1 on it, handed off |
| Hand-off views | GDS, LEF, netlist, SDC by mode, Liberty and SPEF for SS, TT and FF, scan-chain order, register-file report; LEF and Liberty committed in `views/` and compared by every sign-off run |
| Sign-off | ECO 1 PASS (r11), release 1.2 PASS for ECO 1 and release 1.1 (r12) |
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
- **ECO 1's reset load.** The eight new gates read one reset copy, an INVx1 whose loads went from
  4 to 12 and whose slew at SS rose from 133 to 249 ps (limit 320 ps). It is now the worst slew in
  the block, with no timing failure. The ECO's repair branch and multi-gate cones were exercised
  only in trials that are not committed.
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
