Top sizes by refit lane count
=============================

``make sizes-top`` synthesizes the top three times, with ``REFIT_LANES`` at 1, 2 and 3, the
tile kept as a hard macro and the macros' Liberty read last, by the same script as the flow's
own synthesis. It ran at the commit that added it, in 8 seconds on three runs of 4 threads.

=============  ===========  ==========  ==========  ============================
REFIT_LANES    cells        registers   area, um2   cycles a point in a refit
=============  ===========  ==========  ==========  ============================
1              39,207       11,682      29,278.8    9
2              39,431       11,756      29,350.8    5
3              40,959       11,830      29,525.3    3
=============  ===========  ==========  ==========  ============================

Every count is far above the plan's 16,000-cell estimate for the top's own logic, so the
nearest is one lane, which the RTL now uses. The specification's Sizes section corrects the
estimate to the measured count. The scoring passes do not depend on the lane count; only the
refit pass does.

The RTL has not changed since this run, but the tile's views and the top's constraints have, and
a rerun on the inputs of the routed top gave 39,002, 39,543 and 41,259 cells (runs: top sizes by
unit). Without the 12 macros these are 38,990, 39,531 and 41,247, the figures that the
specification now gives.
