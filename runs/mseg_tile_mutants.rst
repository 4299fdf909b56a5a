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

Edge runs in the top-level testbench
------------------------------------

The tile bench does not count at a release, so the tile still missed the bar for all modules
there. We added two runs to the top-level testbench, ``thresholds`` and ``saturation``, whose
frames come from the frame model through ``model/edge_frames.py`` (test plan, section Edge
frames). Every hypothesis of such a frame is drawn from the same three points, so the refit
motion of the label pass is known before the frame is written, and 336 to 374 probes are placed
against it: squared distances of exactly T - 1, T and T + 1, rotated coordinates on and near a
rounding tie in every row, and single rows saturated to either side. The thresholds are 2^28
plus 28 random bits, 2^29 plus their complement, and values above 2^30 and above 2^31 + 2^29.
A change of one unit in any probe's distance then changes a label, and a probe that enters the
refit changes the object's motion.

Before the sign-off run, the six arithmetic survivors were applied by hand to copies of the
RTL under ``build/`` and both new runs were made on each:

=================================================  ==============  ==============
survivor                                           thresholds      saturation
=================================================  ==============  ==============
5, partial product bit 3 of row z stuck at 0       fails           fails
6, negative saturation test of row z stuck at 0    passes          fails
8, sign bit of row x's square operand stuck at 1   fails           fails
10, compare threshold bit 28 stuck at 0            fails           passes
18, sticky bit 7 of row z inverted                 fails           fails
23, bit 1 of row z's positive saturation inverted  passes          fails
=================================================  ==============  ==============

Each failure is a mismatch of the object record or of a label beat. Both runs pass on the RTL.

Results
~~~~~~~

``signoff run ... --release`` refuses ``--only`` (``SIGNOFF ERROR: a release runs every
check: drop --only``), and a whole sign-off was not run for this change. The release figures
below are therefore the lines of ``signoff run signoff/mseg_tile.toml --only
design,bench,mutants -j 4`` that count the design's own bench alone. Before::

    note: all: 76.7% by the design's own bench alone, which is what binds at a release
    note: control: 75.0% by the design's own bench alone, which is what binds at a release

After::

    PASS  mutants      2 of 2 items passed, 190 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release

=======================  ===============  ===============  =================
draw                     top bench,       top bench,       with the tile
                         before           after            bench, after
=======================  ===============  ===============  =================
all modules (bar 26)     23 of 30         29 of 30         29 of 30
control logic (bar 14)   15 of 20         15 of 20         18 of 20
=======================  ===============  ===============  =================

In ``mutants/mutants.csv`` the ``saturation`` run is the first to catch survivors 5, 6, 8, 18
and 23, and ``thresholds`` catches 10. The tile now meets both bars with the top-level bench
alone.

The top's own figures did not fall. ``signoff run signoff/mseg.toml --only
design,bench,coverage,mutants -j 4`` passed with 27 of 30 mutants over all modules (one more
proved equivalent) and 19 of 20 in control logic, 2285 of 2287 lines (99.91%) and 990 of 995
branches (99.50%). Its survivors are the three over all modules and the one in control logic
that the coverage record lists.

The runs' own simulation times, from the Verilator logs of these sign-off runs:

==============================  ==========  ===========  =============
runs                            before      after, tile  after, top
==============================  ==========  ===========  =============
ten runs that were there        10.6 s      10.9 s       12.5 s
``thresholds``                              0.27 s       0.24 s
``saturation``                              0.19 s       0.25 s
all runs                        10.6 s      11.4 s       13.0 s
==============================  ==========  ===========  =============

The bench check took 30 s at the tile and 42 s at the top, with the Verilator build and a
machine load of about 10 from other work. The tile's mutant check took 190 s, against 321 s
before, because the short new runs now fail first on many mutants.

What still survives
~~~~~~~~~~~~~~~~~~~

Survivors 1, 92 and 100 are the three described under Survivors above and change nothing that
the specification defines at the tile's ports. Three control mutants are still caught only by
the tile bench (survivors 95, 102 and 108 of the draw), and no frame can reach them through
the top's ports. At the top, tile 0 receives each pass as its 16 load beats, then the point
beats with the sampler's bubbles among them, each bubble following a point, then the report,
on consecutive cycles (interface description, sections Status 1 and Point macros). The first
point therefore always arrives in the cycle after the 16th load.

* 95 takes a commit in every cycle in which a load is pending, not only with a point. The
  extra marks fall on the 2nd to the 16th load beats. A working copy is taken as a mark enters
  the stage that reads it, so a mark never changes a beat ahead of it, and the first point's
  own mark copies the complete shadow again before any point reads it.
* 102 never clears the pending flag after the first load, so every point carries a mark. The
  shadow does not change within a pass, because the next loads come only after the report, so
  every copy is the same.
* 108 opens the shadow's gate in every cycle, so the shadow holds the last two beats of the
  input stage. When the first point commits, those are the last two loads, exactly as in the
  design. The difference shows only in the first two load beats that leave each tile, which
  carry the previous pass's beats instead of the old hypothesis halves, and the collector uses
  no load beat. A bubble between the last load and the first point would show it, and the
  top never sends one.

We applied these three by hand as well, and both new runs passed on each. The frames of both
runs have rounds of one and two, so back-to-back passes with sampler bubbles are among them.

Not run
~~~~~~~

No run with ``--release`` and no whole sign-off were made. Gate-level runs of the new runs
were not made.
