# mvdr_engine

`mvdr_engine` is an eight-element adaptive MVDR beamforming engine for one subarray of a
64-element mmWave receive panel, a flat ASAP7 block with eight SRAM macros. It applies the
half-block transform to the element streams, accumulates the 8x8 covariance of the transformed
snapshots in two MAC lanes, solves for minimum-variance distortionless weights once per window by
Gaussian elimination in a standard-cell register file, and applies them to every snapshot. Until
its first accepted solve it applies broadside weights, and it ignores configuration words tagged
for other receivers.

We sign off these configurations of one set of sources:

- `mvdr_engine` at 983.04 MHz, for a channelizer at 122.88 MS/s per element.
- `mvdr_engine_1081`, the same layout at 1,081.344 MHz, for 135.168 MS/s.
- `mvdr_engine_l1`, one covariance lane at 983.04 MHz on its own outline, for a lower-cost panel
  whose weights refresh every 8,192 cycles in place of 4,096.
- `mvdr_engine_compact`, `mvdr_engine`'s design in the chip's 138.888 x 86.4 um slot for each
  engine, at 983.04 MHz only. The 1,081.344 MHz grade is not offered for it.

![Routed layout of mvdr_engine revision D, run r32](runs/revision_d_routed.png)

## Release

**Release 1.6** is commit 5bebdbf. It adds `mvdr_engine_compact`, laid out in the slot (layout c2)
and signed off with one bump row per rail (run r36, SIGNOFF PASS, 29 passed, `runs/compact.rst`).
`mvdr_engine` and `mvdr_engine_l1` keep release 1.5's layouts. `make release` from a fresh clone
of 5bebdbf gave **SIGNOFF PASS** with the release bars for all four configurations (run r37, 30
passed each, 96 minutes), with every own check and layout check, the routed layouts byte for byte
those of release 1.5 and of c2, and a beam latency of 14 cycles in each.

The hand-off of `mvdr_engine` is revision D (release 1.5, commit 92415e7), closed at 1,081.344
MHz and signed off at both grades (runs r33 and r34), and that of `mvdr_engine_l1` is layout l1d
(sign-off l1e). Neither `signoff/pending` nor `tb/pending` lists anything.

Earlier releases, their hand-off layouts and how each is rebuilt beside the present lock are in
`runs/releases.rst`. The run table is `runs/README.rst`.

## Targets

Each figure names its run, a whole sign-off (r33, r34, l1e, r36) or the layout that our own checks
read (r32, l1d, c2). Setup and hold count 30 and 8 ps of uncertainty and 5% OCV.

| Target (specification) | Limit | `mvdr_engine`, 983.04 MHz | `mvdr_engine_1081`, 1,081.344 MHz | `mvdr_engine_l1`, 983.04 MHz | `mvdr_engine_compact`, 983.04 MHz |
|---|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C) | +20 ps at 983.04 MHz, else 0 | +104.8 ps (r33) | +28.4 ps (r34) | +30.3 ps (l1e) | +26.2 ps (r36) |
| Hold at SS, TT, FF | 0 | +9.7 ps at FF (r33) | +9.7 ps at FF (r34) | +9.0 ps at FF (l1e) | +8.2 ps at FF (r36) |
| Input, output delay | 65%, 40% of the period | 661, 407 ps met (r33) | 601.1, 370.0 ps met (r34) | 661, 407 ps met (l1e) | 661, 407 ps met (r36) |
| Outline, starting utilization | about 1.6:1 and 54%, the slot for the compact block | 150.498 x 93.96 um, 54.3% (r32) | the same layout | 146.448 x 91.53 um, 54.0% (l1d) | the slot, 138.888 x 86.4 um, 63.7% (c2) |
| Routing layers | signals M1 to M7 | M2 to M7, DRC passed (r33) | the same layout | M2 to M7, DRC passed (l1e) | M2 to M7, DRC passed (r36) |
| Static IR drop, VDD and VSS (estimate) | 3% | 1.28%, 1.82% (r33) | 1.40%, 2.00% (r34) | 1.70%, 2.00% (l1e) | 1.48%, 2.25% with one bump row (r36) |
| Beam latency and spread, interval, weight latency (cycles) | 20 and 0, 8, 512 | 14 and 0, 8, 343 (r33) | 14 and 0, 8, 343 (r34) | 14 and 0, 8, 361 (l1e) | 14 and 0, 8, 343 (r36) |
| Register-file read slack in one cycle, gated flops | 0, 90% | +167.0 ps, 100% (r32) | +74.5 ps, 100% (r32) | +88.3 ps, 100% (l1d) | +173.4 ps, 100% (c2) |
| Clock skew and clock-pin slew at SS | 5% of the period, 60 ps | 35.6 of 50.9 ps, 56.0 ps (r32) | 35.6 of 46.2 ps, 56.0 ps (r32) | 41.5 of 50.9 ps, 49.3 ps (l1d) | 40.0 of 50.9 ps, 56.3 ps (c2) |
| SLVT share | 25% | 7.8% (r32) | the same layout | 3.9% (l1d) | 5.0% (c2) |
| Spare cells, reach | 20 um | 844, 16.52 um (r32) | the same layout | 826, 16.77 um (l1d) | 736, 16.71 um (c2) |
| Cells after synthesis, after routing with spares | 100,000 (60,000 at one lane) | 31,000, 35,915 (r33) | the same layout | 28,293, 32,783 (l1e) | 30,674, 35,229 (r36, c2) |
| Pins at released places | all | 127 at base B's (r32) | the same layout | 127 at release 1.4's (l1d) | 127 at its first layout's (c2) |
| Hold buffers | revision C's 1,780 | 1,483 (r32) | the same layout | 1,386, 1,202 in release 1.4 (l1d) | 1,431 (c2) |
| Workload power (estimate) | 10% above revision C's 24.18 mW at 983.04 MHz | 24.16 mW (r33) | 26.48 mW (r34) | 21.85 mW (l1e) | 24.11 mW (r36) |

Every limit is a maximum except for the slacks. The latency check of r37
finds the same beam latency in every configuration. Each block's bench has twelve runs, with
100% of lines, 97.8% of branches and 29 of 30 mutants caught (20 of 20 in control logic in
`mvdr_engine`, 19 of 20 in `mvdr_engine_l1`). The reference model's 65 tests pass (`model/`), 39
at each lane count. The RTL is frozen at 32c97fb. The specification, interface, design review and
integration notes (hand-off views, spare cells) are in `doc/`.

## Open

- Without diagonal loading, a window above about 30 dB INR can lose many dB or be rejected (6.83 dB at worst at 40 dB INR, design review R10), so loading of at least twice the noise floor must be configured there.
- Without loading, the Q2.14 weights saturate in some windows with an interferer about 1 degree from the look direction (design review R11).
- One element 20 dB weaker at low noise can leave an indefinite matrix, so the solve is rejected and `stat_solve_fail` pulses. The weak-element bench runs use 100 LSB of noise per part.
- Mutant 24 (a register-file bit that the lane never reads) and mutant 91 of `mvdr_engine_l1` (the covariance unit's last-entry term at 0) are unproved. The equivalence checker gives no answer (runs m1, k2a), and the open tools prove them only from the end of the reset (runs m2, k2b, `runs/mutant_proof.rst`).
- The SRAM views are abstract and typical only, so the memories' timing at SS and FF, the power and the IR drop are estimates. One SPEF serves every corner.
- `mvdr_engine` meets the 3% drop only with two full bump rows per rail whose lower row's centre lies 8 to 32.5 um from its south edge. One row reached 6.48% on VSS at 983.04 MHz and 7.11% at 1,081.344 MHz (runs m3t, m3v, `runs/bump_rows.rst`), and the integration notes give the alignment the chip must keep. In those runs the IR check passed each feed point's current only to the M8 strap north of it, so the one-row figures are pessimistic where the nearer strap lies south; how far was not measured. `mvdr_engine_l1` was not measured with one row. `mvdr_engine_compact` is signed off with one row (r36).
- Base B moved 64 pins (57 west, 7 east) by up to 4.7 um from release 1.2's places, and pin tables have held them there since.
- `mvdr_engine_l1` has 1,386 hold buffers against release 1.4's 1,202. The rebuilt tree clocks the memories' gates later against their writers, so the memory inputs took 132 more (run m1a, `runs/one_lane_hold.rst`). Revision D's 1,483 meet the target that revision C missed.
- At 1,081.344 MHz setup is +28.4 ps (r34), closed at +19.9 ps by the flow's estimate, which returns to LVT only cells whose paths keep 20 ps. The smallest clock margins are the skew at SS, 35.6 against 46.2 ps there, and the clock-pin slew, 56.0 against 60 ps (r32).
- An ECO must clear dont_touch on the spares it maps. The spare ECO scripts' figures are estimates, and their repair and splice are not written.
- The scan check shifts at zero delay, and the netlist's reset simulation covers one pulse. A few hundred compare points of the sign-off's RTL check rest on random simulation, and the routed netlist's equivalence check proves them.

## Use

Each target works on one block, `LEVEL=mvdr_engine` (the default), `LEVEL=mvdr_engine_l1` or
`LEVEL=mvdr_engine_compact`, under `build/LEVEL/`, except `test`, `signoff`, `handoff` and `release`, which do every
block. Each block's settings file (`flow/LEVEL.mk`) names the grade at which its layout is closed
(`SPEED_GRADE`) and its sign-off configurations with their grades, and make refuses a grade on
its command line. The runs of a configuration go to `build/NAME/`.

    make test          # what CI runs (.ci/run), for every block: model tests, function checks, flow to placement, checks
    make settings      # the level's settings as the flow sees them, its own values over the shared ones
    make place         # synthesis, floorplan, scan, power grid, global placement
    make final         # clock tree, repair, routing, ECO, GDS
    make signoff       # views, the whole sign-off of every configuration, own checks and layout checks
    make handoff       # every block's GDS, LEF, netlist, SDC by mode and grade, Liberty and SPEF by corner, chains, register-file reports
    make check-models  # the timing models written at every grade, compared with those of the layout's grade
    make gap-report GAP_GRADE=1081   # failing setup endpoints of the routed layout at a grade, by unit and cause
    make update-views  # copies a new layout's LEF and Liberty into views/
    make release       # from empty build folders: every block's flow, views, every configuration's sign-off with the release bars, checks
    make prove-mutant-miter      # proof of mutant 24 with the open tools (make prove-mutant: the equivalence checker)
    python3 model/gen_cases.py   # regenerates tests/cases/ (two lanes) and tests/cases/l1/ (one lane) from the model
    python3 flow/floorplan.py --derive ...   # the outline that a trial netlist gives by the specification's rule

The tools the project needs are the machine's sign-off command `signoff` (only its SIGNOFF PASS
is a sign-off), OpenROAD-flow-scripts with the ASAP7 platform, KLayout, Verilator, Python 3 with
NumPy, and the team's synthesis, place-and-route, simulation and equivalence tools, described with
their versions in `tools/`.
