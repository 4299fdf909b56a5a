Tile sign-off after the library and stitch fixes
================================================

The layout stages had read the fast corner's RVT SIMPLE cells from the newer of the kit's two
files (the first match of an unsorted search), while sign-off reads the older one, the stitch
stage left the supplies of its 24 buffers, latches and gates unconnected until the final stage,
and the tile's Liberty views were written without the extracted wires. All three are fixed at
commit 4ca23be. The tile was then rebuilt from its floorplan to GDS and views (``make gds-tile
views-tile``, 46 s on 8 threads) and signed off again with ``make signoff-tile``, which runs
``signoff run signoff/mseg_tile.toml -j 8 --out build/signoff_runs/tile_full`` and the tile's
own checks.

::

    PASS  slack        30 of 30 items passed, 38 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mseg_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

=========================  ===============  ===============
figure                     13fddb5          4ca23be
=========================  ===============  ===============
setup slack, func SS       +4.3 ps          +4.3 ps
hold slack, func FF        +2.7 ps          +2.7 ps
clock insertion / skew SS  168.0 / 21.4 ps  168.0 / 21.4 ps
power at the workload      2.51 mW          2.51 mW
static drop                0.15%            0.15%
placed cells               11,387           11,387
=========================  ===============  ===============

The figures did not move, so the older fast library changed no repair decision here. The own
checks passed: insertion and skew at SS and FF, 113 aligned pin pairs in the LEF, and the scan
shift through all four chains (518, 518, 518 and 519 flops) with SS and FF delays. The margins
stay thin: both worst paths are west inputs, where hold-delay cells meet the -95 ps budget.
