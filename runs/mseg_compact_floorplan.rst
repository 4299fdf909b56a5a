Compact top, floorplan
======================

The specification derives the compact top's floorplan in its section Compact derivative. This
record gives the runs behind the figures. The floorplan stage reads the same synthesized netlist
as the 5:1 top (``build/mseg_compact/1_synth.v`` is a copy of ``build/mseg/1_synth.v``) and the
settings of ``flow/mseg_compact.tcl``, which source the 5:1 top's and change the floorplan
alone.

Floorplan report
----------------

``make place-compact`` on commit 7cc1943, working build, 8 threads
(``build/mseg_compact/reports/floorplan.txt``)::

    cell_area_um2 7270.77
    die_um 447.552 x 177.120
    core_area_um2 79270.41
    array_um 226.368 to 407.808, tile rows at y 4.320, 105.960
    aspect 2.527:1
    bay channel_1  cells    182  area_um2     66.3  rows_um2   2821.5  utilization 0.024
    bay channel_2  cells    165  area_um2     60.1  rows_um2   2821.5  utilization 0.021
    bay west       cells  33813  area_um2   5968.0  rows_um2  15803.6  utilization 0.378
    bay east       cells   5159  area_um2    800.0  rows_um2   2869.3  utilization 0.279
    bay output     cells   1062  area_um2    269.7  rows_um2   6117.1  utilization 0.044
    bay return_1   cells     72  area_um2     26.2  rows_um2    466.6  utilization 0.056
    bay label_1    cells    134  area_um2     27.7  rows_um2    466.6  utilization 0.059
    bay label_2    cells    136  area_um2     27.8  rows_um2    466.6  utilization 0.059
    bay label_3    cells     70  area_um2     24.9  rows_um2    466.6  utilization 0.053

The bay ``east`` is the collector box at the west bay's north-east corner, beside tile 7. The
tiles stand at (x, y, orientation)::

    u_tile0 226.368   4.320 R0      u_tile7 226.392 105.960 R180
    u_tile1 273.024   4.320 R0      u_tile6 273.048 105.960 R180
    u_tile2 319.680   4.320 R0      u_tile5 319.704 105.960 R180
    u_tile3 366.336   4.320 R0      u_tile4 366.360 105.960 R180

Against the goal
----------------

=========================  ==================  ==================  =====================
figure                     5:1 top             compact top         goal
=========================  ==================  ==================  =====================
die, um                    885.600 x 177.120   447.552 x 177.120
area, um2                  156,858             79,270 (50.5%)      at most 85,000
aspect                     5.00:1              2.53:1              at most 3:1
tile channels, um          5.184               5.184               at most 10
west bay logic, um         75.0                97.2
middle strip, um           none                34.56 (+0.12)
=========================  ==================  ==================  =====================

The area is read from the floorplan report. The sign-off run of the first routed compact layout
(``signoff run signoff/mseg_compact.toml`` on commit 368721a's working build, folder
``compact_w1``) read ``die_area_um2=79270`` and passed its goal.

Ways between units
------------------

``python3 scripts/unit_distances.py DEF UNIT...`` on the routed layouts of commit a720d3e's flow
(the 5:1 top and the compact top's second layout), between register centroids:

=========================================================  ========  ========
way                                                        5:1 um    compact
=========================================================  ========  ========
collector, return stages 0 and 1, sequencer                512.3     191.5
refit accumulator, return stages 0 and 1, SVD unit         452.5     175.6
sequencer, label stages 0 to 2, output formatter           741.2     277.3
longest hop on the beats' way                              215.7     103.9
=========================================================  ========  ========

The refit results that travelled about 500 um back to the solver in the 5:1 top travel 176 um in
the compact, through the same two stages.
