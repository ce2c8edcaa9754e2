# mvdr_engine

`mvdr_engine` is an eight-element adaptive MVDR beamforming engine for one subarray of a
64-element mmWave receive panel, as a flat ASAP7 block at 983.04 MHz. It applies the half-block
transform to the element streams, accumulates the 8x8 covariance of the transformed snapshots in
two MAC lanes, solves for distortionless minimum-variance weights once per window with Gaussian
elimination in a standard-cell register file, and applies them to every transformed snapshot.
It holds about 31,000 standard cells and eight SRAM macros.

![Placed layout, run p1](runs/placed.png)

The block is **not signed off**. The design runs through global placement; clock tree, routing
and the whole sign-off run are open (see Status).

## Targets

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock at the slow corner, 5% OCV, 30 ps setup uncertainty | 1.01725 ns, WNS >= 0 | WNS +24.7 ps at global placement, ideal clock | p1 |
| Hold at the fast corner, 8 ps uncertainty | >= 0 | not yet run (no clock tree) | |
| Input delay on `in_*` | 661 ps | +232 ps slack at global placement | p1 |
| Output delay on `beam_*`, `stat_*` | 407 ps | +404 ps slack at global placement | p1 |
| SLVT share of standard cells | at most 25% | 17.2% | p1 |
| Outline, starting utilization | about 1.6:1, 54% | 150.714 x 93.96 um die (1.60:1), 53.9% at floorplan, 55.3% placed | p1 |
| Signal layers, supply layers | M1-M7, M8-M9 | grid built to M9; routing not yet run | |
| Static IR drop per rail | at most 3% | not yet run | |
| Beam latency, identical in every engine | at most 20 cycles | 14 in every run, spread 0 | bench |
| Beam throughput in second halves | one sample per 8 cycles | 8 cycles | bench, workload |
| New weights in use after a window close | within 512 cycles | 343 cycles | bench |
| Register-file flops behind clock gates | at least 90% | every entry has its own gate (1,648 flops) | by construction |
| Size | about 50,000 cells, ceiling 100,000 | 30,835 cells after synthesis | s1 |

Bench figures come from `signoff run signoff/mvdr_engine.toml --only bench` on commit aea8980;
runs p1 and s1 are recorded in `runs/`.

## Status

| Item | State |
|---|---|
| Specification, interface, design review | `doc/` |
| Reference model and its study | `model/`, 23 tests pass |
| RTL | complete at two covariance lanes; not yet frozen |
| Testbench | twelve runs, all pass on the RTL; lines 100%, branches 97.8% |
| Mutants | 29 of 30 caught over all modules, 20 of 20 in control logic |
| Flow | synthesis, floorplan, scan, power grid and global placement; equivalence of the placed netlist with the RTL proved |
| Clock tree, routing, GDS, whole sign-off | open |

The one surviving mutant stuck the sign bit of a diagonal entry's imaginary part. That part is
zero in every covariance product and every diagonal update, and only the real part feeds the
pivot, so no input can show it.

## Use

    make test          # what CI runs: model tests, function checks, flow to placement, checks
    make place         # synthesis, floorplan, scan, power grid, global placement
    make equivalence   # proves the placed netlist equal to the RTL
    make early         # early sign-off of the placed design
    python3 model/gen_cases.py   # regenerates tests/cases/ from the model

Everything is built under `build/`. The tools the project needs are the installed sign-off
command `signoff` (only its SIGNOFF PASS is a sign-off), OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Python 3 with NumPy, and the team's synthesis, place-and-route, simulation
and equivalence tools described in `tools/README.rst`.
