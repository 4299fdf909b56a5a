# cutia-mseg

cutia-mseg is the rigid-motion segmenter of a stereo camera SoC. It takes up to 2,048 tracked 3D
point pairs of a frame on a 128-bit stream, groups them by RANSAC into at most eight rigidly
moving objects, and sends each object's motion and inlier count and a 4-bit label for every
point on a 64-bit stream, with the frame's 5-bit tag in its header. Eight identical scoring
tiles, hardened once as `mseg_tile`, score eight hypotheses against one point pair a cycle. The
top level `mseg` holds the stream units, the sampler, the triad solver, the refit accumulator and
SVD unit, four SRAM macros and the tiles. It is built in ASAP7 at 1.2 GHz (833 ps), the speed
grade of release 3.0; release 2.0 is the same block at 1.0 GHz.

![routed top level](runs/mseg_layout.png)

The picture shows the routed top of release 3.0 with its supply grid hidden and its signal wires
in grey (`make runs/mseg_layout.png`). The three point macros (P0 to P2) and the label macro (L)
are teal, and the west bay's logic lies between them and the eight olive tiles, which stand in
one row at mid-height. The east bay holds the collector and refit accumulator beside tile 7 and
the stream output at the east edge. The units are coloured as follows: stream input cyan, point
store magenta, sequencer yellow, sampler orange, triad solver red, SVD unit green, collector
pink, refit accumulator blue, stream output turquoise and long-wire stages brown. Synthesis
keeps a unit's name on its registers only, so every other cell is drawn in the unit of most of
the cells that it connects to. The routed tile is in
[runs/mseg_tile_layout.png](runs/mseg_tile_layout.png), with the payload delay line purple,
the hypothesis shadow cyan, the rotation red, the translation blue, the squares yellow and the
compare and count green.

## Status

**Release 3.0, signed off on commit 323c51c: the 1.2 GHz speed grade, closed at 833 ps with
every other target unchanged.** In a fresh clone of that commit, built into an empty folder,
`make signoff SIGNOFF_FLAGS=--release` and `make handoff` gave SIGNOFF PASS for the tile (28) and
for the top (30), both reports with `"release": true`, and every own check passed
(runs/release_3_0.rst). Its figures and hand-off files equal those of the working build of
commit e27c360 that the figures below come from (runs/speed_grade_3_0.rst). Later commits change
documents and run records only.

Release 3.0 changes nothing at the ports but their timing: the same pins, beats, cycles of
`in_ready` and outputs, with the clock at 833 ps. A scoring pass of 2,048 points takes 2,157
cycles (2,156 in release 2.0), and the tile keeps its latency of 8. We first ran release 2.0's
RTL at 833 ps through placement (runs/speed_baseline.rst): the tile met the period once its
port budgets were re-derived, and the top missed by up to 60 ps in seven units. Those units were
pipelined at the cause of each miss (specification, Speed grade): the stream input decodes a
registered beat, the point store has a write stage and a decode register, the sampler, refit
lanes, triad solver and SVD unit have registers where their logic was deepest, and the east
bay takes its reset from tile 7. The triad solver now takes 183 cycles a hypothesis (260
allowed) and the SVD unit 3,118. The tile trunk is balanced on the routed top's extracted
arrivals, which took the top's skew from 92.9 to 35.9 ps, and tile 0's scan inputs are gated
by the scan enable, so the functional mode has no path into the tile's scan flops. The plan was
reviewed before the RTL landed (doc/design_review.rst, R3-1 to R3-6).

Earlier releases are rebuilt from their own commits (doc/release.rst): release 2.0 at 1.0 GHz
(`make signoff`, `make handoff`) from commit 0d77a52, release 1.1 (ECO 1 on release 1.0's
routed top) from commit db937fd, and release 1.0 (`make handoff-1.0` there) from commit
c296259. The ECO stage stays on main for the next functional ECO: `make eco
ECO_PATCH=eco/NAME.patch` applies a patch to a copy of the sources and adds the change to the
routed top named by `ECO_START`.

## Targets and measured results

Release 2.0's figures come from its release run on commit 0d77a52 (release_2_0, power_2_0) and
release 3.0's from the sign-off runs and own checks of commit e27c360 (speed_grade_3_0). The
tile's shift-mode setup of release 2.0 is the release run's `setup_slack_shift_SS_ns` of 4.170
ns; earlier versions of this table gave +4,864.2 ps, which no run gave. Figures of the top rest
on the SRAM macros' typical views (with a 10% derate) and their stated power, so they are
estimates there.

| target | limit | tile 2.0 | tile 3.0 | top 2.0 | top 3.0 |
|---|---|---|---|---|---|
| functional clock | 1.0 GHz in 2.0, 1.2 GHz (833 ps) in 3.0 | 1,000 ps | 833 ps | 1,000 ps | 833 ps |
| setup at SS, func | slack >= 0 | +4.4 ps | +52.6 ps | +44.7 ps | +60.2 ps |
| hold at FF | slack >= 0 | +6.6 ps | +8.0 ps | +9.9 ps | +4.6 ps |
| shift mode, 100 MHz, setup at SS | slack >= 0 | +4,170.3 ps | +4,188.5 ps | +486.4 ps | +463.8 ps |
| SRAM macro input pins | 20 ps setup at SS, 10 ps hold at FF | - | - | 546.0 ps, 36.1 ps | 340.2 ps, 32.4 ps (check_sram_pins) |
| clock insertion / skew at SS | tile 350 / 80 ps; top 595 / 100 ps, tiles' flops included; top skew goal 70 ps | 166.6 / 14.7 ps | 172.1 / 20.0 ps (check_clock) | 425.6 / 92.9 ps | 354.4 / 35.9 ps (check_clock_top) |
| tile clock pins at the top | within 10 ps | - | - | 3.4 ps at SS, 1.8 ps at FF | 2.0 ps, 1.6 ps |
| tile latency | fixed, at most 10 cycles | 8 cycles | 8 cycles (check_latency) | - | - |
| SLVT share | at most 28% of cells | 12.3% | 20.0% (check_vt_share) | 14.8% | 11.5% |
| static IR drop | 1.0% tile, 2.0% top | 0.14% | 0.22% | 0.78% VDD | 0.91% VDD |
| power at TT on the workload (goal) | 2.0: tile 2.38, top 56.1 mW; 3.0: tile 3.19, top 58.9 mW | 2.314 mW | 2.872 mW | 48.20 mW | 55.41 mW |
| energy per cycle | at most 15% over 2.0 | 2.31 pJ | 2.39 pJ | 48.2 pJ | 46.2 pJ |
| logic cells, synthesized | - | 9,185 | 9,739 | 37,609 | 41,002 |
| registers | counted by unit (specification, Sizes) | 2,073 | 2,073 | 10,960 | 11,799 |
| placed cells | - | 10,668 | 11,203 | 43,474 | 48,417 |
| outline (goal) | tile 2,777 um2 at RTL freeze; top 156,860 um2 | 2,631.4 um2 | 2,777.0 um2 | 156,857.5 um2 | the same |
| scoring pass, 2,048 points | at most 2,200 cycles, at least 2,048 points | 2,156, 2,048 | 2,157, 2,048 | 2,156, 2,048 | 2,157, 2,048 |
| triad solver a hypothesis | within 260 cycles | - | - | 179 cycles | 183 cycles |
| longest frame, REFIT_LANES = 1 | at least 15% shorter in time than 2.0 | - | - | 4,503,928 cycles, 4,503.9 us | 4,511,880 cycles, 3,758.4 us, 16.6% shorter (frame_time) |
| model against flat slack | within 10 ps | - | - | 7.9 ps, 0.5 ps | setup 7.6 ps, hold 0.4 ps (model_to_flat) |
| flat timing across tile boundaries | slack >= 0 | - | - | +6.8 ps into tile 0, abutment hold +146.8 ps | +180.1 ps into tile 0 (scan link held by the mode), tile 7 out +129.3 ps, abutment hold +148.7 ps, tile 7 out hold +30.8 ps (flat_timing) |
| hand-off constraints read alone | same constraints and slacks; OpenSTA outputs no more than 1 ps better | 0.000 ps, OpenSTA within 0.2 ps | 0.000 ps, OpenSTA within 0.4 ps | 0.000 ps, OpenSTA within 0.2 ps | 0.001 ps, OpenSTA within 0.4 ps (check_handoff_sdc) |
| scan chains | 4, balanced within 10% | 518 to 519 flops | same | 6,882 to 6,891 flops | 7,092 to 7,101 flops (0.13%); shift passes at SS and FF (scan_shift_top) |
| four-state, no control output unknown after reset | none | pass | pass | pass | pass (sim_four_state) |
| mutants, by the top-level bench alone | 26 of 30, 14 of 20 in control | 29 of 30, 15 of 20 (18 with the single-tile bench) | 29 of 30, 15 of 20 (18 with the single-tile bench) | 28 of 30, 19 of 20 | 26 of 30, 17 of 20 |
| coverage, lines / branches | 90% | 100% / 100% | 100.0% / 100.0% | 99.9% / 99.5% | 100.0% / 99.4% |

Energy per cycle is power over the clock frequency at the same workload. Release 3.0's goals on
power stand in the sign-off configurations with their reasons and replace release 2.0's goals on
power, logic cells and registers; the registers that the speed grade adds are counted by unit in
the specification's Sizes (10,960 to 11,799 at the top's synthesis with hierarchy kept).

## What is closed and what is open

Closed: the speed grade's baseline, plan, review and RTL, both levels at 833 ps from one
`make signoff`, every own check, the frame-time goal, the top's skew goal (35.9 ps against 70),
the tile's outline at RTL freeze, the power goals, the unit benches of every pipelined unit in
CI, and the three checks that the review asked for (refit busy bound, the solver's clock gates,
the east bay's reset). `tb/pending` holds the locked row `*` alone.

Open, none of which fails a check:

- Hold is thin: the top's hold at FF is +4.6 ps (release 2.0: +9.9 ps), on the west stream's
  inputs, whose `in_data` now enters the beat register with no logic in between, and the tile's
  is +8.0 ps.
- Synthesis builds every path just to its own estimate, so the margins come from the layout's
  repair steps (setup repaired to 50 ps in the tile and 40 ps at the top), and one class moves by
  30 to 100 ps between two syntheses of almost the same RTL (runs/speed_grade_3_0.rst). The triad
  solver's partial-product stage placed at -40.2 ps on its own run and is closed by repair.
- Mutants: release 3.0's top-level check caught 26 of 30 (the bar is 26) and 17 of 20 in
  control. Since then the case `draws` in the `unsampleable` run kills survivor 10 (a bit of the
  sampler's lowest partial product, which only point counts over 1,092 reach), and the check
  catches 27 of 30. `make mutant-proofs` proves on the units that survivors 24 and 30 change no
  output, that 94 changes no beat with `east_valid` high, that 90 acts only on a long-mode
  dividend of 2^38 or more, and that 103 changes nothing that the SVD unit reads of its divider.
  Survivor 6 (a gate's reset opening in front of vector slot 10) stays open, since a reset in
  mid-solve carries the slot's value into the multiply-accumulate unit and no proof closed
  (runs/mutant_survivors.rst). The sign-off still counts all six as survivors.
- The SRAM macros have typical views only, so every figure at an SRAM pin is an estimate. Of
  release 2.0's 7.7 mW saving from the SRAM clock gates, 7.70 mW is the typical view's energy
  charged inside the macro on every edge, which a production macro with an internal gate would
  not charge (doc/integration.rst, Power at the workload).
- The refit accumulator's busy bound of ceil(9 / REFIT_LANES) + 4 cycles is met with no cycle to
  spare at every lane count.
- The top's scan shift loads each chain in full and checks 256 bits out of it, since a full
  unload takes about 50 minutes a corner (runs/scan_shift_top.rst).

## Building

Everything is rebuilt from committed files into `build/`.

| command | result |
|---|---|
| `bash scripts/ci.sh` | the landing checks: function, coverage and mutants of both levels, the unit benches, the tile and the top through placement, equivalence, early sign-off, floorplan checks |
| `make place-tile`, `make gds-tile`, `make views-tile` | the tile through placement, to GDS, and its LEF and Liberty at SS, TT and FF |
| `make signoff-tile` | the tile's whole sign-off and its own checks (clock, pins, scan shift) |
| `make place-top`, `make timing-top`, `make check-top` | the top through placement, its timing and its floorplan check |
| `make gds-top`, `make signoff-top` | the top to GDS with the tile merged in, and its whole sign-off |
| `make own-checks`, `make signoff` | the top's own checks (with `make check-periods`, the periods of the design descriptions and limits against `constraints/periods.tcl`); both sign-offs and all own checks in one command (`SIGNOFF_FLAGS=--release` for the release bars, `--record` to write runs/signoff.csv) |
| `make handoff` | every hand-off view of both levels, listed with sizes and checksums in `build/handoff.txt` |
| `make eco ECO_PATCH=... [ECO_NAME=...] [ECO_START=...]`, `make gds-eco`, `make signoff-eco`, `make own-checks-eco` | a functional ECO on the routed top, its GDS, its sign-off (`ECO_CONFIG`) and the own checks on its layout |
| `make unit-benches` | the unit benches of the triad solver and its multiply-accumulate unit, SVD unit, refit accumulator, sampler, tile, SRAM wrappers and the top's reset |
| `make mutant-proofs` | the proofs of the top's mutant survivors (`MUTANTS="24 30"` for some of them), in Yosys and ABC |
| `make power-record` | the power of a signed-off build by group, unit, clock gate and hold buffer, and the SRAM accesses by frame phase |
| `make sizes-top`, `make sizes-units` | the top's cell count at each refit lane count, and its cells, registers and area by unit |
| `make check-sram-pins`, `make check-handoff`, `make scan-shift-top`, `make check-spares` | the SRAM pin margins, the hand-off constraints in the layout tool and OpenSTA, the top's scan shift, and the spare islands of both levels (all part of `make own-checks`) |
| `make path-classes-LEVEL`, `make path-classes-placed-LEVEL`, `make layout-facts`, `make frame-time` | the worst paths of a routed level by class (and of a placed level on estimated wires), the routed outline, pins, supplies and keep-outs of both levels, and the longest frame counted and simulated |

The test command of the project is `bash scripts/ci.sh`; `.ci/run` installs what it needs and
calls it.

The project needs the installed `signoff` command (the sign-off), the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), Verilator,
OpenROAD and KLayout (pictures and the GDS merge), Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Documents

- [doc/release.rst](doc/release.rst): the release notes of releases 3.0, 2.0, 1.1 and 1.0
- [doc/spec.rst](doc/spec.rst): the specification, with formats, algorithms, budgets, floorplan and sizes
- [doc/interface.rst](doc/interface.rst): what is seen at the ports, and the order of every shared resource
- [doc/integration.rst](doc/integration.rst): notes for the chip team
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run of each
- [doc/testplan.rst](doc/testplan.rst): the testbench runs
- [runs/](runs/): the run table (`runs.csv`) and a record of each run that decided something
