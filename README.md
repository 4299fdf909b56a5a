# cutia-mseg

cutia-mseg is the rigid-motion segmenter of a stereo camera SoC. It takes up to 2,048 tracked 3D
point pairs of a frame on a 128-bit stream, groups them by RANSAC into at most eight rigidly
moving objects, and sends each object's motion and inlier count and a 4-bit label for every
point on a 64-bit stream, with the frame's 5-bit tag in its header. Eight identical scoring
tiles, hardened once as `mseg_tile`, score eight hypotheses against one point pair a cycle. The
top level `mseg` holds the stream units, the sampler, the triad solver, the refit accumulator and
SVD unit, four SRAM macros and the tiles. It is built in ASAP7 at 1.2 GHz (833 ps), the speed
grade of release 3.0. Release 3.1 adds islands of spare cells to the base layers of both levels
and, by a metal-only change on the routed top (ECO 2), two error flags in the frame's header.

![routed top level](runs/mseg_eco2_layout.png)

The picture shows the routed top of release 3.1 after ECO 2, with its supply grid hidden and its
signal wires in grey (`make runs/mseg_eco2_layout.png`). The three point macros (P0 to P2) and the
label macro (L) are teal, and the west bay's logic lies between them and the eight olive tiles,
which stand in one row at mid-height. The east bay holds the collector and refit accumulator beside
tile 7 and the stream output at the east edge. The units are coloured as follows: stream input
cyan, point store magenta, sequencer yellow, sampler orange, triad solver red, SVD unit green,
collector pink, refit accumulator blue, stream output turquoise and long-wire stages brown.
Synthesis keeps a unit's name on its registers only, so every other cell is drawn in the unit of
most of the cells that it connects to. Each white cross is a spare island, and each red ring a
spare that ECO 2 uses. The base before the ECO is [runs/mseg_layout.png](runs/mseg_layout.png),
and the routed tile with its 14 islands [runs/mseg_tile_layout.png](runs/mseg_tile_layout.png),
with the payload delay line purple, the hypothesis shadow cyan, the rotation red, the translation
blue, the squares yellow and the compare and count green.

## Status

**Release 3.1: spare cells in the base layers of both levels, and ECO 2 (error flags in the
header) as a metal-only change on the routed top.** Header bit 53 is 1 when the frame's status 0
reports detected (double-error) words and bit 54 when it reports packet errors (interface,
Header error flags). Nothing else changes at the ports.

- **The base** is release 3.0's RTL laid out again with islands of 16 spare cells after global
  placement (specification, Spare cells): 14 in each tile and 130 at the top, 1.23% and 2.39% of
  the cell area, with no standard cell farther than 15 um (tile) or 30 um (top) from an island.
  `make check-spares` checks that on both final layouts. In a fresh clone of commit 56622ac built
  into an empty folder, `make signoff SIGNOFF_FLAGS=--release` (1 h 42 min 28 s) gave SIGNOFF
  PASS for the tile (28) and the top (30), both with `"release": true`, and every own check
  passed. Its final DEFs equal the working build's (runs/spares_base.rst, runs/release_3_1.rst).
- **ECO 2** was made on the base's routed top by `make eco ECO_PATCH=eco/eco2.patch
  ECO_NAME=eco2` (the metal stage): 62 spares in 10 islands, 117 nets with new wiring, new shapes
  on V1, M2, V2 and M3 only, and no cell added, removed, moved or resized. The tile's GDS, LEF and
  Liberty in the ECO's top are the base's (runs/mseg_eco2.rst). In the same clone, moved to commit cf2ae26 without rebuilding the base, `make
  signoff-eco ... SIGNOFF_FLAGS=--release` (42 min 20 s) gave SIGNOFF PASS (31) with `"release":
  true`, the frozen check reading `cells_added`, `cells_removed`, `cells_resized` and
  `cells_moved` 0 and `nets_rerouted` 117, and `make own-checks-eco` passed, `check-spares` with
  the used spares included. `make handoff` lists the tile's and ECO 2's views. Later commits change
  documents and run records only.
- The base answers the hold finding of release 3.0: the top's hold at FF is +11.9 ps (release
  3.0: +4.6 ps), and the route stage now pads the west stream inputs to 16 ps in its own estimate.

Earlier releases are rebuilt from their own commits (doc/release.rst): release 3.0 at 1.2 GHz
(`make signoff`, `make handoff`) from commit 323c51c, release 2.0 at 1.0 GHz from commit
0d77a52, release 1.1 (ECO 1 on release 1.0's routed top) from commit db937fd, and release 1.0
(`make handoff-1.0` there) from commit c296259.

## Targets and measured results

Release 3.0's figures come from its release run on commit 323c51c (release_3_0). Release 3.1's
base figures come from its release run on commit 56622ac and ECO 2's from the release run of its
sign-off on commit cf2ae26 in the same clone (release_3_1). The ECO changes only wires
on V1 to M3, so the figures that it leaves alone (the tree, the cells, the tiles) are the base's.
Figures of the top rest on the SRAM macros' typical views (with a 10% derate) and their stated
power, so they are estimates there.

| target | limit | tile 3.0 | tile 3.1 | top 3.0 | top 3.1 base | top 3.1 ECO 2 |
|---|---|---|---|---|---|---|
| functional clock | 1.2 GHz (833 ps) | 833 ps | 833 ps | 833 ps | 833 ps | 833 ps |
| setup at SS, func | slack >= 0 | +52.6 ps | +52.7 ps | +60.2 ps | +42.4 ps | +18.4 ps |
| hold at FF | slack >= 0; stream inputs 10 ps | +8.0 ps | +7.8 ps | +4.6 ps | +11.9 ps | +13.6 ps |
| shift mode, 100 MHz, setup at SS | slack >= 0 | +4,188.5 ps | +4,183.7 ps | +463.8 ps | +433.4 ps | +433.4 ps |
| SRAM macro input pins | 20 ps setup at SS, 10 ps hold at FF | - | - | 340.2 ps, 32.4 ps | 343.3 ps, 36.2 ps (check_sram_pins) | 350.2 ps, 31.0 ps |
| clock insertion / skew at SS | tile 350 / 80 ps; top 595 / 100 ps, tiles' flops included; top skew goal 70 ps | 172.1 / 20.0 ps | 169.1 / 15.2 ps (check_clock) | 354.4 / 35.9 ps | 362.4 / 48.8 ps (check_clock_top) | the base's |
| tile clock pins at the top | within 10 ps | - | - | 2.0 ps, 1.6 ps | 1.3 ps, 0.9 ps | the base's |
| tile latency | fixed, at most 10 cycles | 8 cycles | 8 cycles (check_latency) | - | - | - |
| SLVT share | at most 28% of cells | 20.0% | 20.3% (check_vt_share) | 11.5% | 7.1% | the base's |
| static IR drop | 1.0% tile, 2.0% top | 0.22% | 0.20% | 0.91% VDD | 0.92% VDD | 0.92% VDD |
| power at TT on the workload (goal) | tile 3.19, top 58.9 mW | 2.872 mW | 2.906 mW | 55.41 mW | 56.78 mW | 56.78 mW |
| energy per cycle | at most 15% over 2.0 (2.31 and 48.2 pJ) | 2.39 pJ | 2.42 pJ | 46.2 pJ | 47.3 pJ | 47.3 pJ |
| spare islands, reach, share of the cells | 15 um tile, 30 um top; at most 3% | - | 14, 12.96 um, 1.23% (check_spares) | - | 130, 27.81 um, 2.39% | 62 spares in 10 islands used (check_spares) |
| logic cells, synthesized | - | 9,739 | 9,739 | 41,002 | 40,651 | 40,793 (patched RTL) |
| registers | counted by unit (specification, Sizes) | 2,073 | 2,073 | 11,799 | 11,799 | 11,799 |
| placed cells | - | 11,203 | 11,460 | 48,417 | 50,451 | 50,451, none added, moved or resized |
| outline (goal) | tile 2,777 um2; top 156,860 um2 | 2,777.0 um2 | 2,777.0 um2 | 156,857.5 um2 | the same | the same |
| scoring pass, 2,048 points | at most 2,200 cycles, at least 2,048 points | 2,157, 2,048 | 2,157, 2,048 | 2,157, 2,048 | 2,157, 2,048 | 2,157, 2,048 |
| model against flat slack | within 10 ps | - | - | setup 7.6 ps, hold 0.4 ps | setup 7.6 ps, hold 0.3 ps (model_to_flat) | setup 7.6 ps, hold 0.3 ps |
| flat timing across tile boundaries | slack >= 0 | - | - | +180.1 ps into tile 0, tile 7 out +129.3 ps, abutment hold +148.7 ps, tile 7 out hold +30.8 ps | +169.8 ps into tile 0, tile 7 out +71.0 ps, abutment hold +143.3 ps, tile 7 out hold +43.2 ps (flat_timing) | +169.4 ps into tile 0, tile 7 out +71.0 ps, abutment hold +143.3 ps, tile 7 out hold +43.2 ps |
| hand-off constraints read alone | same constraints and slacks; OpenSTA outputs no more than 1 ps better | 0.000 ps, OpenSTA within 0.4 ps | 0.001 ps, OpenSTA within 0.3 ps | 0.001 ps, within 0.4 ps | 0.000 ps, within 0.3 ps (check_handoff_sdc) | 0.001 ps, within 0.3 ps |
| scan chains | 4, balanced within 10% | 518 to 519 flops | same | 7,092 to 7,101 flops (0.13%) | the same; shift passes at SS and FF (scan_shift_top) | the base's chains; shift passes at SS and FF |
| four-state, no control output unknown after reset | none | pass | pass | pass | pass (sim_four_state) | pass (patched RTL) |
| mutants, by the top-level bench alone | 26 of 30, 14 of 20 in control | 29 of 30, 15 of 20 | 29 of 30, 15 of 20 | 26 of 30, 17 of 20 | 26 of 30, 17 of 20; 27 of 30 with the case draws (mutant_survivors) | 26 of 30, 17 of 20 (patched RTL and bench) |
| coverage, lines / branches | 90% | 100.0% / 100.0% | 100.0% / 100.0% | 100.0% / 99.4% | 100.0% / 99.4% | 100.0% / 99.5% |

Energy per cycle is power over the clock frequency at the same workload. The goals on power stand
in the sign-off configurations with their reasons.

## What is closed and what is open

Closed in release 3.1: the spare plan (specification, Spare cells) and its stage at both
levels, `make check-spares` (seen failing on five kinds of bad input, runs/check_spares_bad_input.rst),
the base signed off with `--release` at every target of release 3.0, the hold finding on the
west stream inputs (+11.9 ps at FF), ECO 2's function with its patch, cases and bench
(runs/eco2_function.rst), ECO 2 as a metal-only change on the base's routed top, the review of
the plan and the ECO (doc/design_review.rst, R4-1 to R4-6), and the mutant survivors, each
killed by a test or proved on its unit, but survivor 6 (runs/mutant_survivors.rst).
`tb/pending` holds the locked row `*` alone.

Open, none of which fails a check:

- The base's margins moved from release 3.0's. Setup at the top fell from +60.2 to +42.4 ps
  (`out_ready` into the output FIFO, now through six hold delay cells), and its clock power rose
  by 0.93 mW, of which about 0.72 mW is the spare flops and the 34 leaf buffers that clock only
  them (runs/spares_base.rst). The skew, 48.8 ps, is within its 70 ps goal. The west stream
  inputs' hold came from the new tree, and the padding step added no cell in this build.
- ECO 2's worst path has +18.4 ps of setup, and it took spares up to 69 um from its cone. No ECO
  has used a spare flop yet, since the metal stage refuses a patch that adds registers, so their
  scan stitching is written down but untried (finding R4-3).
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
| `bash scripts/ci.sh` | the landing checks: function, coverage and mutants of both levels, the unit benches, the tile, the 5:1 top and the compact top through placement, equivalence, early sign-off, floorplan checks |
| `make place-tile`, `make gds-tile`, `make views-tile` | the tile through placement, to GDS, and its LEF and Liberty at SS, TT and FF |
| `make signoff-tile` | the tile's whole sign-off and its own checks (clock, pins, scan shift) |
| `make place-top`, `make timing-top`, `make check-top` | the top through placement, its timing and its floorplan check |
| `make gds-top`, `make signoff-top` | the top to GDS with the tile merged in, and its whole sign-off |
| `make place-compact`, `make timing-compact`, `make check-compact` | the compact top through placement from the top's netlist, its timing and its floorplan check (outline, rows and turn of the tiles, channels, keep-outs, pins, chains) |
| `make own-checks`, `make own-checks-compact`, `make signoff` | the 5:1 top's own checks (with `make check-periods`, the periods of the design descriptions and limits against `constraints/periods.tcl`); the same checks of the compact top's layout in `build/own_checks_compact` (the checks of the RTL and the tile alone run once, in `make own-checks`); every sign-off and all own checks in one command, one sign-off run at a time (`SIGNOFF_FLAGS=--release` for the release bars, `--record` to write runs/signoff.csv) |
| `make handoff` | release 4.0's hand-off views of the tile, the 5:1 top and the compact top (GDS, LEF and Liberty of the tile, netlist, parasitics and stand-alone constraints of each level), listed with sizes and checksums in `build/handoff.txt` |
| `make eco ECO_PATCH=... [ECO_NAME=...] [ECO_START=...]`, `make gds-eco`, `make signoff-eco`, `make own-checks-eco` | a functional ECO on the routed top (`ECO_STAGE=metal`, the default for `ECO_NAME=eco2`, maps it onto the spares with wires alone), its GDS, its sign-off (`ECO_CONFIG`) and the own checks on its layout; release 3.1 is `ECO_PATCH=eco/eco2.patch ECO_NAME=eco2` |
| `make eco2-flag-margins`, `make eco2-flag-bits` (with `ECO_PATCH=eco/eco2.patch ECO_NAME=eco2`) | ECO 2's counts held between the header and status 0 in every bench run, and every count bit seen in its flag |
| `make unit-benches` | the unit benches of the triad solver and its multiply-accumulate unit, SVD unit, refit accumulator, sampler, tile, SRAM wrappers and the top's reset |
| `make mutant-proofs` | the proofs of the top's mutant survivors (`MUTANTS="24 30"` for some of them), in Yosys and ABC |
| `make power-record` | the power of a signed-off build by group, unit, clock gate and hold buffer, and the SRAM accesses by frame phase |
| `make sizes-top`, `make sizes-units` | the top's cell count at each refit lane count, and its cells, registers and area by unit |
| `make check-sram-pins`, `make check-handoff`, `make scan-shift-top`, `make check-spares` | the SRAM pin margins, the hand-off constraints in the layout tool and OpenSTA, the top's scan shift, and the spare islands of the tile and a top (all part of `make own-checks` and `make own-checks-compact`) |
| `make path-classes-LEVEL`, `make path-classes-placed-LEVEL`, `make layout-facts`, `make frame-time` | the worst paths of a routed level by class (and of a placed level on estimated wires), the routed outline, pins, supplies, keep-outs and tile rows of the tile and both tops, and the longest frame counted and simulated |

The test command of the project is `bash scripts/ci.sh`; `.ci/run` installs what it needs and
calls it.

The project needs the installed `signoff` command (the sign-off), the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), Verilator,
OpenROAD (pictures and the metal ECO's extraction), KLayout (the GDS merge), Yosys and ABC (the
mutant proofs), the Z3 solver (`z3`, the ECO plan's net proofs), Python 3, and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Documents

- [doc/release.rst](doc/release.rst): the release notes of releases 3.1, 3.0, 2.0, 1.1 and 1.0
- [doc/spec.rst](doc/spec.rst): the specification, with formats, algorithms, budgets, floorplan and sizes
- [doc/interface.rst](doc/interface.rst): what is seen at the ports, and the order of every shared resource
- [doc/integration.rst](doc/integration.rst): notes for the chip team
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run of each
- [doc/testplan.rst](doc/testplan.rst): the testbench runs
- [runs/](runs/): the run table (`runs.csv`) and a record of each run that decided something
