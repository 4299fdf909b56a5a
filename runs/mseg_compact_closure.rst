Compact top, closure
====================

The compact top went from its first placement (runs/mseg_compact_place_1.rst) to the layout
that runs/signoff.csv records in the runs below, each ``make gds-compact`` on the working build at
8 threads. Setup is at SS and hold at FF, from the route stage's report on extracted wires
(``build/mseg_compact/reports/final.txt``) unless a sign-off run is named.

=====  ==========  ================================================  =================  =======
run    commit      change                                            setup / hold, ps   DRC
=====  ==========  ================================================  =================  =======
1      a720d3e     first placement                                   -183.3 / +13.4 at  -
                                                                     global route
2      a720d3e     first return and reset stage in a box of its      -1.2 / +11.4 at    -
                   own in the middle strip                           global route
3      a720d3e     the trunk keeps its wires when it has no delay    +25.0 / +10.6      4
                   cell to drop
4      a720d3e     north row two M4 pitches higher                   +31.5 / +9.6       0
5      00d835f     spare islands at the control registers            +22.2 / +13.4 at   0
                   (82 islands)                                      sign-off, slew
                                                                     330 ps at the turn
6      7cc1943     the turn's nets left to repair                    -52.0 / +12.8 at   -
                                                                     global route
7      9a80058     stream port registers on branches of their own    +48.3 / +11.6      0
8      8e0b23d     second return stage in the collector's corner     +22.0 / +10.8      0
=====  ==========  ================================================  =================  =======

Run 3's routed layout had lost the clock port's wires: at the route stage the trunk read the
tiles' flops 28.4 ps after the top's and asked for one delay cell fewer, with none to drop, and
the balancing step had already destroyed the port net's wiring, so extraction stopped on an
open ``clk``. The step now leaves the trunk alone in that case. The four shorts of run 3 and the
row's move are in the specification's section Compact derivative (Rows of tiles).

Run 4 was signed off once (``signoff run signoff/mseg_compact.toml``, folder ``compact_w1``,
28 min 55 s): 28 checks passed, among them drc, lvs, ir (0.764% on VDD), electrical (worst
slew 282 ps at the turn) and clocks. It failed ``levels``, because the tile's report predated the
ECO 2 RTL in the sequencer, and ``record``, which had no rows yet. Its figures were setup
+34.1 ps, hold +10.7 ps and 55.92 mW.

Runs 5 and 6. Run 5 was timed with ``signoff run signoff/mseg_compact.toml --only
placement,timing,power`` on its own build. The revised spare islands moved the stream ports' reference 18 ps later and gave
``in_data[3]`` three hold cells (setup +22.2 ps at sign-off). On that layout the four scan nets
of the turn (170 to 177 um) reached 330 ps of slew at ``u_tile4/west_scan_in[0]`` against the
library's 320 ps, since global placement held every net between tiles from repair. From run 6
it holds only the nets whose pins face each other across a channel, and repair buffers the
turn. Global routing then missed by 52 ps on ``in_data[123]`` and ``[119]``, whose capture
registers were clocked 56 ps before the ports' reference.

Run 7 takes the stream port registers onto branches that track the ports' reference at SS and
FF (runs/stream_port_clock.rst). The compact's port registers then lay within -17.3 to +13.7 ps
of the mean at SS, with 10 hold cells on the stream ports.

Run 8. The floorplan check failed its bay item on run 7: one register of
``u_return_pipe1`` stood 26.4 um inside the collector's corner, because global placement held
the west bay's region of two boxes only to their bounding box. The stage now belongs to the
corner, where its wires to the collector are short, and every floorplan item passes. The worst
path moved into the triad solver's square root (``u_isqrt.root[0]``, +22.0 ps in the flow and
+26.4 ps at sign-off), with no port path among the worst five.

Run 8 is the recorded layout (``make record``'s groups: setup +26.4 ps, hold +10.8 ps,
56.20 mW, 8,990 um2 of cells). Its own checks (``make own-checks-compact``, 37 min 12 s) printed
157 ``pass`` lines and no ``FAIL``: the floorplan check, spares, SLVT share, flat timing across
every tile boundary with the turn, model against flat, clock (insertion 307.1 ps and skew
56.7 ps at SS, tiles' clock pins within 0.4 ps), SRAM pins, scan shift at SS and FF and the
hand-off constraints.

Tiles late on the tree
----------------------

The trunk brings the tiles' flops 23 to 28 ps after the middle of the top's own flops, and it
has no delay cell that it could drop (design review R5-1). A delay cell ahead of the register
tree's root was tried at the tree stage: one cell brought the tiles to 4.9 ps of the top's
flops, but on the layout of run 7 setup fell from +48.3 to +35.5 ps and the flow's skew read
68.0 ps against 66.0 ps without it. It was not kept. The own clock check reads 56.7 ps of skew
on run 8, within the goal of 70 ps.

Long-wire stages
----------------

Both tops share one netlist, so the compact top keeps every ``mseg_pipe`` stage that the 5:1
top's long wires need. ``python3 scripts/stage_cost.py`` on each recorded layout, with the
record run's instance power at TT on the workload:

==========================  ===================  ===================
figure                      5:1 top              compact top
==========================  ===================  ===================
stages, registers           12, 355              12, 355
cell area                   129.4 um2            129.4 um2
power                       0.502 mW             0.499 mW
==========================  ===================  ===================

In the compact each stage's hop is short (at most 104 um on the beats' way), so the stages buy
no timing there. Each adds a cycle to its way, and the pass count (2,157 cycles for 2,048
points) is the same at both tops. The clock leaves that drive these registers are not in the
power figure.

Ways between units
------------------

``python3 scripts/unit_distances.py`` on the recorded layouts, between register centroids:

===========================================================  ========  ========
way                                                          5:1 um    compact
===========================================================  ========  ========
refit accumulator, return stages 0 and 1, SVD unit           452.6     139.3
collector, return stages 0 and 1, sequencer                  512.2     161.3
sequencer, label stages 0 to 2, output formatter             741.2     284.5
===========================================================  ========  ========

The refit results that travel about 500 um back to the solver in the 5:1 top travel 139 um in
the compact top.
