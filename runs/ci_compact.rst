CI with the compact top
=======================

CI now places the compact top as it places the 5:1 top. After the top's early sign-off, three
steps follow: ``make timing-compact`` (the compact through placement from a copy of the top's
synthesized netlist, with its timing in both modes), ``make check-compact`` (the floorplan check,
which also stitches the scan chains) and ``signoff run signoff/mseg_compact.toml --early`` on the
compact's ``3_2_detail_place.def``.

Run
---

We ran ``.ci/run`` in a fresh clone of commit 8e3476f, with an empty build folder, ``HOME`` set to
a new empty folder, ``CI=true``, standard input from ``/dev/null``, the environment cleared but
for ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``TERM`` and ``TMPDIR``, and a copy of the locked files
beside the clone. CI used its default of 8 threads. The run took 13 min 56 s and ended with
``16 passed, 0 failed``:

=================  ======  ======  ===============================================================
step               time    result  last line
=================  ======  ======  ===============================================================
tile_function      136 s   pass    SIGNOFF PARTIAL mseg_tile, 5 passed
top_function       320 s   pass    SIGNOFF PARTIAL mseg, 5 passed
sampler            1 s     pass    1 passed, 0 failed
periods            0 s     pass    check_periods: PASS, 0 mismatches
unit_benches       8 s     pass    unit-benches: 13 passed, 0 failed
tile_place         11 s    pass    the tile through scan stitching
tile_floorplan     0 s     pass    check_floorplan: all passed
tile_placed        2 s     pass    check_placed mseg_tile 3_3_scan_stitch: 0 failed
tile_equiv         7 s     pass    EQUIVALENT (exit 0)
tile_early         30 s    pass    SIGNOFF PARTIAL mseg_tile, 5 passed
top_place          72 s    pass    the tile to its views, the top through placement and timing
top_floorplan      6 s     pass    check_floorplan: all passed
top_early          117 s   pass    SIGNOFF PARTIAL mseg, 5 passed
compact_place      22 s    pass    the compact through placement and timing
compact_floorplan  5 s     pass    check_floorplan: all passed
compact_early      96 s    pass    SIGNOFF PARTIAL mseg_compact, 5 passed
=================  ======  ======  ===============================================================

The compact's steps took 123 s. Its early run judged lock, placement (taps), constrained,
exceptions and sdc, and noted 11,793 scan inputs without a driver, which only an early run on an
unstitched DEF allows. Other sessions shared the machine (a load of about 9 on 15 cores), so the
times are not exact.

Earlier runs
------------

Two earlier runs, made the same way, failed the compact's floorplan step:

========================================  ======  ===========  ============================
scripts and layout                        time    result       compact_floorplan
========================================  ======  ===========  ============================
turn nets held to one net, on main of     742 s   15 passed,   tile_abutment (98 turn nets
commit 7c4f8d6                                    1 failed     buffered), bays
buffers allowed at the turn, on main of   759 s   15 passed,   bays (26.4 um)
commit 9a80058                                    1 failed
commit 8e3476f, the second return stage   836 s   16 passed,   pass
in the collector's corner (commit                 0 failed
8e0b23d)
========================================  ======  ===========  ============================

The first failure was the check's own. It held every pin pair at the turn to one net, while
global placement had left the turn's nets to repair since commit 7cc1943, and 98 of them passed
buffers. The check now lets a turn net reach its partner through buffers alone, and still holds
the pairs in a row to one net. The second failure was the placement's. A register of the second
return stage stood 26.4 um inside the collector's corner (runs: compact top floorplan check on
bad input), and commit 8e0b23d moved that stage into the corner, after which the furthest named
cell stands 5.4 um out of its bay.

Not run
-------

CI proves the tile's stitched netlist against its RTL but no netlist of either top, as before,
so the compact's placed netlist is not proved equal to the RTL here. The compact's scan chains are
stitched only for the floorplan check, and its early run reads the unstitched DEF, as the 5:1
top's does.

Run on the release commit
-------------------------

``.ci/run`` ran once more in a fresh clone of commit da32d61, the last commit before the release
documents, with an empty build folder, ``HOME`` set to a new empty folder and the environment
cleared but for ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``TERM``. It shared the machine with the
release sign-off run, and took 14 min 54 s (894 s) with ``16 passed, 0 failed``. The compact's
three steps passed (its floorplan check: ``check_floorplan: all passed``).
