Tile, whole sign-off
====================

``signoff run signoff/mseg_tile.toml -j 8 --out build/signoff_runs/tile_full`` ran on the routed
tile of ``runs/mseg_tile_route_1.rst`` (commit cbe06b2 for the configuration), in about ten
minutes. Every check ran. The verdict was a fail on two items::

    FAIL  structure    6 of 7 items passed, 30 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": west_inlier[7]
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mseg_tile: run once with --record, and commit it
    SIGNOFF FAIL mseg_tile (not signed off): 25 passed; failed: structure, record; ...

``west_inlier[7]`` is unread by design. The inlier vector moves up one place in each tile, so its
top bit leaves the chain at the tile's input. The pin stays so that every east pin has its west
partner for abutment, and the sign-off configuration now lists it under ``[[allow]]`` with that
reason. The second failure only asked for the figures of a first run.

The tile was then rebuilt with ``make gds-tile`` at commit 13fddb5, which changed the logging of
global routing alone and gave the same layout, and the run was repeated with ``--record``::

    PASS  structure    7 of 7 items passed, 47 s
            note: latches that are listed: 4
            note: unread inputs that are listed: 1
    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed, 456 s
            note: 10550 markers lie in 9 rules that stock blocks break too, and are not judged
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mseg_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

``runs/signoff.csv`` holds the figures of this run for the ``record`` check of later runs.

Figures
-------

================================  ==========================================
figure                            value
================================  ==========================================
setup slack                       +4.3 ps (func, SS, ``west_payload[3]``)
hold slack                        +2.7 ps (FF, ``west_valid``, both modes)
shift setup slack                 +4,176.7 ps at SS
clock latency, skew               159.0 ps at SS, 12.7 ps
clock slew at the registers       29.8 ps at TT
port skew                         8.2 ps
cell area, utilization            1,723.9 um2, 66.2%
power, static drop                2.51 mW on the workload, 0.15% (1.08 mV)
router markers, DRC, LVS          0, 0 beyond the stock rules, passed
================================  ==========================================

The tile's own checks passed on the same layout: ``make check-clock-tile`` (168.0 ps insertion
and 21.4 ps skew at SS), ``make scan-shift-tile`` (all four chains at SS and FF delays) and
``make check-pins-tile`` (113 pairs on the routed tile's LEF).

Notes and open points
---------------------

* Both slacks are thin and sit on west inputs, whose window between hold at FF and setup at SS
  is set by the input budgets and the on-chip variation of the tree.
* The ``rtl`` check rests on 20,000 random cycles for 491 of 6,328 compare points in the 16x12
  product trees, as its note says.
* Three mutants survived, all in the clock gate wrapper. The check passed, but at a release only
  the design's own bench counts, and the run notes 76.7% of the mutants over all modules caught
  by it, under the bar of 26 in 30.
