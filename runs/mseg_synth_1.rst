Top level, first synthesis with the tile as a hard macro
========================================================

``make synth-top`` synthesized ``mseg`` with ``REFIT_LANES`` = 1, the eight tiles kept as black
boxes timed by the tile's placed-stage Liberty (``mseg_tile_SS.lib``), and the two SRAM views
read last. It took 19 seconds on 4 threads. The synthesis estimate met the 1,000 ps clock with
8 ps to spare, on the path ``u_refit.sum_q[0]`` to ``u_refit.sum_q[27]``::

    [FLOW-040] 39207 cells, 11682 of them registers, area 29278.8; the clock of 1000 ps is met
    with 8 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

The 39,207 instances are 39,195 cells of the top's own logic and 12 macros (three
fakeram7_2048x39, one fakeram7_256x32 and eight tiles). The cell area of the top's own logic is
6,229.6 um2, the area in ``runs.csv``.

Cell counts
-----------

The whole block counts the top's own cells and eight tiles of 9,191 cells each, from the tile's
synthesis at the same commit. The four SRAMs are not counted.

=======================  =========  =========  ========  =======  ===========
level                    cells      RVT        LVT       SLVT     SLVT share
=======================  =========  =========  ========  =======  ===========
tile                     9,191      7,155      2,036     0        0%
top, own cells           39,195     32,960     6,235     0        0%
whole block              112,723    90,200     22,523    0        0%
=======================  =========  =========  ========  =======  ===========

Synthesis maps to RVT and LVT alone. SLVT comes in only with setup repair in the layout
stages, where the placed top has 2,780 SLVT cells of 42,126 (6.6%, see ``mseg_place_1.rst``).

The top's own count is 2.4 times the plan's estimate of 16,000 and 22% over the locked figure
of 32,000 cells, inside the 1.5 times that sign-off allows a synthesized netlist (48,000). It is
364 cells under the 39,559 of the specification's Sizes section, which came from an earlier
RTL. ``REFIT_LANES`` is already at its smallest value, so the parameter can't bring the count
down. By unit, counting the cells whose names
keep their unit (registers, clock gates and the cells that synthesis names after them), the
sequencer holds 5,140, the SVD unit 1,785, the triad solver 1,636 and the refit accumulator
753. The other 27,428 cells are logic that flat synthesis names by number alone.

Those by-name figures are the units' registers and clock gates alone, because a flat netlist
keeps the RTL's names only on those and numbers every other cell. A synthesis with the module
hierarchy kept gives the sequencer 9,951 cells, the SVD unit 10,849, the triad solver 6,719 and
the refit accumulator 3,837 (runs: top sizes by unit).

What was not checked
--------------------

The tile's Liberty comes from the placed tile with ideal clocks, so every arc into and out of
the tiles is an interim figure, and the synthesis estimate of the top rests on it.
