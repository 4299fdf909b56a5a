# cutia-mseg

cutia-mseg is the rigid-motion segmenter of a stereo camera SoC. It takes up to 2,048 tracked 3D
point pairs of a frame on a 128-bit stream, groups them by RANSAC into at most eight rigidly
moving objects, and sends each object's motion and inlier count and a 4-bit label for every
point on a 64-bit stream. Eight identical scoring tiles, hardened once as `mseg_tile`, score
eight hypotheses against one point pair a cycle. The top level `mseg` holds the stream units,
the sampler, the triad solver, the refit accumulator and SVD unit, four SRAM macros and the
tiles. It is built in ASAP7 at 1.0 GHz.

![placed top level](runs/mseg_placed.png)

The picture shows the placed top: the point and label macros and the west bay on the left, the
eight tiles in one row, and the east bay on the right (`make picture-top`). The routed tile is
in [runs/mseg_tile_layout.png](runs/mseg_tile_layout.png).

## Status

The tile is routed to GDS and its whole sign-off run gives **SIGNOFF PASS**. The top level is
placed on its floorplan within its timing target; its clock tree, routing, GDS and sign-off are
not done yet, so **the block as a whole is not signed off**. The RTL is not frozen.

## Targets and measured results

Figures name the run record in `runs/` that gave them, and the commit of the layout.

| target | limit | tile (`mseg_tile`) | top (`mseg`) |
|---|---|---|---|
| setup at SS, 1.0 GHz, func | slack >= 0 | +4.3 ps, sign-off (mseg_tile_signoff_1, 13fddb5) | +45.6 ps placed, ideal clocks (mseg_place_1, 44633fc) |
| hold at FF | slack >= 0 | +2.7 ps, sign-off (mseg_tile_signoff_1) | not routed |
| shift mode, 100 MHz | slack >= 0 | +4,176.7 ps, sign-off | +249.9 ps placed |
| clock insertion / skew | tile 350 / 80 ps; top 595 / 100 ps | 168.0 / 21.4 ps at SS (mseg_tile_route_1) | no tree yet |
| tile clock pins at the top | within 10 ps | - | no tree yet |
| tile latency | fixed, at most 10 cycles | 8 cycles by design; own check not run yet | - |
| SLVT share | at most 28% of cells | 4.8% (mseg_tile_route_1) | 6.6% placed (mseg_place_1) |
| static IR drop | 1.0% tile, 2.0% top | 0.15% (mseg_tile_signoff_1) | not run |
| tile outline | 58% start, 1.6:1 | 58.7%, 40.608 x 64.800 um (mseg_tile_place_1) | - |
| top outline | about 5:1, channels <= 10 um | - | 885.6 x 177.1 um, 5.2 um channels (mseg_place_1) |
| scoring pass, 2,048 points | at most 2,200 cycles | 2,156 cycles, workload run | same bench |
| cells (estimate; locked ceiling) | tile 22,000 (44,000); top 16,000 (32,000) | 9,191 synthesized | 39,207 synthesized (mseg_sizes); sign-off allows 48,000 |
| model-to-flat slack | within 10 ps | not measured yet | not measured yet |
| scan chains | 4, balanced within 10% | 518 to 519 flops, shift simulation passes | not stitched |

## What is closed and what is open

Closed: the specification and reference model, the full-size RTL of every unit, the
self-checking testbench (ten runs, bit-exact against the model, passing at both levels), mutants
at both levels (with the single-tile bench at the tile), coverage over 99% of lines and branches,
the placed floorplans of both levels, the tile's clock tree, routing, GDS, hand-off views and
whole sign-off.

Open: the top level's scan stitch, clock tree, routing, GDS and sign-off; the flat timing
across the hierarchy and the model-to-flat comparison; the tile latency and four-state
simulation scripts; RTL freeze. At a release only the tile's own bench counts for its mutants,
and it catches 23 of 30 (runs/mseg_tile_mutants.rst). Items that fail stand in
`signoff/pending` with their figures.

## Building

Everything is rebuilt from committed files into `build/`.

| command | result |
|---|---|
| `bash scripts/ci.sh` | the landing checks: function of both levels, the tile through placement, equivalence, early sign-off, floorplan checks |
| `make place-tile`, `make gds-tile`, `make views-tile` | the tile through placement, to GDS, and its LEF and Liberty at SS, TT and FF |
| `make signoff-tile` | the tile's whole sign-off and its own checks (clock, pins, scan shift) |
| `make place-top`, `make timing-top`, `make check-top` | the top through placement, its timing and its floorplan check |
| `make sizes-top` | the top's cell count at each refit lane count |

The test command of the project is `bash scripts/ci.sh`; `.ci/run` installs what it needs and
calls it.

The project needs the installed `signoff` command (the sign-off), the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), Verilator,
OpenROAD and KLayout (pictures and the GDS merge), Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with formats, algorithms, budgets, floorplan and sizes
- [doc/interface.rst](doc/interface.rst): what is seen at the ports, and the order of every shared resource
- [doc/integration.rst](doc/integration.rst): notes for the chip team
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run of each
- [doc/testplan.rst](doc/testplan.rst): the testbench runs
- [runs/](runs/): the run table (`runs.csv`) and a record of each run that decided something
