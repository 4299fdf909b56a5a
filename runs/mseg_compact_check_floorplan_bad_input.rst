Compact top floorplan check on bad input
========================================

``scripts/check_floorplan.tcl`` now holds the compact top to its own floorplan. It takes the
rows from ``tile_rows`` in the level's settings and the outline limit from the ``die_area_um2``
goal of the level's limits file, so the same items judge both tops:

================  ===========================================================================
item              what it holds
================  ===========================================================================
aspect_ratio      the 5:1 top within 3% of its 5:1 slot, a top with tiles in rows at most 3:1
die_area          at most the limits file's ``die_area_um2`` (85,000 um2 for the compact)
macros            SRAMs as on the 5:1 top, tiles of the first row R0 and of the second R180
tile_rows         tiles in chain order, one y a row, the first row west to east, the second
                  back east to west above it
middle_strip      the rows at most the settings' strip (34.56 um) and 3.5 M4 pitches apart,
                  since every turn wire grows with the strip and nothing repairs its slew
tile_channels     channels between neighbours in a row at most 10 um wide
channel_cells     no cell in a channel
keep_outs         no cell within the row halo (5.184 x 5.4 um) of a macro or tile, and a hard
                  placement blockage over every channel
tile_abutment     in a row, each east pin at its partner's y on the facing edge, on the same
                  layer and net. At the turn, tile 3's east pins and tile 4's west pins both at
                  the array's east end, within one M5 pitch (0.048 um) in x, each pair joined
                  by one net or through buffers alone, since repair may buffer the turn
scan_chains       the chains traced from each ``scan_out`` through the stitched DEF and the
                  tile's netlist (``scripts/scan_chain_trace.py``), the longest at most 10%
                  over the shortest
================  ===========================================================================

The bays, pins, supply, routing layer and SLVT items are those of the 5:1 top. Two of them
changed for both tops. The utilization and bay items read every box of a bay's region, since the
compact's west bay is an L of two boxes around the collector's corner. A unit whose bay has no
region now fails the bay item instead of being passed over. A blockage may fall short of its
channel by less than one site (0.054 um), because such a strip holds no cell. The compact's
second row sits half an M5 pitch (0.024 um) east of the first so that its pins stay on the
tracks, while its three blockages were drawn at the first row's x, so each leaves a strip of
0.024 um.

``make check-top`` and ``make check-compact`` now build the stitched stage and need the tile's
``6_final.v``, which the tops' placement already needs for the tile's views.

Good input
----------

On the compact's layout of commit a720d3e (``make check-compact``) every item passed but one::

    pass aspect_ratio                 2.527:1 (447.552 x 177.120 um), limit 3:1
    pass die_area                     79270.4 um2, limit 85000 um2 (signoff/mseg_compact.limits.toml)
    pass tile_rows                    2 rows of 4 from the south: u_tile0 to u_tile3 west to east at
                                      y 4.320, u_tile4 to u_tile7 east to west at y 105.960; 0 faults
    pass middle_strip                 34.680 um between the rows, limit 34.728 um (34.560 um and 3.5
                                      M4 pitches)
    pass keep_outs                    0 cells within 5.184 x 5.400 um of a macro or tile; 6 of 6
                                      channels under a hard blockage (3 short of their channel by
                                      0.024 um, under a site)
    pass tile_abutment                6 pairs of tiles in the rows with 678 chain pins; u_tile3 to
                                      u_tile4 across the east end, 113 pins within 0.024 um in x,
                                      38.7 to 167.7 um apart in y; 0 faults
    FAIL bays                         11890 named cells, furthest 26.1 um out of its bay, 1 beyond
                                      22 um or without a region {u_return_pipe1.data_out\[55\]$_DFF_P_
                                      26.1 um out of west}
    pass scan_chains                  4 chains of 7091, 7093, 7092, 7101 flops in
                                      3_3_scan_stitch.def, the longest 0.14% over the shortest
    check_floorplan: 1 failed

On the placement of commit 7c4f8d6, in which global placement leaves the turn's nets to
repair, the result was the same but for the turn, where 98 of the 113 nets now pass one to
three buffers::

    pass tile_abutment                6 pairs of tiles in the rows with 678 chain pins; u_tile3 to
                                      u_tile4 across the east end, 113 pins within 0.024 um in x,
                                      38.7 to 167.7 um apart in y, 98 nets buffered (at most 3
                                      buffers); 0 faults
    FAIL bays                         11890 named cells, furthest 26.4 um out of its bay, 1 beyond
                                      22 um or without a region {u_return_pipe1.data_out\[55\]$_DFF_P_
                                      26.4 um out of west}

The failing register of ``u_return_pipe1``, which the compact's settings put in the west bay,
stood at (214.866, 132.840) um in commit a720d3e's layout, in the middle of the east bay, the
collector's corner. It was there already after global placement (3_1_global_place, 215.129 um), as
were 24 more cells of the west group, two of them registers. The west region is the L of the west
bay's boxes around the exclusive east box, and the global placer let cells of the L into that box.
Commit 8e0b23d then moved that stage into the collector's corner, and the compact passed every
item, the furthest named cell 5.4 um out of its bay (runs: CI with the compact top). The 5:1 top
passed every item on the same script (furthest 15.8 um, 7 channels, 791 chain pins, chains of
7,092 to 7,101 flops).

Bad input
---------

Each damaged copy of a placed or stitched DEF went in through ``PLACED_DEF`` or
``STITCHED_DEF``, with the rest of the level as built, and each run exited 1. The last row damaged
the placement of commit 7c4f8d6 and the others the layout of commit a720d3e. The row before it
read that layout unchanged under the 5:1 top's settings, as a settings file with the wrong rows
and orientations. The bays item failed in every run, as on the good input, and is left out of
the table.

=====================================  ======================================================
input                                  items that failed
=====================================  ======================================================
die 480 um wide (85,017.6 um2)         die_area; stream_pins and clock_pin, since the east
                                       pins and the clock pin stay where they were placed
die 540 um wide (3.049:1)              aspect_ratio, die_area, stream_pins, clock_pin
``u_tile5`` at R0                      macros (u_tile5 at R0, not R180), tile_abutment (226
                                       pins no longer facing tiles 4 and 6)
``u_tile6`` and ``u_tile7`` swapped    tile_rows (row 1 out of chain order), tile_channels
                                       (51.840 um from tile 5 to tile 6), keep_outs (one
                                       channel open), tile_abutment
tiles 4 to 7 2.16 um north             middle_strip (36.840 um), keep_outs (the north row's
                                       three channels open)
``u_tile4`` 1.08 um east               tile_abutment (the turn's 113 pins 1.104 um apart in
                                       x), keep_outs (300 end caps within the halo)
one cell by ``u_point_mem1``, one in   channel_cells, keep_outs (``_43253_`` by the macro,
the channel of tiles 5 and 6           ``_43254_`` by tile 5)
stitched DEF, a flop of chain 1        scan_chains (chains of 7,091, 5,713, 7,092 and 7,101
halfway along the west bay fed from    flops, 24.30% over)
the chain's first scan input
the 5:1 top's settings                 aspect_ratio, macros (tiles 4 to 7 at R180, not R0),
(``LEVEL=mseg``, with the compact's    tile_rows, tile_channels (-41.448 um from tile 3 to
DEFs)                                  tile 4), tile_abutment, bays (79 cells of stages that
                                       the 5:1 top has and the compact does not)
the buffer on the turn net of          tile_abutment (u_tile3/east_inlier[0] and
``east_inlier[0]`` made an inverter    u_tile4/west_inlier[0] on different nets, 97 nets
                                       buffered)
=====================================  ======================================================

Some lines of these runs::

    FAIL aspect_ratio                 3.049:1 (540.000 x 177.120 um), limit 3:1
    FAIL die_area                     95644.8 um2, limit 85000 um2 (signoff/mseg_compact.limits.toml)
    FAIL macros                       12 macros, 1 faults {u_tile5 R0, not R180}
    FAIL tile_abutment                ... 113 faults {u_tile3/east_inlier[0] and u_tile4/west_inlier[0]
                                      1.104 um apart in x, at the east end} ...
    FAIL scan_chains                  4 chains of 7091, 5713, 7092, 7101 flops in chain1_short.def,
                                      the longest 24.30% over the shortest, limit 10%

The utilization, tile routing, stream track, macro supply, routing layer, supply pin and SLVT
items were not driven to fail on the compact. They are the 5:1 top's and the tile's, and failed
in their own runs on bad input (runs: floorplan check on bad input, and top floorplan check and
tile LEF pin check on bad input).
