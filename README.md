# cutia-mseg

cutia-mseg is the rigid-motion segmenter of a stereo camera SoC. It takes up to 2,048 tracked 3D
point pairs of a frame on a 128-bit stream, groups them by RANSAC into at most eight rigidly
moving objects, and sends each object's motion and inlier count and a 4-bit label for every
point on a 64-bit stream, with the frame's 5-bit tag and two error flags in its header. Eight
identical scoring tiles, hardened once as `mseg_tile`, score eight hypotheses against one point
pair a cycle. The top level `mseg` holds the stream units, the sampler, the triad solver, the
refit accumulator and SVD unit, four SRAM macros and the tiles. It is built in ASAP7 at 1.2 GHz
(833 ps). The top comes in two layouts from one netlist: the 5:1 top `mseg` and the compact top
`mseg_compact`, which fits the same design into 79,270 um2 (at most 85,000).

![routed compact top level](runs/mseg_compact_layout.png)

The picture shows the routed compact top of release 4.1, with its supply grid hidden and its
signal wires in grey (`make runs/mseg_compact_layout.png`). The three point macros (P0 to P2)
and the label macro (L) are teal at the west edge, and the west bay's logic lies between them and
the eight olive tiles. Tiles 0 to 3 stand in the south row from west to east, and tiles 4 to 7
return west in the north row, rotated by 180 degrees, so that the chain turns at the east end
and tile 7 ends beside the collector and refit accumulator. The strip between the rows carries
the tiles' clock trunk and the long-wire stages to the stream output at the east edge. The units
are coloured as follows: stream input cyan, point store magenta, sequencer yellow, sampler
orange, triad solver red, SVD unit green, collector pink, refit accumulator blue, stream output
turquoise and long-wire stages brown. Synthesis keeps a unit's name on its registers only, so
every other cell is drawn in the unit of most of the cells that it connects to. Each white cross
is a spare island. The 5:1 top of the same release is
[runs/mseg_layout.png](runs/mseg_layout.png), and the routed tile
[runs/mseg_tile_layout.png](runs/mseg_tile_layout.png).

## Status

**Release 4.1: the SVD unit returns a proper rotation for any sums, and the stream input is
closed by the central reset synchronizer.** Nothing changes at the ports: pins, beat formats,
cycles, budgets and the reset edges with no skew are release 4.0's.

- **SVD.** The normalizations also shift small values up, so inliers on a line, within a unit
  or two of one, or on two positions get a proper rotation (specification, SVD arithmetic;
  runs/svd_normalization.rst). Release 4.0 gave such sets an R with a determinant up to 2.0. The
  accuracy study's figures and the SVD's 3,118 cycles are unchanged.
- **Reset.** `in_ready` is gated by the central synchronizer's output, which is the west bay's
  reset, so no input beat is taken while the west bay is in reset, for any skew of `rst_n` that
  the constraints allow (interface, Reset; runs/reset_port_close.rst). `out_valid` keeps the east
  port's own synchronizer and falls at an edge from 1 to 5, before the east bay's reset at edge 11.
- **The tile** is release 4.0's (and 3.1's) layout, with the same DEF checksum.
- **Both tops** are laid out again from the new RTL, with the same outlines, pins, straps, macro
  places and tile rows. The output port's reset synchronizer is now held in its bay through setup
  repair. No ECO or metal change was used, so the ECO scripts stay in the tree outside the build
  and CI, and ECO 2 runs from commit 6b6f3bf as before.
- **Sign-off.** In a fresh clone of commit 6d21c73 built into an empty folder, `make signoff
  SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for the tile (28), the 5:1 top (30) and the
  compact top (30), all with `"release": true`, and every own check of each level passed (313
  `pass` lines, no `FAIL`), in 3 h 0 min 1 s. The three final DEFs equal the layouts that
  runs/signoff.csv records, by checksum (runs/release_4_1.rst).

Earlier releases are rebuilt from their own commits (doc/release.rst): release 4.0 from commit
3226f37, release 3.1 from commit 6b6f3bf (`make signoff` for the base, then `make eco gds-eco
signoff-eco ECO_PATCH=eco/eco2.patch ECO_NAME=eco2` for ECO 2, as runs/release_3_1.rst gives),
release 3.0 at 1.2 GHz from commit 323c51c, release 2.0 at 1.0 GHz from commit 0d77a52,
release 1.1 (ECO 1 on release 1.0's routed top) from commit db937fd, and release 1.0 (`make
handoff-1.0` there) from commit c296259.

## Targets and measured results

The columns of release 4.1 come from the release run on commit 6d21c73 and its own checks
(runs/release_4_1.rst), those of release 4.0 from its release run on commit 3226f37
(runs/release_4_0.rst). The tile's figures are the same in both. Figures of the tops rest on the
SRAM macros' typical views (with a 10% derate) and their stated power, so they are estimates
there.

| target | limit | tile (release 3.1's layout) | 5:1 top 4.0 | 5:1 top 4.1 | compact 4.0 | compact 4.1 |
|---|---|---|---|---|---|---|
| functional clock | 1.2 GHz (833 ps) | 833 ps | 833 ps | 833 ps | 833 ps | 833 ps |
| setup at SS, func | slack >= 0 | +52.7 ps | +63.7 ps | +67.5 ps | +26.4 ps | +26.6 ps |
| hold at FF | slack >= 0; stream inputs 10 ps | +7.8 ps | +11.0 ps | +9.1 ps | +10.8 ps | +10.9 ps |
| shift mode, 100 MHz, setup at SS | slack >= 0 | +4,857.7 ps | +452.1 ps | +432.1 ps | +315.6 ps | +392.3 ps |
| SRAM macro input pins, setup at SS / hold at FF | 20 ps / 10 ps | - | 323.9 / 34.8 ps | 329.2 / 35.0 ps | 153.9 / 43.5 ps | 199.6 / 30.3 ps |
| clock insertion / skew at SS | tile 350 / 80 ps; top 595 / 100 ps, tiles' flops included; top skew goal 70 ps | 169.1 / 15.2 ps | 350.2 / 41.5 ps | 383.1 / 37.0 ps | 307.1 / 56.7 ps | 297.6 / 52.8 ps |
| tile clock pins at the top, SS / FF | within 10 ps | - | 0.6 / 0.6 ps | 0.7 / 0.7 ps | 0.4 / 0.4 ps | 0.4 / 0.4 ps |
| SLVT share | at most 28% of cells | 20.3% | 6.6% | 7.2% | 5.7% | 7.6% |
| static IR drop, VDD | 1.0% tile, 2.0% top | 0.20% | 0.92% | 0.92% | 0.76% | 0.76% |
| power at TT on the workload | tile 3.19 mW, top 58.9 mW | 2.906 mW | 56.94 mW | 57.42 mW | 56.20 mW | 56.09 mW |
| energy per cycle | at most 15% over 2.0 (2.31 and 48.2 pJ) | 2.42 pJ | 47.4 pJ | 47.8 pJ | 46.8 pJ | 46.7 pJ |
| outline | tile 2,777 um2; 5:1 top 156,860 um2; compact 85,000 um2 and 3:1 | 2,777.0 um2 | 156,857.5 um2 | 156,857.5 um2 | 79,270.4 um2, 2.53:1 | 79,270.4 um2, 2.53:1 |
| cell area, routed | - | 1,751.5 um2 | 8,216.4 um2 | 8,266.5 um2 | 8,990.3 um2 | 8,943.3 um2 |
| logic cells, synthesized | - | 9,745 | 40,793 | 40,844 | 40,793 | 40,844 (the same netlist) |
| spare islands, worst reach, share | 15 um tile, 30 um top; at most 3% | 14, 12.96 um, 1.23% | 153, 27.65 um, 2.82% | 153, 27.81 um, 2.80% | 81, 27.65 um, 1.37% | 85, 27.00 um, 1.45% |
| scoring pass, 2,048 points | at most 2,200 cycles | 2,157 | 2,157 | 2,157 | 2,157 | 2,157 |
| model against flat, setup / hold | within 10 ps | - | 7.7 / 0.3 ps | 7.6 / 0.4 ps | 7.7 / 0.5 ps | 7.8 / 0.5 ps |
| flat timing across tile boundaries | slack >= 0 | - | into tile 0 +169.7 ps, tile 7 out +104.8 ps, abutments hold +142.8 ps, tile 7 out hold +29.0 ps | into tile 0 +174.8 ps, tile 7 out +92.5 ps, abutments hold +143.1 ps, tile 7 out hold +34.1 ps | into tile 0 +195.7 ps, turn +94.6 ps, tile 7 out +59.7 ps, turn hold +161.5 ps, tile 7 out hold +46.1 ps | into tile 0 +150.7 ps, turn +90.3 ps, tile 7 out +90.7 ps, turn hold +172.3 ps, tile 7 out hold +33.7 ps |
| scan chains | 4, within 10%; shift at SS and FF | 518 to 519 | 7,091 to 7,101, shift passes | 7,092 to 7,102, shift passes | 7,091 to 7,101, shift passes | 7,092 to 7,101, shift passes |
| mutants, by the top-level bench alone | 85% of 30, 70% of 20 in control | 29 of 30, 15 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 |
| coverage, lines / branches | 90% | 100% / 100% | 100% / 99.5% | 100% / 99.5% | 100% / 99.5% | 100% / 99.5% |

Energy per cycle is power times the 833 ps period at the same workload. The goals on power stand
in the sign-off configurations with their reasons.

## What is closed and what is open

Closed in release 4.1: a proper rotation from the SVD for any sums, with the top-level case
`collinear` and 800 unit sets on a line, near a line and on two positions that failed on release
4.0's RTL (runs/svd_normalization.rst); the stream input closed at exactly the edges at which the
west bay is in reset, with the unit bench `reset_skew` that failed on release 4.0's RTL
(runs/reset_port_close.rst); the true reset edges in the specification, the interface page and
the constraints; the output port's reset synchronizer held in its bay, which the floorplan check
had failed on the first layout of the new RTL (runs/release_4_1.rst); `make record` from an
empty build. `tb/pending` holds the locked row `*` alone.

Open, none of which fails a check:

- `out_valid` still closes through the east port's own synchronizer, so with skew on `rst_n` it
  can fall up to two edges later (or earlier) than `in_ready`. The east bay runs until edge 11,
  so no beat is lost, but the east edge is not tied to the central synchronizer, since the
  central net cannot reach the east port within its budget. The reset bench models
  metastability as a whole-cycle offset only.
- The 5:1 top's clock tree came out deeper than release 4.0's (insertion 383.1 against
  350.2 ps at SS, 806 clock buffers against 791 at the tree step), and its power rose by 0.48 mW
  to 57.42 mW, within the 58.9 mW goal. The cause was not traced further.
- The compact's stream input registers stand about 90 um north of their pins, beyond the point
  macros, and the input paths run around them. The first layout of the new RTL met setup by only
  +6.8 ps there; the released one keeps +26.6 ps.
- The compact's tiles are clocked 23 to 28 ps after the middle of its own flops (R5-1), and a
  delay ahead of the register tree cost 12.8 ps of setup, so it was not kept
  (runs/mseg_compact_closure.rst). The compact's skew is within its goal.
- `out_ready` keeps its hold cells, since its input delay refers to a register's clock pin that
  shares no common path with the capture register (runs/stream_port_clock.rst).
- The long-wire stages stay in the compact, where they buy no timing: 355 registers, 129.4 um2
  and 0.50 mW, and a cycle on each way (runs/mseg_compact_closure.rst).
- Global placement holds a bay region of two boxes to their bounding box, so the compact's
  second return stage moved into the collector's corner; another L-shaped bay would need the
  same care.
- No ECO has used a spare flop yet, since the metal stage refuses a patch that adds registers
  (R4-3). Mutant survivor 6 stays open (runs/mutant_survivors.rst).
- The SRAM macros have typical views only, so every figure at an SRAM pin is an estimate.
- The top's scan shift loads each chain in full and checks 256 bits out of it, since a full
  unload takes about 50 minutes a corner (runs/scan_shift_top.rst).
- The 3:1 bound on the compact's outline stands in the floorplan check, not in its locked
  limits, which give the area alone.
- The installed sign-off command (1.6d) measures the tile's wire as 41,563 um and its IR drop as
  0.20%, where release 4.0's record and README give 41,399 um and 0.18%, on the same DEF.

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
| `make record` | the recorded figures of each level's routed layout into runs/signoff.csv (one `--record` run a level over the groups that give them) and the layouts' DEF checksums into runs/signoff_layouts.sha256, which a release run's layouts must equal |
| `make spare-density` | the spare two-input functions within 30 um of each group of control registers (scripts/spare_groups.txt) |
| `make handoff` | release 4.1's hand-off views of the tile, the 5:1 top and the compact top (GDS, LEF and Liberty of the tile, netlist, parasitics and stand-alone constraints of each level), listed with sizes and checksums in `build/handoff.txt` |
| `make eco ECO_PATCH=... [ECO_NAME=...] [ECO_START=...]`, `make gds-eco`, `make signoff-eco`, `make own-checks-eco` | a functional ECO on the routed top (`ECO_STAGE=metal` maps it onto the spares with wires alone), its GDS, its sign-off (`ECO_CONFIG`) and the own checks on its layout; release 3.1's ECO 2 is rebuilt this way from commit 6b6f3bf |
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

- [doc/release.rst](doc/release.rst): the release notes of releases 4.1, 4.0, 3.1, 3.0, 2.0, 1.1 and 1.0
- [doc/spec.rst](doc/spec.rst): the specification, with formats, algorithms, budgets, floorplan and sizes
- [doc/interface.rst](doc/interface.rst): what is seen at the ports, and the order of every shared resource
- [doc/integration.rst](doc/integration.rst): notes for the chip team
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run of each
- [doc/testplan.rst](doc/testplan.rst): the testbench runs
- [runs/](runs/): the run table (`runs.csv`) and a record of each run that decided something
