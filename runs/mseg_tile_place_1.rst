Tile, first placement
=====================

This run took the scoring tile from its RTL through synthesis, floorplan, scan swap, power grid,
global and detailed placement with ``make timing-tile check-tile`` from an empty ``build/``, in
about 10 seconds on 4 threads. Timing is at the slow corner (SS, 0.63 V, 100 C) in both modes on
placement estimates (``estimate_parasitics -placement``), with 5% derates, 30 ps setup and 8 ps
hold uncertainty, scan flops and the RTL's clock gates, and with ideal clocks. Slacks and areas
in ``runs.csv`` are in ps and um2. The synthesis row gives the synthesis estimate of its slack.

Results
-------

=========================  =============================================================
figure                     value
=========================  =============================================================
synthesized cells          9,191 (RVT 7,155, LVT 2,036, SLVT 0), 2,073 registers
synthesis estimate         clock of 1,000 ps met with 2 ps to spare
cell area for the outline  1,543.9 um2, every flop counted as its SDFH twin
outline                    40.608 x 64.800 um (1.596:1), core 2,631.4 um2
utilization                58.7% after the scan swap, 61% placed (port buffers, taps)
placed cells               9,658 (RVT 7,302, LVT 1,948, SLVT 408, so 4.2% SLVT)
func, setup                WNS +45.4 ps, TNS 0
shift, setup               WNS +9,045.4 ps (10 ns period), TNS 0
hold, both modes           -65.8 ps, west inputs only; register paths +66 ps
=========================  =============================================================

``check_floorplan`` passed every item. The worst func path runs from
``rotate_hypothesis[7]`` through a 16x12 product tree (eleven adder stages) to
``g_row[0].g_col[0].stage3_high[20]``, 884 ps of arrival against 930 ps required.

The hold misses are the west inputs' -95 ps budget, which the hold repair after the clock tree
meets with delay cells, as the plan intends. No hold repair has run yet.

Supply pins
-----------

The first run of the check failed both supply items::

    FAIL supply_VDD                   472 pin shapes on M1 M2 M5
    FAIL supply_VSS                   476 pin shapes on M1 M2 M5

The core fills the die, so the M1 and M2 rails end on the die edge, and pdngen made a pin of
every rail end. The power stage now removes every supply pin shape that is not on M5, and the
check reads 8 shapes on M5 for each net.

What was not checked
--------------------

* The clock tree is not built, so latency, skew and the port budgets' reference pins are not yet
  those of a layout, and hold at the fast corner was not run.
* The scan chains are not stitched: 2,074 SI pins have no driver, and the shift mode times only
  the functional paths at 10 ns.
* The Q-output branch of the scan swap (an inverter behind SDFH) did not run, since synthesis
  maps no flop with a Q pin.
* The tile has 9,191 cells against the plan's estimate of 22,000.
