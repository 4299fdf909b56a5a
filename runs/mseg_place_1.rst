Top level, first floorplan and placement
========================================

This run took ``mseg`` from its synthesized netlist through floorplan, scan swap, power grid,
global and detailed placement with ``make timing-top check-top``, in about a minute on 4
threads. The tiles are the placed tile's abstract (LEF and Liberty with ideal clocks). Timing is
at the slow corner in both modes on placement estimates, with 5% derates, 5% on the tiles'
check arcs, 10% on the SRAMs, 30 ps setup and 8 ps hold uncertainty and ideal clocks.

Floorplan
---------

=========================  =============================================================
item                       value
=========================  =============================================================
die and core               885.600 x 177.120 um (5.000:1), 156,857 um2
point macros               u_point_mem0 MY at x 0, u_point_mem1 R0 at 46.656, u_point_mem2
                           MY at 68.688, all at y 5.28
label macro                u_label_mem R0 at (115.344, 67.584)
macro channels             26.3 um between the facing pin edges, 16 um of rows
tiles                      u_tile0 to u_tile7 at y 56.16, x from 203.904 in steps of
                           45.792, channels of 5.184 um, array 203.904 to 565.056
stream pins                in_, rst_n, scan_en, scan_in on M6 at the west edge, y 80.3 to
                           97.6; out_ and scan_out on M4 at the east edge around mid-height
clock pin                  M7, middle of the north edge
=========================  =============================================================

Utilization of each bay at the floorplan, scan flops in (``build/mseg/reports/floorplan.txt``):

==============  ======  ==========  ==========  ===========
bay             cells   cells um2   rows um2    utilization
==============  ======  ==========  ==========  ===========
west            32,239  5,794.6     14,694.1    39.4%
east            4,969   752.5       7,651.6     9.8%
output          1,075   269.3       6,121.3     4.4%
channel_1       182     66.3        2,821.5     2.4%
channel_2       165     60.1        2,821.5     2.1%
seven stages    3-144   1.1-29.4    466.6       0.2-6.3%
==============  ======  ==========  ==========  ===========

The whole die is 25% used (39,258 um2 with the macros). The placed top has 42,126 cells
besides taps: RVT 33,019, LVT 6,327 and SLVT 2,780 (6.6%).

Regions and repair
------------------

The first runs kept the bays' exclusive regions through repair, and setup repair could not
close the top. The placer treats every region as a fence, so each buffer that global placement
or repair added, which belongs to no group, was pushed out of its bay. On the worst path of the
third run a slew buffer of the refit accumulator's enable net was legalized into the west bay,
360 um from its loads::

    load_slew1846 BUFx16f_ASAP7_75t_SL 197532 140400 group west
    _49308_       AO32x1_ASAP7_75t_L   596700 125820 group east

With timing-driven global placement the placer's own buffers went the same way (worst slack
-1,626 ps in its own report), so global placement runs for wire length alone. Joining new
buffers to the region that holds them helped (-297 ps) but left repeaters over the macros with
nowhere legal to go, and in run 5 repair took all its moves back::

    [INFO RSZ-9930] The repair is taken back (WNS -775.508, TNS -376736.6, area +3.5%): timed
    in full, it ended worse than it began.

The regions now hold each bay through global placement and are dropped before the port buffers
and repair. Legalization then moves each cell only a little, and the floorplan check holds
every unit's registers to its bay afterwards (furthest 18.8 um, a forward stage that repair slid
toward the refit accumulator). Moving the long-wire stages so that the step at their busy end
is the shortest, and putting the output formatter in a bay of its own by the out_ pins, came in
the same series. An area price of 20 for setup repair was tried and dropped.

========  ======================================================  =========  ===========  =========
run       change                                                  func WNS   func TNS     shift WNS
========  ======================================================  =========  ===========  =========
1         regions kept through repair                             -400.2     -238,113     +93.0
2         stages by their busy end, output bay                    -863.1     -389,275     -597.4
3         placed buffers join the region that holds them          -297.1     -46,323      -52.0
4         and the nearest region within 25 um                     -540.3     -299,827     -232.8
5         as 4, with an area price of 20 for repair               -593.6     -306,013     -235.6
6         regions dropped after global placement, price 20        +23.6      0            +162.1
7         as 6, default price                                     +45.6      0            +249.9
========  ======================================================  =========  ===========  =========

Slacks are in ps. Run 7 is the committed flow.

Worst paths
-----------

In the functional mode the worst path of each unit now meets, and the design's worst is inside
the triad solver's multiplier:

==============  ===================================  =====================================  =======
unit            start                                end                                    slack
==============  ===================================  =====================================  =======
triad solver    u_multiply_accumulate.held_b[2]      u_multiply_accumulate.product_low[30]  +45.6
SVD unit        u_z[1]                               u_divider.too_wide                     +56.9
refit           g_lane[0].operand_p[1]               g_lane[0].product[27]                  +76.9
stream input    in_data[5] (port)                    remaining[6]                           +85.3
sampler         product[0][11]                       index[10]                              +89.9
sequencer       delay_type[3][0]                     chain_payload[17]                      +111.5
==============  ===================================  =====================================  =======

The stream input decodes ``in_data`` in the cycle that it arrives (type and count into
``ready``, ``mode`` and ``remaining``), and its pins are about 110 um from its registers across
the macro column, so that path is the one most exposed to routing. The shift mode's worst path
is ``rst_n`` to the output formatter's port synchronizer, 850 um away, at +249.9 ps against its
1,000 ps bound.

What was not checked
--------------------

* No clock tree: latencies, skew, the port budgets' reference pins and hold are not those of a
  layout. Hold (+43.5 ps) is with ideal clocks, and the fast corner was not run.
* The scan chains are not stitched: 11,676 SI pins have no driver.
* Wires are placement estimates. The 136 west pins' wires over the macros on M6 and the
  long-wire stages were not routed, so congestion is not known.
* The tiles' views are interim, from the placed tile with ideal clocks, and the SRAMs have a
  typical view only, so every figure on a path into or out of a tile or a macro is an estimate.
* No IR-drop analysis of the grid.
