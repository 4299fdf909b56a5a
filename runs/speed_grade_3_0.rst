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
