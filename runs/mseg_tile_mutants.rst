Tile mutants and the single-tile bench
======================================

The tile's mutant check first ran with the top-level testbench alone, which tests the tile where
it stands (``dut.u_tile0`` and the seven other copies). It failed the bar over all modules::

    FAIL  mutants      1 of 2 items passed, 372 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Of the seven survivors over all modules, six sit in the tile's arithmetic: a low bit of a 16x12
partial product, the negative saturation test and one bit of the positive saturation constant of
row z, a partial operand bit of the row x square, a bit of the rounding sticky term, and bit 28
of the compare stage's threshold copy. Each of them moves the squared distance of a point by a
small amount or only at a rounding tie or saturation edge, and the frames of the top-level bench
almost never put a point's distance right at its threshold. In control logic, the survivors were
the load-pending flag's clear, the commit condition, the shadow gate's open request and two
stage gates' force-open inputs.

The fix is a bench of one tile, ``tb/mseg_tile_tb.sv``, run as an extra bench of
``signoff/mseg_tile.toml``. Its cases come from ``tb/tile_cases.py``, which computes every east
beat from the scoring rules of the specification. Most directed cases are probes: a point with
a chosen residual under a chosen hypothesis, loaded once with the threshold equal to its squared
distance s, where it must hit, and once with s - 1, where it must miss. Any change of s is then
seen. The probes cover rounding ties of each row with even and odd integer parts, fractions near
the tie, residuals just inside, at and beyond +32767 and -32768 from the rotation, the
translation and the measured point, squares at the 16-bit extremes, rotation entries of -2048
and 2047, and thresholds with every bit set and clear. Further cases cover back-to-back passes of
1 to 5 points after 2 or 16 loads, a single load between two points, loads with bubbles between
them, counts of 0 to 2,048 in report beats, excluded points, disabled hypotheses and resets of 1
to 20 cycles in mid-traffic. The second run is random traffic with bubbles and resets anywhere.
Every east beat is checked for valid, kind, inlier vector, payload and its latency of 8 cycles,
and ``east_rst_n`` in every cycle.

Results
-------

``signoff run signoff/mseg_tile.toml --only design,bench,mutants -j 4``, before and after:

=======================  ==================  ==================
draw                     top bench alone     with the tile bench
=======================  ==================  ==================
all modules (bar 26)     23 of 30            29 of 30
control logic (bar 14)   15 of 20            18 of 20
=======================  ==================  ==================

The run also reports ``all: 76.7% by the design's own bench alone, which is what binds at a
release`` and 75.0% for control logic. An extra bench does not count at a release, so the tile
still misses the bar there until its own bench catches these mutants.

The two runs of the tile bench take 0.1 s each in Verilator. Before the sign-off run, all twelve
survivors were applied by hand to copies of the RTL. Nine failed the bench, each with a mismatch
of one inlier bit or of a load's payload, and the three below passed it. A run with a missing case
(``+test=bogus``) prints ``BENCH FAIL``. A second mutant run after the top-level cases grew (see
the coverage record) gave the same figures.

Survivors
---------

These three change nothing that the specification defines at the tile's ports.

* The compare stage's clock gate on an inverted clock (survivor 1). The threshold and enable copy
  is then taken at the falling edge in the cycle in which the commit mark is one stage short of
  the compare stage, half a cycle early. The beat in the compare stage in that cycle is the one
  directly ahead of the marked point, and because a mark needs a load after the last point, that
  beat is always a load, a report or a bubble, none of which can hit. In reset the enable clears
  half a cycle early, which changes bit 0 of ``east_inlier`` only for the beat that the same
  reset drops, with ``east_valid`` low.
* Stage 1's gate held open (survivor 92). Stage 1 then loads in bubbles too, but the shadow and
  stage 2 take stage 1 only on a valid beat, and in reset every gate is open anyway. The outputs
  are the same in every cycle. The proof did not finish within its minute, so the mutant stays.
* Stage 5's gate open whenever the tile is out of reset, and only on a valid beat in reset
  (survivor 100). Out of reset, stage 6 takes stage 5 in the cycle after a valid beat has entered
  it, before any reload. In reset, stage 5 no longer follows the pipeline, which changes only the
  kind, payload and inlier bits shown with ``east_valid`` low after the reset.

Not run
-------

Gate-level runs of sign-off were not made. As a check of our own, both runs of the tile bench
passed on the synthesized netlist in Verilator from random starts and from all ones, with
behavioural models of the flip-flop and clock gate cells, because the kit's UDP models did not
simulate there.
