# cutia-mseg

cutia-mseg is the rigid-motion segmenter of a stereo camera SoC. It takes up to 2,048 tracked 3D
point pairs of a frame on a 128-bit stream, groups them by RANSAC into at most eight rigidly
moving objects, and sends each object's motion and inlier count and a 4-bit label for every
point on a 64-bit stream, with the frame's 5-bit tag in its header. Eight identical scoring
tiles, hardened once as `mseg_tile`, score eight hypotheses against one point pair a cycle. The
top level `mseg` holds the stream units, the sampler, the triad solver, the refit accumulator and
SVD unit, four SRAM macros and the tiles. It is built in ASAP7 at 1.0 GHz.

![routed top level](runs/mseg_layout.png)

The picture shows the routed top of release 2.0 with its supply grid hidden and its signal wires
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

**Release 2.0, signed off on commit 0d77a52: area and power recovery, laid out again from the
RTL.** In a fresh clone of that commit, built into an empty folder,
`make signoff SIGNOFF_FLAGS=--release` and `make handoff` gave SIGNOFF PASS for the tile and for
the top, both reports with `"release": true`, and every own check passed (runs/release_2_0.rst).
Later commits change documents, run records and make targets outside those two commands (the
ECO stage's cell names, the power record's settings), so they rebuild the same views.

Release 2.0 changes nothing at the ports. The frame tag of release 1.1 is now part of the RTL,
model, cases and testbench. The top no longer holds the triad solver's output registers or the
sequencer's copy of the refit sums (732 registers and 1,138 logic cells fewer), each SRAM macro
is clocked through a clock gate that opens with its chip enable, and the tile is laid out again
with smaller clock buffers and SLVT delay cells for its hold padding. Power at TT on the workload
fell from 57.60 to 48.20 mW at the top and from 2.513 to 2.314 mW in the tile (runs/power_2_0.rst,
from the split in runs/power_1_1.rst). The hand-off constraints now come as one file per mode and
corner, whose output delays read the same in OpenSTA-based tools as in the layout tool
(runs/check_handoff_sdc.rst). The change was reviewed before release (doc/design_review.rst,
R2-1 to R2-10).

Earlier releases are rebuilt from their own commits: release 1.1 (ECO 1 on release 1.0's routed
top, `make signoff` and `make handoff` there) from commit db937fd, and release 1.0
(`make handoff-1.0` there) from commit c296259 (doc/release.rst). The ECO stage of release 1.1
stays on main for the next functional ECO: `make eco ECO_PATCH=eco/NAME.patch` applies a patch
to a copy of the sources and adds the change to the routed top named by `ECO_START`.

## Targets and measured results

Release 1.1's figures come from its release run on commit db937fd (release_1_1, mseg_eco1), and
release 2.0's from the sign-off runs and own checks on the working build of commit 0d77a52
(power_2_0), which the release run repeated (release_2_0). Figures of the top rest on the SRAM
macros' typical views (with a 10% derate) and their stated power, so they are estimates there.

| target | limit | tile 1.1 | tile 2.0 | top 1.1 | top 2.0 |
|---|---|---|---|---|---|
| setup at SS, 1.0 GHz, func | slack >= 0 | +4.3 ps | +4.4 ps | +31.2 ps | +44.7 ps |
| hold at FF | slack >= 0 | +2.7 ps | +6.6 ps | +9.6 ps | +9.9 ps |
| shift mode, 100 MHz, setup at SS | slack >= 0 | +4,176.7 ps | +4,864.2 ps | +490.7 ps | +486.4 ps |
| SRAM macro input pins | 20 ps setup at SS, 10 ps hold at FF | - | - | 494.9 ps setup, 33.0 ps hold | 546.0 ps, 36.1 ps (check_sram_pins) |
| clock insertion / skew at SS | tile 350 / 80 ps; top 595 / 100 ps, tiles' flops included | 168.0 / 21.4 ps | 166.6 / 14.7 ps (check_clock) | 377.4 / 61.1 ps | 425.6 / 92.9 ps (check_clock_top) |
| tile clock pins at the top | within 10 ps | - | - | 4.6 ps at SS, 2.9 ps at FF | 3.4 ps, 1.8 ps |
| tile latency | fixed, at most 10 cycles | 8 cycles | 8 cycles, RTL and routed netlist (check_latency) | - | - |
| SLVT share | at most 28% of cells | 4.8% | 12.3% (check_vt_share) | 6.9% | 14.8% |
| static IR drop | 1.0% tile, 2.0% top | 0.15% | 0.14% | 1.63% VDD | 0.78% VDD |
| power at the workload's activity, TT (goal) | tile 2.38 mW, top 56.1 mW | 2.513 mW | 2.314 mW | 57.60 mW, tiles included | 48.20 mW |
| logic cells, synthesized (goal) | top 37,747 | 9,185 | 9,185 | 38,747 | 37,609 |
| registers (goal) | top 10,960 | 2,073 | 2,073 | 11,692 | 10,960 |
| placed cells | - | 11,387 | 10,668 | 45,177 | 43,474 |
| outline (locked goal) | tile 2,662 um2; top 156,860 um2 | 2,631.4 um2 | the same | 156,857.5 um2 | the same |
| scoring pass, 2,048 points | at most 2,200 cycles, at least 2,048 points | 2,156, 2,048 | same | same | 2,156 cycles, 2,048 points (workload run) |
| model against flat slack | within 10 ps | - | - | 9.1 ps, 0.5 ps | setup 7.9 ps, hold 0.5 ps (model_to_flat) |
| flat timing across tile boundaries | slack >= 0 | - | - | +25.2 ps, abutment hold +143.6 ps | setup +6.8 ps into tile 0, abutment hold +146.8 ps (flat_timing) |
| hand-off constraints read alone | same constraints and slacks; OpenSTA outputs no more than 1 ps better | 0.000 ps | 0.000 ps, OpenSTA within 0.2 ps | 0.000 ps (outputs 12 to 52 ps better in OpenSTA) | 0.000 ps, OpenSTA within 0.2 ps (check_handoff_sdc) |
| scan chains | 4, balanced within 10% | 518 to 519 flops | same | 7,062 to 7,080 flops | 6,882 to 6,891 flops (0.13%); shift passes at SS and FF (scan_shift_top) |
| four-state, no control output unknown after reset | none | pass | pass (sim_four_state) | pass | pass |
| mutants, by the top-level bench alone | 26 of 30, 14 of 20 in control | 29 of 30, 15 of 20 | 29 of 30, 18 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| coverage, lines / branches | 90% | 100% / 100% | 100% / 100% | 99.9% / 99.5% | 99.9% / 99.5% |
| longest frame, sampler keeping up, REFIT_LANES = 1 | - | - | - | 4,503,928 cycles (frame_time, on release 1.0's RTL) | not run again |

Sign-off counts each synthesized netlist twice: `synth_cells` with every cell, and
`logic_cells` without buffers and tie cells. Release 2.0's goals on power, logic cells and
registers stand in the sign-off configurations with their reasons, and the top's release run
checked them. The top's skew lost 31.8 ps of its margin to the new tile's clock trunk
(runs/power_2_0.rst, Margin that the change cost).

## What is closed and what is open

Closed: the specification and reference model with the frame tag in them, the full-size RTL of
every unit, the self-checking testbench (twelve runs, bit-exact against the model, locked),
mutants and coverage at both levels, the unit benches in CI (`make unit-benches`), both levels
placed, routed and streamed to GDS, the hand-off views and constraints (`make handoff`,
doc/integration.rst), both sign-offs from one `make signoff`, the outline goals, release 2.0's
power, cell and register goals, and the project's own checks (scan shift at both levels,
latency, insertion and skew at both levels, SLVT share, utilization, flat timing, model against
flat, four-state simulation, pin alignment, SRAM pin margins, hand-off constraints). Nothing is
listed in `tb/pending`.

Open, none of which fails a check:

- The top's skew is 92.9 ps against 100 ps, since the tiles' trunk is balanced on arrivals
  estimated at placement (runs/power_2_0.rst). Flat timing into tile 0 has +6.8 ps of setup.
- The tile's margins stay thin (+4.4 ps setup, +6.6 ps hold). Both bind on the west inputs.
- Three mutants survive at the top: 24 (an issue index changed only while it is not valid) and
  6 (a clock gate's reset opening held off, in front of registers that have no reset and are
  written before they are read) do nothing that an output shows, and 92 holds a tile stage's
  clock gate open, which costs only power. No test can catch them through the ports.
- Three of the tile's control mutants are caught only by the single-tile bench.
- The SRAM macros have typical views only, so every figure at an SRAM pin is an estimate.
- The frame-time measurements ran on release 1.0's RTL and were not repeated on release 2.0,
  whose schedule is unchanged.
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
| `make own-checks`, `make signoff` | the top's own checks; both sign-offs and all own checks in one command (`SIGNOFF_FLAGS=--release` for the release bars, `--record` to write runs/signoff.csv) |
| `make handoff` | every hand-off view of both levels, listed with sizes and checksums in `build/handoff.txt` |
| `make eco ECO_PATCH=... [ECO_NAME=...] [ECO_START=...]`, `make gds-eco`, `make signoff-eco`, `make own-checks-eco` | a functional ECO on the routed top, its GDS, its sign-off (`ECO_CONFIG`) and the own checks on its layout |
| `make unit-benches` | the unit benches of the triad solver, SVD unit, refit accumulator, tile and SRAM wrappers |
| `make power-record` | the power of a signed-off build by group, unit, clock gate and hold buffer, and the SRAM accesses by frame phase |
| `make sizes-top`, `make sizes-units` | the top's cell count at each refit lane count, and its cells, registers and area by unit |
| `make check-sram-pins`, `make check-handoff`, `make scan-shift-top` | the SRAM pin margins, the hand-off constraints in the layout tool and OpenSTA, and the top's scan shift (all part of `make own-checks`) |
| `make path-classes-LEVEL`, `make layout-facts`, `make frame-time` | the worst paths of a routed level by class, the routed outline, pins, supplies and keep-outs of both levels, and the longest frame counted and simulated |

The test command of the project is `bash scripts/ci.sh`; `.ci/run` installs what it needs and
calls it.

The project needs the installed `signoff` command (the sign-off), the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), Verilator,
OpenROAD and KLayout (pictures and the GDS merge), Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Documents

- [doc/release.rst](doc/release.rst): the release notes of releases 2.0, 1.1 and 1.0
- [doc/spec.rst](doc/spec.rst): the specification, with formats, algorithms, budgets, floorplan and sizes
- [doc/interface.rst](doc/interface.rst): what is seen at the ports, and the order of every shared resource
- [doc/integration.rst](doc/integration.rst): notes for the chip team
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run of each
- [doc/testplan.rst](doc/testplan.rst): the testbench runs
- [runs/](runs/): the run table (`runs.csv`) and a record of each run that decided something
