# mvdr_engine

`mvdr_engine` is an eight-element adaptive MVDR beamforming engine for one subarray of a
64-element mmWave receive panel, as a flat ASAP7 block at 983.04 MHz. It applies the half-block
transform to the element streams, accumulates the 8x8 covariance of the transformed snapshots in
two MAC lanes, solves for distortionless minimum-variance weights once per window with Gaussian
elimination in a standard-cell register file, and applies them to every transformed snapshot.
It holds 37,571 standard cells after routing and eight SRAM macros.

![Routed layout, run r5](runs/routed.png)

**Release 1.0** is commit 0eb2550. `make release` from a fresh clone of it gave
**SIGNOFF PASS** with the release bars (run r6), with the committed views rebuilt and equal, and
the project's own checks passed. Its figures equal those of run r5 (commit 8984f3e, the same
layout), which the table names. The RTL is frozen at commit 53b189d, and the outline at the
figures below.

## Targets

Every figure is from run r5 on commit 8984f3e, the sign-off's unless the run column says own
check.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.01725 ns | +30.6 ps (func), +5.76 ns (shift) | r5 |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +8.5 ps (FF), +14.4 ps (TT), +23.8 ps (SS) | r5 |
| Input delay on `in_*` | 661 ps | met in sign-off's port budgets | r5 |
| Output delay on `beam_*`, `stat_*` | 407 ps | met in sign-off's port budgets | r5 |
| SLVT share of standard cells | at most 25% | 11.9% | r5, own check |
| Outline, starting utilization | about 1.6:1, 54%, fixed at RTL freeze | 150.498 x 93.96 um die (1.60:1, 14,141 um2), 54.0% at floorplan, 59.2% routed | r5 |
| Signal layers, supply layers | M1-M7, M8-M9 | signals on M2-M7, supplies up to M9; 0 router violations, 0 DRC markers outside the stock rules | r5 |
| Static IR drop per rail | at most 3% | 1.26% VDD, 1.74% VSS (estimate: memories' views are abstract) | r5 |
| Beam latency, identical in every engine | at most 20 cycles | 14 in every run, spread 0 | r5 |
| Beam throughput in second halves | one sample per 8 cycles | one every 8 cycles, 1,024 samples in 8 complete second halves of the sustained-workload run | r6 (release) |
| New weights in use after a window close | within 512 cycles | 343 cycles | r5 |
| Register-file read paths | one cycle, no exception | one cycle, worst slack 161 ps | r5, own check |
| Register-file flops behind clock gates | at least 90% | 100% (1,648 of 1,648) | r5, own check |
| Clock insertion delay, skew, clock-pin slew | bounds of the specification's Section "Clock tree" | SS 198-240 ps, skew 42.2 ps, slew 53.8 ps; FF 116-143 ps, skew 26.6 ps | r5, own check |
| Size | about 50,000 cells, ceiling 100,000 | 30,726 after synthesis, 37,571 after routing | r5 |

Power in the workload run is 24.3 mW, of it 19.3 mW in the memories (estimate). Hold repair added
4,606 buffers, 3,139 of them at scan inputs (own count, r5). The run table and the records of
each run that decided something are in `runs/`, and `runs/signoff.csv` holds the recorded
figures.

## Status

| Item | State |
|---|---|
| Specification, interface, design review, integration notes | `doc/` |
| Reference model and its study | `model/`, 25 tests pass |
| RTL | frozen at 53b189d, two covariance lanes |
| Testbench | twelve runs, all pass on the RTL and on both netlists; lines 100%, branches 97.8% |
| Mutants | 29 of 30 caught over all modules, 20 of 20 in control logic |
| Layout | routed GDS at the frozen outline, chains stitched on the legalized placement, ECO stage with nothing left to repair |
| Hand-off views | GDS, LEF, netlist, SDC by mode, Liberty and SPEF for SS, TT and FF, scan-chain order, register-file report; LEF and Liberty committed in `views/` and compared by every sign-off run |
| Sign-off | PASS (r5), release 1.0 PASS (r6) |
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
- **Surviving mutant 24.** It sticks the sign bit of a diagonal entry's imaginary part in the
  register file. That part is zero in every covariance product and every diagonal update, and
  only the real part feeds the pivot, so no input can show it. This rests on reasoning and was
  not proved.
- **Estimates.** The SRAM macros have abstract LEF views and typical-only Liberty, so the
  memories' timing at SS and FF, the power and the IR drop are estimates.
- **One SPEF for every corner.** The kit has one set of extraction rules, so SS, TT and FF are
  timed on the same wires.
- The scan check shifts at zero delay, and the reset simulation of the netlist covers one reset
  pulse. The window-end tests of framing errors and configuration words run at L = 2 only.

## Use

    make test          # what CI runs: model tests, function checks, flow to placement, checks
    make place         # synthesis, floorplan, scan, power grid, global placement
    make final         # clock tree, repair, routing, ECO, GDS
    make signoff       # views, the whole sign-off run, the project's own checks and layout checks
    make handoff       # GDS, LEF, netlist, SDC by mode, Liberty and SPEF by corner, chains, register-file report
    make update-views  # copies a new layout's LEF and Liberty into views/
    make release       # from an empty build folder: flow, views, sign-off with the release bars, checks
    python3 model/gen_cases.py   # regenerates tests/cases/ from the model

Everything is built under `build/`. The tools the project needs are the installed sign-off
command `signoff` (only its SIGNOFF PASS is a sign-off), OpenROAD-flow-scripts with the ASAP7
platform, KLayout, Verilator, Python 3 with NumPy, and the team's synthesis, place-and-route,
simulation and equivalence tools described in `tools/`.
