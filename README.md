# mvdr_engine

`mvdr_engine` is an eight-element adaptive MVDR beamforming engine for one subarray of a
64-element mmWave receive panel, as a flat ASAP7 block at 983.04 MHz. It applies the half-block
transform to the element streams, accumulates the 8x8 covariance of the transformed snapshots in
two MAC lanes, solves for distortionless minimum-variance weights once per window with Gaussian
elimination in a standard-cell register file, and applies them to every transformed snapshot.
It holds about 39,600 standard cells after routing and eight SRAM macros.

![Routed layout, run r3](runs/routed.png)

The whole sign-off run on the routed layout gives **SIGNOFF PASS** (run r3, commit 53b189d),
and the project's own checks pass on it. The RTL is frozen at that commit; the sign-off
configuration's bump feed points were committed with the record in 2c2d17b.

## Targets

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.01725 ns | +28.1 ps (func), +5.77 ns (shift) | r3 |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +12.1 ps (FF) | r3 |
| Input delay on `in_*` | 661 ps | met in sign-off's port budgets | r3 |
| Output delay on `beam_*`, `stat_*` | 407 ps | met in sign-off's port budgets | r3 |
| SLVT share of standard cells | at most 25% | 12.0% | r3, own check |
| Outline, starting utilization | about 1.6:1, 54% | 150.498 x 93.96 um die (1.60:1), 54.0% at floorplan, 60.3% routed | r3 |
| Signal layers, supply layers | M1-M7, M8-M9 | signals on M2-M7, supplies up to M9; 0 router violations, 0 DRC markers outside the stock rules | r3 |
| Static IR drop per rail | at most 3% | 1.31% VDD, 1.73% VSS (estimate: memories' views are abstract) | r3 |
| Beam latency, identical in every engine | at most 20 cycles | 14 in every run, spread 0 | r3 |
| Beam throughput in second halves | one sample per 8 cycles | 8 cycles | r3, workload |
| New weights in use after a window close | within 512 cycles | 343 cycles | r3 |
| Register-file read paths | one cycle, no exception | one cycle, worst slack 151 ps | r3, own check |
| Register-file flops behind clock gates | at least 90% | 100% (1,648 of 1,648) | r3, own check |
| Size | about 50,000 cells, ceiling 100,000 | 30,726 after synthesis, 39,596 after routing | r3 |

Power in the workload run is 24.4 mW, of it 19.3 mW in the memories (estimate). The run table
and the records of each run that decided something are in `runs/`; `runs/signoff.csv` holds the
recorded figures.

## Status

| Item | State |
|---|---|
| Specification, interface, design review | `doc/` |
| Reference model and its study | `model/`, 25 tests pass |
| RTL | frozen at 53b189d, two covariance lanes |
| Testbench | twelve runs, all pass on the RTL and on both netlists (r4), among them framing errors and configuration words at each slot around a window's close; lines 100%, branches 97.8% |
| Mutants | 29 of 30 caught over all modules, 20 of 20 in control logic |
| Layout | routed GDS, hand-off views by `make handoff` |
| Sign-off | PASS (r3, repeated as r4 with the longer bench runs) |

The one surviving mutant sticks the sign bit of a diagonal entry's imaginary part. That part is
zero in every covariance product and every diagonal update, and only the real part feeds the
pivot, so no input can show it.

## Use

    make test          # what CI runs: model tests, function checks, flow to placement, checks
    make place         # synthesis, floorplan, scan, power grid, global placement
    make final         # clock tree, repair, routing, GDS
    make signoff       # the whole sign-off run and the project's own checks
    make handoff       # GDS, LEF, netlist, SDC by mode, Liberty and SPEF by corner, register-file report
    python3 model/gen_cases.py   # regenerates tests/cases/ from the model

Everything is built under `build/`. The tools the project needs are the installed sign-off
command `signoff` (only its SIGNOFF PASS is a sign-off), OpenROAD-flow-scripts with the ASAP7
platform, KLayout, Verilator, Python 3 with NumPy, and the team's synthesis, place-and-route,
simulation and equivalence tools described in `tools/`.
