# mvdr_engine

`mvdr_engine` is an eight-element adaptive MVDR beamforming engine for one subarray of a
64-element mmWave receive panel, as a flat ASAP7 block. One layout serves two speed grades,
983.04 MHz and 1,081.344 MHz, for channelizers at 122.88 and 135.168 MS/s. It applies the half-block
transform to the element streams, accumulates the 8x8 covariance of the transformed snapshots in
two MAC lanes, solves for distortionless minimum-variance weights once per window with Gaussian
elimination in a standard-cell register file, and applies them to every transformed snapshot.
It holds 35,915 standard cells after routing, of them 844 spare cells, and eight SRAM macros.
From reset until its first accepted solve it applies broadside weights, and it ignores
configuration words tagged for other receivers.

`mvdr_engine_l1` is the same design at one covariance lane, for a lower-cost panel whose weights
may refresh half as often: the window closes every 8,192 cycles in place of 4,096, with the same
ports, clocks, modes, function and targets at 983.04 MHz. It holds 32,783 standard cells,
826 of them spares, and the same eight macros, at its own outline of 146.448 x 91.53 um.

![Routed layout of mvdr_engine revision D, run r32](runs/revision_d_routed.png)

**Release 1.5** is commit 92415e7. `make release` from a fresh clone of it gave **SIGNOFF PASS**
with the release bars for all three configurations (run r35, 86 minutes, 30 passed each), with
every own check, the model comparison across grades and the layout checks. It adds the
1,081.344 MHz grade. Its hand-off is revision D of `mvdr_engine`, one
layout closed at 1,081.344 MHz and signed off at both grades, by `signoff/mvdr_engine.toml` at
983.04 MHz (run r33, SIGNOFF PASS, 29 passed, setup +104.8 ps) and `signoff/mvdr_engine_1081.toml`
at 1,081.344 MHz (run r34, SIGNOFF PASS, 29 passed, setup +28.4 ps), and `mvdr_engine_l1` laid
out again. Revision D is
the sources of revision C (RTL frozen at 32c97fb) with the constraints of the faster grade from
synthesis on: revision C timed at that grade missed by 62.9 ps at 2,194 endpoints (run r31), all
from logic that synthesis had built for the longer period, and revision D meets it with 7.8%
SLVT. The constraints hold both grades' period and port budgets once, and each level's settings
name the grade at which it is closed. The record is `runs/revision_d.rst`.

Release 1.5 also lays out `mvdr_engine_l1` again. The releases before it, each by its commit, and
how each is rebuilt beside the present lock are in `runs/releases.rst`.

## Targets of mvdr_engine at 1,081.344 MHz

Every figure is of revision D's layout, from its whole sign-off run r34 with
`signoff/mvdr_engine_1081.toml`, the sign-off's unless the run column says own check.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.92477 ns, at least 0 | +28.4 ps (func) | r34 |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +9.7 ps (FF), +15.0 ps (TT), +23.7 ps (SS) | r34 |
| Input delay on `in_*` | 601.1 ps | met in sign-off's port budgets | r34 |
| Output delay on `beam_*`, `stat_*` | 370.0 ps | met in sign-off's port budgets | r34 |
| Static IR drop per rail, memories at 2.2 and 1.65 mW | at most 3% | 1.40% VDD, 2.00% VSS (estimate) | r34 |
| SLVT share of standard cells | at most 25% | 7.8% | r32, own check |
| Register-file read paths | one cycle, no exception | one cycle, worst slack 74.5 ps | r32, own check |
| Register-file flops behind clock gates | at least 90% | 100% (1,648 of 1,648) | r32, own check |
| Clock insertion delay, skew, clock-pin slew | bounds of the specification's Section "Clock tree", skew 46.2 ps | SS 199-235 ps, skew 35.6 ps, slew 56.0 ps; FF 115-140 ps, skew 24.7 ps | r32, own check |
| Beam latency, interval, weight latency | 20, 8, 512 cycles | 14 with spread 0, 8, 343 | r34 |
| Workload power, leakage | given | 26.48 mW, 21.11 mW of it in the memories (estimate), leakage 1.123 mW at TT | r34 |

## Targets of mvdr_engine at 983.04 MHz

Every figure is of the same layout, from its whole sign-off run r33 with `signoff/mvdr_engine.toml`,
the sign-off's unless the run column says own check.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.01725 ns, at least +20 ps | +104.8 ps (func), +5.64 ns (shift) | r33 |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +9.7 ps (FF), +15.0 ps (TT), +23.7 ps (SS) | r33 |
| Input delay on `in_*` | 661 ps | met in sign-off's port budgets | r33 |
| Output delay on `beam_*`, `stat_*` | 407 ps | met in sign-off's port budgets | r33 |
| SLVT share of standard cells | at most 25% | 7.8% | r32, own check |
| Outline, starting utilization | about 1.6:1, 54%, fixed at RTL freeze | 150.498 x 93.96 um die (1.60:1, 14,141 um2), 54.3% at floorplan | r33 |
| Signal layers, supply layers | M1-M7, M8-M9 | signals on M2-M7, supplies up to M9; 0 router violations, 0 DRC markers outside the stock rules | r33 |
| Static IR drop per rail | at most 3% | 1.28% VDD, 1.82% VSS (estimate: memories' views are abstract) | r33 |
| Beam latency, identical in every engine | at most 20 cycles | 14 in every run, spread 0, equal in both blocks and at both grades | r33, r34, own check |
| Beam throughput in second halves | one sample per 8 cycles | one every 8 cycles in the sustained-workload run | r33 |
| New weights in use after a window close | within 512 cycles | 343 cycles | r33 |
| Register-file read paths | one cycle, no exception | one cycle, worst slack 167.0 ps | r32, own check |
| Register-file flops behind clock gates | at least 90% | 100% (1,648 of 1,648) | r32, own check |
| Clock insertion delay, skew, clock-pin slew | bounds of the specification's Section "Clock tree", skew 50.9 ps | SS 199-235 ps, skew 35.6 ps, slew 56.0 ps; FF 115-140 ps, skew 24.7 ps | r32, own check |
| Spare cells | reach at most 20 um | 844 cells, 16.52 um | r32, own check |
| Size | about 50,000 cells, ceiling 100,000 | 31,000 after synthesis, 35,915 after routing with 844 spares | r33 |
| Pins | at base B's places | 127 of 127, by the pin check | r32, own check |
| Hold buffers | at most revision C's 1,780 | 1,483 (109 scan, 140 memory, 216 ports, 1,018 other) | r32, own check |
| Workload power | at most 10% above revision C's 24.18 mW | 24.16 mW, 19.28 mW of it in the memories (estimate) | r33 |

The run table and the records of each run that decided something are in `runs/`, and
`runs/signoff.csv` holds the recorded figures of all three configurations.

## Targets of mvdr_engine_l1

Every figure is of the one-lane layout l1d, from its whole sign-off run l1e, the sign-off's unless
the run column says own check. The targets are those of `mvdr_engine`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.01725 ns, at least +20 ps | +30.3 ps (func) | l1e |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +9.0 ps (FF), +14.4 ps (TT), +17.6 ps (SS) | l1e |
| Input and output delays | 661 ps, 407 ps | met in sign-off's port budgets | l1e |
| SLVT share of standard cells | at most 25% | 3.9% | l1d, own check |
| Outline, starting utilization | about 1.6:1, 54%, fixed with the plan | 146.448 x 91.53 um die (1.60:1, 13,404 um2), 54.0% at floorplan | l1e, floorplan check |
| Signal layers, supply layers | M1-M7, M8-M9 | signals on M2-M7, supplies up to M9; 0 router violations, 0 DRC markers outside the stock rules | l1e |
| Static IR drop per rail | at most 3% | 1.70% VDD, 2.00% VSS (estimate) | l1e |
| Beam latency, identical in every engine | at most 20 cycles | 14 in every run, spread 0, equal to mvdr_engine's | l1e, own check with r23 |
| Beam throughput in second halves | one sample per 8 cycles | one every 8 cycles in the sustained-workload run | l1e |
| New weights in use after a window close | within 512 cycles | 361 cycles | l1e |
| Register-file read paths | one cycle, no exception | one cycle, worst slack 88.3 ps | l1d, own check |
| Register-file flops behind clock gates | at least 90% | 100% (1,648 of 1,648) | l1d, own check |
| Clock insertion delay, skew, clock-pin slew | bounds of the specification's Section "Clock tree" | SS 196-237 ps, skew 41.5 ps, slew 49.3 ps; FF 114-140 ps, skew 26.0 ps | l1d, own check |
| Spare cells | reach at most 20 um, about 1 to 2% of the area | 826 cells, 103.50 um2 (1.89%), 16.77 um | l1d, own check |
| Size | 28,301 planned, ceiling 60,000 | 28,293 after synthesis, 32,783 after routing with 826 spares | l1e |
| Pins | at release 1.4's places | 127 of 127, by the pin check | l1d, own check |

Power in the workload run is 21.85 mW, 17.82 mW of it in the memories (estimate). Layout l1d
has 1,386 hold buffers (58 scan, 276 memory, 138 ports, 914 other) against 1,202 in release 1.4. The bench has twelve runs with their own cases
(`tests/cases/l1`), coverage 100% of lines and 97.8% of branches, and 29 of 30 mutants caught, 19
of 20 in control logic (`runs/one_lane.rst` on the survivor).

The spare cells by kind and cluster, with their reach and area, are in `doc/integration.rst`,
Section "Spare cells". Revision C against revision D is in `runs/revision_d.rst`, Section
"Before and after", and the hand-off layouts of every release side by side in `runs/releases.rst`.

## Status

| Item | State |
|---|---|
| Specification, interface, design review, integration notes | `doc/` |
| Reference model and its study | `model/`, 65 tests pass at both lane counts (39 at each) |
| RTL | frozen at 32c97fb; lane count by the macro `MVDR_LANES` of each design file |
| Testbench | twelve runs for each block with its own cases, all pass on the RTL and on both netlists of each; lines 100%, branches 97.8% |
| Mutants | mvdr_engine 29 of 30 and 20 of 20 in control logic; mvdr_engine_l1 29 of 30 and 19 of 20 |
| Layout | revision D of mvdr_engine, closed at 1,081.344 MHz, and mvdr_engine_l1, routed GDS at their outlines with spare cells |
| Hand-off views | for each block under its own name: GDS, LEF, netlist, Liberty and SPEF for SS, TT and FF, the shift SDC, a functional SDC and register-file report per grade, scan-chain order; LEF and Liberty committed in `views/` and compared by every sign-off run |
| Sign-off | mvdr_engine PASS at 983.04 MHz (r33) and PASS at 1,081.344 MHz (r34), mvdr_engine_l1 PASS (l1e on layout l1d), release 1.5 PASS for all three (r35) |
| Open | nothing in `signoff/pending` or `tb/pending` |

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
- **Pins.** Base B put 64 pins (57 west, 7 east) up to 4.7 um from their places in release 1.2.
  From base B on they stay: revisions C and D place every pin from base B's table, and a layout
  check holds it there. The one-lane block keeps its release 1.4 places from a table of its own.
- **Hold buffers.** Revision D has 1,483 against revision C's 1,780. Revision C's target of this
  release 1.4 (within 5% of base B's 1,483) was missed there and is met by revision D, which has
  more at the scan inputs (109 against 62) and fewer at the memories (140 against 357);
  `runs/revision_d.rst` gives the causes. The one-lane block has 1,386
  against release 1.4's 1,202 (layout l1d): with its bank group moved west the tree came out with
  fewer, slower leaf buffers (`runs/one_lane.rst`).
- **Clock margins.** The smallest margins of the clock check are the flops' skew at SS, 35.6 ps
  against 46.2 ps at 1,081.344 MHz, and its worst clock-pin slew, 56.0 ps against 60 ps.
- **Setup margin at 1,081.344 MHz.** Revision D signs off at 1,081.344 MHz with +28.4 ps of setup at SS (run r34), the 30 ps uncertainty and 5% OCV counted. The flow closed it with +19.9 ps by its own estimate and gives back to LVT only cells whose paths keep 20 ps.
- **Surviving mutant 91 of the one-lane block, unproved.** It holds the covariance unit's
  last-entry term at 0 (`a_entry == LAST_ENTRY`, line 174), so the row and column pair steps on
  from (7, 7) where the RTL restarts it, which also gives (0, 0). It survives the bench of
  `mvdr_engine_l1`. With `LEVEL=mvdr_engine_l1`, the equivalence checker's reset-mode proof
  (`make prove-mutant91`) ends without an answer after 22 minutes of search (run k2a). The open
  tools (`make prove-mutant91-miter`) prove it from the end of the reset in 45 s, with the lane
  stages that the pair feeds free at that point (run k2b). That the reset leaves every other
  register pair equal is argued in `runs/mutant_proof.rst`, not proved.
- **Spare flops and dont_touch.** The spare flops are free while the tree is built and dont_touch
  after it, so that repair leaves them at SDFHx1. An ECO clears dont_touch on the spares it maps.
- **The spare-cell ECO scripts.** `flow/eco_spares.py` and `flow/eco_spares.tcl` stay for the next
  change in metal. Their slew and wire figures are estimates, and their repair with spares and a
  splice for nets that the router disturbs outside the plan were never needed and are not written.
- The scan check shifts at zero delay, and the reset simulation of the netlist covers one reset
  pulse. The sign-off's RTL check rests a few hundred compare points of each block on random
  simulation, and the equivalence check of the routed netlist proves them.

## Use

Each target works on one block, `LEVEL=mvdr_engine` (the default) or `LEVEL=mvdr_engine_l1`,
under `build/LEVEL/`, except `test`, `signoff`, `handoff` and `release`, which do both. Each
block's settings file (`flow/LEVEL.mk`) names the grade at which its layout is closed
(`SPEED_GRADE`) and its sign-off configurations with their grades; make refuses a grade on its
command line. The runs of a configuration go to `build/NAME/`.

    make test          # what CI runs, for both blocks: model tests, function checks, flow to placement, checks
    make place         # synthesis, floorplan, scan, power grid, global placement
    make final         # clock tree, repair, routing, ECO, GDS
    make signoff       # views, the whole sign-off runs of all three configurations, own checks and layout checks
    make handoff       # both blocks' GDS, LEF, netlist, SDC by mode and grade, Liberty and SPEF by corner, chains, register-file reports
    make check-models  # the timing models written at every grade, compared with those of the layout's grade
    make gap-report GAP_GRADE=1081   # failing setup endpoints of the routed layout at a grade, by unit and cause
    make update-views  # copies a new layout's LEF and Liberty into views/
    make release       # from empty build folders: both flows, views, every configuration's sign-off with the release bars, checks
    make prove-mutant-miter      # proof of the surviving mutant with the open tools (make prove-mutant: the equivalence checker)
    python3 model/gen_cases.py   # regenerates tests/cases/ (two lanes) and tests/cases/l1/ (one lane) from the model
    python3 flow/floorplan.py --derive ...   # the outline that a trial netlist gives by the specification's rule

Everything is built under `build/`. The tools the project needs are the installed sign-off
command `signoff` (only its SIGNOFF PASS is a sign-off), OpenROAD-flow-scripts with the ASAP7
platform, KLayout, Verilator, Python 3 with NumPy, and the team's synthesis, place-and-route,
simulation and equivalence tools described in `tools/`.
