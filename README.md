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
  revision E1 of `mvdr_engine`, fed by one bump row per rail, or by two where the chip's rows give
  the block two.
- `mvdr_engine_l1_grid`, one covariance lane at 983.04 MHz on its own outline (layout l1f1), for a
  lower-cost panel whose weights refresh every 8,192 cycles in place of 4,096.
- `mvdr_engine_compact`, `mvdr_engine`'s design in the chip's 138.888 x 86.4 um slot for each
  engine, at 983.04 MHz only (layout c3). The 1,081.344 MHz grade is not offered for it.
- `mvdr_engine`, `mvdr_engine_1081` and `mvdr_engine_l1`: revision E and layout l1f, the same
  cells and signal wiring as E1 and l1f1 with release 1.6's power grid, signed off with two bump
  rows per rail at release 1.6's alignment. They are not the hand-off.

![Routed layout of mvdr_engine, revision E and E1 alike without the supply straps, run r42](runs/revision_e_routed.png)

## Release

**Release 1.8** is commit 8fb006c. It mends the beamformer, whose upper partial products
were one bit short, so that a weight part of -2.0 (-32,768, to which the weights saturate) times a
sample part of -3,969 or below gave a beam sample 2^(28 - shift) LSB off or saturated with the
wrong sign. The RTL is frozen again at 93a7634, the full-scale bench run now catches the fault at
both lane counts, and every block is laid out again from that RTL with the scripts of release
1.7: revision E and E1 of `mvdr_engine`, layouts l1f and l1f1 of `mvdr_engine_l1` and layout c3 of
`mvdr_engine_compact`. Every layout of release 1.7 (D, D1, l1d, l1g, c2) carries the fault and is
no longer offered. The ECO stage now sizes a memory's clock gate where the tree leaves the memory
behind the latest flop, which E needed. The record is `runs/revision_e.rst`.

`make release` from a fresh clone of 8fb006c gave **SIGNOFF PASS** with the release bars for all
seven configurations (run r43, 127 minutes), with every own check and layout check of the five
layouts and a beam latency of 14 cycles in each.

| Block | Hand-off | Configurations | Verdict |
|---|---|---|---|
| `mvdr_engine` | revision E1 | `mvdr_engine_grid` (983.04 MHz), `mvdr_engine_1081_grid` (1,081.344 MHz) | SIGNOFF PASS at both grades, 31 passed each (r43) |
| `mvdr_engine_l1` | layout l1f1 | `mvdr_engine_l1_grid` (983.04 MHz) | SIGNOFF PASS, 31 passed (r43) |
| `mvdr_engine_compact` | layout c3 | `mvdr_engine_compact` (983.04 MHz) | SIGNOFF PASS, 30 passed (r43) |
| `mvdr_engine`, `mvdr_engine_l1` (not the hand-off) | revision E, layout l1f | `mvdr_engine`, `mvdr_engine_1081`, `mvdr_engine_l1` | SIGNOFF PASS, 30 passed each (r43) |

Neither `signoff/pending` nor `tb/pending` lists anything. Earlier releases, their hand-off layouts
and how each is rebuilt beside the present lock are in `runs/releases.rst`. The run table is
`runs/README.rst`.

## Targets

The columns are the hand-off configurations. Each figure comes from the release run r43 (its
sign-offs, own checks and layout checks) or from the sweeps of one-row feeds (e1s, l1f1s, c3s).
Setup and hold count 30 and 8 ps of uncertainty and 5% OCV.

| Target (specification) | Limit | `mvdr_engine_grid`, E1, 983.04 MHz | `mvdr_engine_1081_grid`, E1, 1,081.344 MHz | `mvdr_engine_l1_grid`, l1f1, 983.04 MHz | `mvdr_engine_compact`, c3, 983.04 MHz |
|---|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C) | +20 ps at 983.04 MHz, else 0 | +112.2 ps | +22.9 ps | +27.8 ps | +28.2 ps |
| Hold at SS, TT, FF | 0 | +8.6 ps at FF | +8.6 ps at FF | +8.8 ps at FF | +9.5 ps at FF |
| Input, output delay | 65%, 40% of the period | 661, 407 ps met | 601.1, 370.0 ps met | 661, 407 ps met | 661, 407 ps met |
| Outline, starting utilization | about 1.6:1 and 54%, the slot for the compact block | 150.498 x 93.96 um, 54.4% | the same layout | 146.448 x 91.53 um, 54.0% | the slot, 138.888 x 86.4 um, 64.1% |
| Routing layers | signals M1 to M7 | M2 to M7, DRC passed | M2 to M7, DRC passed | M2 to M7, DRC passed | M2 to M7, DRC passed |
| Static IR drop, VDD and VSS (estimate) | 3% | 1.98%, 2.65% with one bump row at 13.28 um | 2.17%, 2.91% with one bump row at 13.28 um, the largest within the limit of 86 rows (e1s) | 1.86%, 2.68% with one bump row at 13.18 um, the largest of 74 rows (l1f1s) | 1.87%, 2.94% with one bump row at 13.08 um, the largest of 74 rows (c3s) |
| Beam latency and spread, interval, weight latency (cycles) | 20 and 0, 8, 512 | 14 and 0, 8, 343 | 14 and 0, 8, 343 | 14 and 0, 8, 361 | 14 and 0, 8, 343 |
| Register-file read slack in one cycle, gated flops | 0, 90% | +170.1 ps, 100% | +77.6 ps, 100% | +105.1 ps, 100% | +119.4 ps, 100% |
| Clock skew and clock-pin slew at SS | 5% of the period, 60 ps | 33.7 of 50.86 ps, 55.3 ps | 33.7 of 46.24 ps, 55.3 ps | 34.6 of 50.86 ps, 52.1 ps | 41.1 of 50.86 ps, 59.1 ps |
| Memory clock pins against the flops at SS and FF | within the flops' window | within, 0.77 ps from its edge at least | the same layout | within, 1.47 ps at least | within, 2.65 ps at least |
| SLVT share | 25% | 6.8% | the same layout | 3.8% | 3.9% |
| Spare cells, reach | 20 um | 844, 16.74 um | the same layout | 826, 16.50 um | 736, 16.63 um |
| Cells after synthesis, after routing with spares | 100,000 (60,000 at one lane) | 31,177, 36,421 | the same layout | 28,255, 32,861 | 31,107, 35,869 |
| Pins at released places | all | 127 at base B's | the same layout | 127 at release 1.4's | 127 at its first layout's |
| Hold buffers | revision C's 1,780 | 1,765 | the same layout | 1,513 | 1,598 |
| Workload power (estimate) | 10% above revision C's 24.18 mW at 983.04 MHz | 24.47 mW | 26.82 mW | 21.80 mW | 24.14 mW |

Every limit is a maximum except for the slacks. The latency check of r43 finds the same beam
latency in every configuration. Each block's bench has twelve runs, with 100% of lines, 97.8% of
branches and 29 of 30 mutants caught (20 of 20 in control logic in `mvdr_engine`, 19 of 20 in
`mvdr_engine_l1`). The reference model's 67 tests pass (`model/`), 40 at each lane count. The RTL
is frozen at 93a7634. The specification, interface, design review and integration notes (hand-off
views, spare cells) are in `doc/`.

## Open

- Without diagonal loading, a window above about 30 dB INR can lose many dB or be rejected (6.83 dB at worst at 40 dB INR, design review R10), and windows with less than about 7 LSB of noise per part can be rejected, so loading of at least twice the noise floor must be configured there.
- Without loading, the Q2.14 weights saturate in some windows with an interferer about 1 degree from the look direction (design review R11).
- One element 20 dB weaker at low noise can leave an indefinite matrix, so the solve is rejected and `stat_solve_fail` pulses. The weak-element bench runs use 100 LSB of noise per part.
- The full-scale bench run meets a weight part of -2.0 in the I part of one element and the Q part of another, never in both parts of one element. With both weight parts at -2.0 and both sample parts at or below -3,969, the beamformer fault mended in release 1.8 cancelled within the element, so this run would not have shown it there.
- Mutant 24 (a register-file bit that the lane never reads) and mutant 91 of `mvdr_engine_l1` (the covariance unit's last-entry term at 0) are unproved. The equivalence checker gives no answer (runs m1, k2a), and the open tools prove them only from the end of the reset (runs m2, k2b, `runs/mutant_proof.rst`).
- The SRAM views are abstract and typical only, so the memories' timing at SS and FF, the power and the IR drop are estimates. One SPEF serves every corner.
- With one bump row per rail, E1 meets the 3% drop at every offset of its one-row range (35.96 to 58 um) at 1,081.344 MHz, 36 of 36 sampled (at most 2.70% on VSS, run e1s). Below it one row misses at 8.00, 13.08 and 13.18 um (up to 3.12%), where the chip gives the block two rows, which drop at most 1.48% there. The other 83 of its 86 rows pass, at most 2.91% at 13.28 um. So the chip may place its rows at any offset over copies of E1, and copies may abut. l1f1 meets it with one row at all 74 offsets sampled (at most 2.68% on VSS at 13.18 um, run l1f1s). The compact block meets it with one row at all 74 offsets sampled (at most 2.94% on VSS at 13.08 um, run c3s), where c2 missed at three. Revision E and l1f, signed off with two rows at release 1.6's alignment, were not swept. The IR check passes each feed point's current only northward along its M9 strap, so the figures are pessimistic where the nearer M8 strap lies south; how far was not measured (`runs/grid_revision.rst`).
- Base B moved 64 pins (57 west, 7 east) by up to 4.7 um from release 1.2's places, and pin tables have held them there since.
- Revision E has 1,765 hold buffers, 282 more than revision D, against the target of 1,780 from revision C, and layouts l1f and c3 have 1,513 and 1,598 (l1d 1,386, c2 1,431). The synthesized netlists of the mended RTL differ throughout, and the buffers were not traced to a cause (`runs/revision_e.rst`).
- At 1,081.344 MHz setup is +22.9 ps on E1 and +23.6 ps on revision E (r43), closed at +18.3 ps by the flow's estimate, which returns to LVT only cells whose paths keep 20 ps. The smallest clock margins are the fourth covariance bank's read port, 0.77 ps ahead of the latest flop at SS on E1 and 0.25 ps on revision E, and the compact block's clock-pin slew, 59.1 against 60 ps.
- An ECO must clear dont_touch on the spares it maps. The spare ECO scripts' figures are estimates, and their repair and splice are not written.
- The scan check shifts at zero delay, and the netlist's reset simulation covers one pulse. A few hundred compare points of the sign-off's RTL check rest on random simulation, and the routed netlist's equivalence check proves them.

## Use

Each target works on one block, `LEVEL=mvdr_engine` (the default), `LEVEL=mvdr_engine_l1` or
`LEVEL=mvdr_engine_compact`, under `build/LEVEL/`, except `test`, `signoff`, `handoff` and `release`, which do every
block. Each block's settings file (`flow/LEVEL.mk`) names the grade at which its layout is closed
(`SPEED_GRADE`) and its sign-off configurations with their grades, and make refuses a grade on
its command line. The runs of a configuration go to `build/NAME/`. `REVISION=grid` gives the
targets of the level's power-grid revision (E1 or l1f1) under `build/LEVEL/grid/`.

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
