SLVT share and utilization
==========================

``make check-vt-share`` reads the latest database of each level and counts its logic cells by
threshold flavour, leaving out taps, fill and decap. It ran on the routed tile (``6_final``) and
on the top after its clock tree (``4_1_cts``, commit 4165acd)::

    pass slvt_share_mseg_tile     4.8% of 11387 cells in 6_final (RVT 7446, LVT 3395, SLVT 546), limit 28%
    note utilization_mseg_tile    66.2% in 6_final (cells 1723.9, taps 17.5, macros 0.0 over a core of 2631.4 um2), +8.2 points from the floorplan's 58% start
    pass slvt_share_mseg          6.2% of 49917 cells in 4_1_cts (RVT 32463, LVT 14364, SLVT 3090), limit 28%
    note utilization_mseg         25.4% in 4_1_cts (cells 8014.5, taps 335.7, macros 31563.2 over a core of 156857.5 um2)
    note slvt_share_block         5.3% of 141013 cells, the top's own and eight tiles'
    check_vt_share: all passed

Utilization counts cells, taps and macros (the SRAMs and the eight tiles at the top) over the
core, as sign-off counts it. The tile grew 8.2 points from its 58% floorplan through scan,
hold padding and the clock tree. The specification sets no limit on the final figure, so it is
reported and not judged.

Bad input
---------

A copy of the routed tile database had every second logic cell swapped to its SLVT twin, and the
check ran on a folder that held only that copy (``VT_BUILD=build/own_checks/bad``). It exited 1::

    FAIL slvt_share_mseg_tile     52.4% of 11387 cells in 6_final (RVT 3693, LVT 1728, SLVT 5966), limit 28%
    FAIL slvt_share_mseg          no database of mseg in build/own_checks/bad/mseg
    check_vt_share: 2 failed

So a missing level fails as well. A cell name without a flavour suffix also fails, which no
database has shown yet.
