# mvdr_engine

`mvdr_engine` is an eight-element adaptive MVDR beamforming engine for one subarray of a
64-element mmWave receive panel, a flat ASAP7 block with eight SRAM macros. It applies the
half-block transform to the element streams, accumulates the 8x8 covariance of the transformed
snapshots in two MAC lanes, solves for minimum-variance distortionless weights once per window by
Gaussian elimination in a standard-cell register file, and applies them to every snapshot. Until
its first accepted solve it applies broadside weights, and it ignores configuration words tagged
for other receivers.

We sign off these configurations of one set of sources:

- `mvdr_engine_grid` at 983.04 MHz, for a channelizer at 122.88 MS/s per element, and
  `mvdr_engine_1081_grid`, the same layout at 1,081.344 MHz, for 135.168 MS/s. The layout is
  revision D1 of `mvdr_engine`, fed by one bump row per rail at any offset of the chip's rows.
- `mvdr_engine_l1_grid`, one covariance lane at 983.04 MHz on its own outline (layout l1g), for a
  lower-cost panel whose weights refresh every 8,192 cycles in place of 4,096.
- `mvdr_engine_compact`, `mvdr_engine`'s design in the chip's 138.888 x 86.4 um slot for each
  engine, at 983.04 MHz only. The 1,081.344 MHz grade is not offered for it.
- `mvdr_engine`, `mvdr_engine_1081` and `mvdr_engine_l1`: revision D and layout l1d, the same
  cells and signal wiring as D1 and l1g with release 1.6's power grid, which needs two bump rows
  per rail at a fixed alignment. They stay signed off, but are no longer the hand-off.

![Routed layout of mvdr_engine, revision D and D1 alike without the supply straps, run r32](runs/revision_d_routed.png)

## Release

**Release 1.7** is commit 08c95ce. It adds revision D1 of `mvdr_engine` and layout l1g of
`mvdr_engine_l1`: their release 1.6 layouts with M8 and M9 supply straps 2.0 um wide every 10.8 um
per net, built by a scripted stage on the routed database, with every cell and every signal and
clock wire unchanged (frozen check, 0 cells added, removed, resized or moved, only `VDD` and `VSS`
rerouted). One bump row per rail meets the 3% drop at every offset sampled from 8 to 58 um, 86 of
86 on D1 at 1,081.344 MHz (worst 2.87% on VSS, run d1s), where revision D reached 7.11%. D1 and l1g
are the hand-off, each signed off by configurations of its own with the worst feed measured.
Revision D and l1d keep their configurations and stay signed off. The record is
`runs/grid_revision.rst`.

`make release` from a fresh clone of 08c95ce gave **SIGNOFF PASS** with the release bars for all
seven configurations (run r38, 126 minutes), with every own check and layout check of the five
layouts, the routed DEFs of revision D, l1d and c2 byte for byte those of release 1.6 and those of D1
and l1g equal to the grid stage's first build (g1), and a beam latency of 14 cycles in each.

| Block | Hand-off | Configurations | Verdict |
|---|---|---|---|
| `mvdr_engine` | revision D1 | `mvdr_engine_grid` (983.04 MHz), `mvdr_engine_1081_grid` (1,081.344 MHz) | SIGNOFF PASS at both grades, 31 passed each (r38) |
| `mvdr_engine_l1` | layout l1g | `mvdr_engine_l1_grid` (983.04 MHz) | SIGNOFF PASS, 31 passed (r38) |
| `mvdr_engine_compact` | layout c2 | `mvdr_engine_compact` (983.04 MHz) | SIGNOFF PASS, 30 passed (r38) |
| `mvdr_engine`, `mvdr_engine_l1` (not the hand-off) | revision D, layout l1d | `mvdr_engine`, `mvdr_engine_1081`, `mvdr_engine_l1` | SIGNOFF PASS, 30 passed each (r38) |

Neither `signoff/pending` nor `tb/pending` lists anything. Earlier releases, their hand-off layouts
and how each is rebuilt beside the present lock are in `runs/releases.rst`. The run table is
`runs/README.rst`.

## Targets

The columns are the hand-off configurations. Each figure names its run: a sign-off of release 1.7
(g2 to g5, r38), the own checks of a layout (g1 for D1 and l1g, c2), the sweep of one-row feeds
(d1s, l1gs, c2s), or a sign-off of release 1.6 (r36). Setup and hold count 30 and 8 ps of
uncertainty and 5% OCV.

| Target (specification) | Limit | `mvdr_engine_grid`, D1, 983.04 MHz | `mvdr_engine_1081_grid`, D1, 1,081.344 MHz | `mvdr_engine_l1_grid`, l1g, 983.04 MHz | `mvdr_engine_compact`, c2, 983.04 MHz |
|---|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C) | +20 ps at 983.04 MHz, else 0 | +104.8 ps (g3) | +28.4 ps (g2) | +30.3 ps (g5) | +26.2 ps (r36) |
| Hold at SS, TT, FF | 0 | +9.7 ps at FF (g3) | +9.7 ps at FF (g2) | +9.0 ps at FF (g5) | +8.2 ps at FF (r36) |
| Input, output delay | 65%, 40% of the period | 661, 407 ps met (r38) | 601.1, 370.0 ps met (g2) | 661, 407 ps met (r38) | 661, 407 ps met (r36) |
| Outline, starting utilization | about 1.6:1 and 54%, the slot for the compact block | 150.498 x 93.96 um, 54.3% (g1) | the same layout | 146.448 x 91.53 um, 54.0% (g1) | the slot, 138.888 x 86.4 um, 63.7% (c2) |
| Routing layers | signals M1 to M7 | M2 to M7, DRC passed (r38) | M2 to M7, DRC passed (g2) | M2 to M7, DRC passed (r38) | M2 to M7, DRC passed (r36) |
| Static IR drop, VDD and VSS (estimate) | 3% | 1.82%, 2.61% with one bump row at the worst offset of 86 (r38, d1s) | 2.00%, 2.87% with one bump row at the worst offset of 86 (g2, d1s) | 1.82%, 2.87% with one bump row at the worst offset sampled (r38, l1gs) | 2.30%, 2.92% with one bump row at the worst offset sampled within the limit (r38, c2s) |
| Beam latency and spread, interval, weight latency (cycles) | 20 and 0, 8, 512 | 14 and 0, 8, 343 (g3) | 14 and 0, 8, 343 (g4) | 14 and 0, 8, 361 (g5) | 14 and 0, 8, 343 (r36) |
| Register-file read slack in one cycle, gated flops | 0, 90% | +166.1 ps, 100% (g1) | +73.7 ps, 100% (g1) | +87.0 ps, 100% (g1) | +173.4 ps, 100% (c2) |
| Clock skew and clock-pin slew at SS | 5% of the period, 60 ps | 35.8 of 50.86 ps, 56.65 ps (g1) | 35.8 of 46.24 ps, 56.65 ps (g1) | 41.4 of 50.86 ps, 49.4 ps (g1) | 40.0 of 50.9 ps, 56.3 ps (c2) |
| SLVT share | 25% | 7.8% (g1) | the same layout | 3.9% (g1) | 5.0% (c2) |
| Spare cells, reach | 20 um | 844, 16.52 um (g1) | the same layout | 826, 16.77 um (g1) | 736, 16.71 um (c2) |
| Cells after synthesis, after routing with spares | 100,000 (60,000 at one lane) | 31,000, 35,915 (g3) | the same layout | 28,293, 32,783 (g5) | 30,674, 35,229 (r36, c2) |
| Pins at released places | all | 127 at base B's (g1) | the same layout | 127 at release 1.4's (g1) | 127 at its first layout's (c2) |
| Hold buffers | revision C's 1,780 | 1,483 (g1) | the same layout | 1,386 (g1) | 1,431 (c2) |
| Workload power (estimate) | 10% above revision C's 24.18 mW at 983.04 MHz | 24.17 mW (g3) | 26.49 mW (g2) | 21.85 mW (g5) | 24.11 mW (r36) |

Every limit is a maximum except for the slacks. The latency check of r38
finds the same beam latency in every configuration. Each block's bench has twelve runs, with
100% of lines, 97.8% of branches and 29 of 30 mutants caught (20 of 20 in control logic in
`mvdr_engine`, 19 of 20 in `mvdr_engine_l1`). The reference model's 67 tests pass (`model/`), 40
at each lane count. The RTL is frozen at 32c97fb. The specification, interface, design review and
integration notes (hand-off views, spare cells) are in `doc/`.

## Open

- Without diagonal loading, a window above about 30 dB INR can lose many dB or be rejected (6.83 dB at worst at 40 dB INR, design review R10), so loading of at least twice the noise floor must be configured there.
- Without loading, the Q2.14 weights saturate in some windows with an interferer about 1 degree from the look direction (design review R11).
- One element 20 dB weaker at low noise can leave an indefinite matrix, so the solve is rejected and `stat_solve_fail` pulses. The weak-element bench runs use 100 LSB of noise per part.
- Mutant 24 (a register-file bit that the lane never reads) and mutant 91 of `mvdr_engine_l1` (the covariance unit's last-entry term at 0) are unproved. The equivalence checker gives no answer (runs m1, k2a), and the open tools prove them only from the end of the reset (runs m2, k2b, `runs/mutant_proof.rst`).
- The SRAM views are abstract and typical only, so the memories' timing at SS and FF, the power and the IR drop are estimates. One SPEF serves every corner.
- With one bump row per rail, D1 keeps the drop within 3% at all 86 offsets sampled from 8 to 58 um at 1,081.344 MHz (run d1s), so the chip may place its rows at any offset over copies of D1. So does l1g at 983.04 MHz (74 of 74, run l1gs). The compact block's one row at 12.68 to 13.18 um misses (up to 3.14%), below its one-row range, where the chip gives two rows (1.37%), and every other offset of its 74 passes (run c2s). Revision D, which stays signed off, still needs two rows with the lower row's centre 8 to 32.5 um from its south edge. The IR check passes each feed point's current only northward along its M9 strap, so the figures are pessimistic where the nearer M8 strap lies south; how far was not measured (`runs/grid_revision.rst`).
- Base B moved 64 pins (57 west, 7 east) by up to 4.7 um from release 1.2's places, and pin tables have held them there since.
- `mvdr_engine_l1` has 1,386 hold buffers against release 1.4's 1,202. The rebuilt tree clocks the memories' gates later against their writers, so the memory inputs took 132 more (run m1a, `runs/one_lane_hold.rst`). Revision D's 1,483 meet the target that revision C missed.
- At 1,081.344 MHz setup is +28.4 ps (r38, D1 and revision D alike), closed at +19.9 ps by the flow's estimate, which returns to LVT only cells whose paths keep 20 ps. The smallest clock margins are the skew at SS, 35.8 against 46.24 ps there, and the clock-pin slew, 56.65 against 60 ps in D1 (g1), which the denser M8 raised from revision D's 56.0 ps.
- An ECO must clear dont_touch on the spares it maps. The spare ECO scripts' figures are estimates, and their repair and splice are not written.
- The scan check shifts at zero delay, and the netlist's reset simulation covers one pulse. A few hundred compare points of the sign-off's RTL check rest on random simulation, and the routed netlist's equivalence check proves them.

## Use

Each target works on one block, `LEVEL=mvdr_engine` (the default), `LEVEL=mvdr_engine_l1` or
`LEVEL=mvdr_engine_compact`, under `build/LEVEL/`, except `test`, `signoff`, `handoff` and `release`, which do every
block. Each block's settings file (`flow/LEVEL.mk`) names the grade at which its layout is closed
(`SPEED_GRADE`) and its sign-off configurations with their grades, and make refuses a grade on
its command line. The runs of a configuration go to `build/NAME/`. `REVISION=grid` gives the
targets of the level's power-grid revision (D1 or l1g) under `build/LEVEL/grid/`.

    make test          # what CI runs (.ci/run), for every block: model tests, function checks, flow to placement, checks
    make settings      # the level's settings as the flow sees them, its own values over the shared ones
    make place         # synthesis, floorplan, scan, power grid, global placement
    make final         # clock tree, repair, routing, ECO, GDS
    make signoff       # views, the whole sign-off of every configuration, own checks and layout checks
    make handoff       # every block's GDS, LEF, netlist, SDC by mode and grade, Liberty and SPEF by corner, chains, register-file reports
    make check-models  # the timing models written at every grade, compared with those of the layout's grade
    make gap-report GAP_GRADE=1081   # failing setup endpoints of the routed layout at a grade, by unit and cause
    make update-views  # copies a new layout's LEF and Liberty into views/ (another revision's into views/REVISION/)
    make REVISION=grid grid         # the power-grid revision of the routed layout, after checking the start's digest
    make REVISION=grid bump-sweep   # the drop with one bump row per rail at every sampled offset, one analysis each
    make check-bump-rows BUMP_DEF=...   # every stop of the bump-row scripts on a damaged input
    make unit-timing   # placed timing at SS by unit; make regfile-distance: register file to update lane
    make release       # from empty build folders: every block's flow, views, every configuration's sign-off with the release bars, checks
    make prove-mutant-miter      # proof of mutant 24 with the open tools (make prove-mutant: the equivalence checker)
    python3 model/gen_cases.py   # regenerates tests/cases/ (two lanes) and tests/cases/l1/ (one lane) from the model
    python3 flow/floorplan.py --derive ...   # the outline that a trial netlist gives by the specification's rule

The tools the project needs are the machine's sign-off command `signoff` (only its SIGNOFF PASS
is a sign-off), OpenROAD-flow-scripts with the ASAP7 platform, KLayout, Verilator, Python 3 with
NumPy, and the team's synthesis, place-and-route, simulation and equivalence tools, described with
their versions in `tools/`.
