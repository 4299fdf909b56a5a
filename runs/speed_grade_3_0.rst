Release 3.0: closing the 1.2 GHz speed grade
=============================================

This record follows the speed grade from the baseline (runs: speed-grade baseline) to the RTL
freeze and the first full layout at 833 ps. Each change is listed with the class of paths that
it answers, the gain we expected and the slack measured at placement. The placement figures come
from ``make timing-top`` and ``PATH_COUNT=20000 make path-classes-placed-mseg`` (setup at SS on
wires estimated from placement, ideal clock), each on the unit's own change on top of commit
53a873d; the tile's from ``make timing-tile``, ``cts-tile`` and the routed tile.

Synthesis builds every timed path just to its own estimate of the layout and trades the time
left over for area (its note FLOW-041). A path that meets the estimate therefore lands 0 to 60 ps
above zero at placement whatever its depth, and one class moves by 30 to 100 ps between two
syntheses of almost the same RTL. The RTL changes below remove the depth that made a path miss
the estimate at 833 ps; the margin beyond that comes from the repair steps of the layout.

Failed and discarded runs
-------------------------

* The first baseline synthesized both levels with no clock (``constraints/periods.tcl`` could not
  be read by synthesis), so every arithmetic path was built for area and the top missed by up to
  566 ps. Synthesis now reads the constraints folder (commit 53a873d).
* Three restructurings of the tile at eight stages and a ten-stage tile were placed. None raised
  the worst class clearly (+9.6 to +45.7 ps at eight stages, +37.0 ps at ten, against +44.7 ps for
  release 2.0's RTL), and the ten-stage tile drew 3.369 mW, over the 3.19 mW goal. The tile keeps
  release 2.0's RTL.
* In the triad solver, three forms of the partial-product stage (an AND-OR row select, a second
  copy of the multiplicand, a second copy of each Booth digit) placed worse (-54.5 and -83.7 ps)
  or no better, and were dropped.
* The first routed top of the integrated RTL failed sign-off's electrical check: a net of the
  scan enable's tree, driven by an INVx1 that repair had put in, had 369 ps of slew at SS against
  320 ps, in both modes. Both modes hold the enable constant, so timing saw no slew there. The
  global-route repair now lifts that hold while it repairs electrical limits (commit 9e2dc76).

RTL changes at the top
----------------------

==================================================  ===========  ============  ==================
class (start -> end)                                baseline ps  expected      placed ps
==================================================  ===========  ============  ==================
port ``in_data`` -> ``u_stream_in.mode``            -60.4        to +60        +239
port ``in_data`` -> ``u_stream_in.ready``           -56.6        to +60        +51.0
port ``in_data`` -> ``remaining``, ``last_point``   -50.0        to +60        +142, +262
refit ``operand_p`` -> ``product``                  -43.4        +100          +52.2, new stage +45.8
sampler ``product`` -> ``index``                    -17.6        +150          +67.4
``beat_data`` -> ``point1_wd`` (encoder)            -15.8        +75           +529 (write stage)
reset -> refit ``count``                            -14.9        +200          +218 (tile 7's reset)
refit ``sum_p`` -> ``sum_p``                        -10.5        +100          +70.9
``point0_rd_data`` -> ``chain_payload`` (decoder)   -4.1         +100          +56.7
solver multiply-accumulate (``held_* -> product``)  -52.6        +100          -40.2 (Booth digit row)
solver running sum                                  -21.3        +150          +61.0
solver ``sum -> degenerate``                        -5.5         +250          +60.2
solver square root step                             -4.8         +80           +0.9 to +15.4
solver differences                                  +4.7         +250          +46.8 and above
SVD multiplier (``operand_a -> product_high``)      -51.5        +70 to +100   +58 or more
SVD ``k -> u_divider.too_wide``                     -47.9        +100          class gone
SVD accumulate                                      +25.8        +200          +22.0 to +48.8
SVD register-file read (``k -> operand_*``)         +14.7        +150          +43 or more
==================================================  ===========  ============  ==================

The solver's partial-product stage is the one class still short at placement. Synthesized alone
at 700 ps the stage arrives at 683 ps, so its logic fits, and the scan flops that the flow swaps
in afterwards cost about 30 ps that synthesis did not see. The repair steps after the clock tree
close it (below). Every unit's change is described in the specification's section Speed grade.

Cycle counts (``make frame-time``, ``make unit-benches`` and the testbench's ``workload`` run):

==========================================  ===========  ===========  ==============
count                                       release 2.0  release 3.0  bound
==========================================  ===========  ===========  ==============
tile latency                                8            8            at most 10
scoring pass, 2,048 points                  2,156        2,157        2,200
triad solver, start to done                 179          183          260
SVD unit, start to done                     2,611        3,118        none
longest frame, REFIT_LANES = 1, cycles      4,503,928    see below
==========================================  ===========  ===========  ==============

Flow changes
------------

* The tile's setup repair aims at 50 ps (commit 41863aa): routed setup at SS went from +22.9 to
  +54.9 ps, power from 2.893 to 2.916 mW.
* The top's setup repair aims at 40 ps (commit 6e0034f): the routed top of the integrated
  RTL before the SVD unit's change kept +13.4 ps with 10 ps.
* The tile trunk is balanced on the routed top's extracted arrivals, and the route stage reports
  and, under the margin, repairs hold from the tiles after the change (commits 84a24e3, 85d8fcf).
* Tile 0's scan inputs are gated by the scan enable in the RTL (commit 659c74e), so the
  functional mode's case analysis removes the scan link into tile 0 from timing.

Before and after
----------------

Release 2.0 is its release run on commit 0d77a52 at 1,000 ps (runs: release 2.0 sign-off, power
of release 2.0); release 3.0 is ``make signoff-tile`` and ``make signoff-top`` with ``--record``
on the working build of commit e27c360 at 833 ps (both SIGNOFF PASS), with ``make own-checks``
and ``make frame-time`` on the same build. Power is at TT on the workload run, the tiles' own
runs and the SRAMs' stated 20 mW included in the top's macro group.

======================================  ==============  ==============  ================  ================
figure                                  tile 2.0        tile 3.0        top 2.0           top 3.0
======================================  ==============  ==============  ================  ================
period                                  1,000 ps        833 ps          1,000 ps          833 ps
setup at SS                             +4.4 ps         +52.6 ps        +44.7 ps          +60.2 ps
hold at FF                              +6.6 ps         +8.0 ps         +9.9 ps           +4.6 ps
shift setup at SS                       +4,170.3 ps     +4,188.5 ps     +486.4 ps         +463.8 ps
clock insertion at SS                   166.6 ps        172.1 ps        425.6 ps          354.4 ps
skew at SS (top: with the tiles')       14.7 ps         20.0 ps         92.9 ps           35.9 ps
power, total                            2.314 mW        2.872 mW        48.20 mW          55.41 mW
power, clock network                    0.398 mW        0.504 mW        2.309 mW          3.084 mW
power, registers                        1.104 mW        1.300 mW        3.064 mW          4.315 mW
power, combinational                    0.812 mW        1.067 mW        0.721 mW          0.883 mW
power, macros (tiles and SRAMs)         -               -               42.108 mW         47.125 mW
energy per cycle                        2.31 pJ         2.39 pJ         48.2 pJ           46.2 pJ
logic cells, synthesized                9,185           9,739           37,609            41,002
registers                               2,073           2,073           10,960            11,799
outline                                 2,631.4 um2     2,777.0 um2     156,857.5 um2     156,857.5 um2
SLVT share                              12.3%           20.0%           14.8%             11.5%
static IR drop, VDD                     0.14%           0.22%           0.78%             0.91%
scoring pass, 2,048 points              2,156           2,157           2,156             2,157
longest frame, REFIT_LANES = 1          -               -               4,503.9 us        3,758.4 us
======================================  ==============  ==============  ================  ================

Energy per cycle rose 3.5% in the tile and fell 4% at the top, against the 15% allowed. The top's
fell because the SRAMs' stated 20 mW does not grow with the clock. Its own cells and the SRAMs'
typical view (8.28 and 4.15 mW) rose from 9.69 to 12.43 mW, or from 9.69 to 10.35 pJ a cycle,
7% more. The tile's synthesis for 833 ps took more SLVT cells and larger ones (9,185 to 9,739
logic cells), which set its larger outline. The top's skew fell from 92.9 to 35.9 ps once the
trunk was balanced on extracted arrivals, and its hold at FF fell to +4.6 ps on the west
stream's inputs, whose ``in_data`` now enters the beat register with no logic in between.
