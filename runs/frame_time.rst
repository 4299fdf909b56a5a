Frame time at the longest settings
==================================

The longest frame that the configuration allows has 2,048 points, an object limit of 8 and 255
rounds for each object. With every object found, that is 2,040 scoring passes, eight refit
passes at nine cycles a point (``REFIT_LANES`` = 1), eight SVD runs and eight label passes. We
counted its cycles by the specification's schedule and measured one such frame on the RTL.

``make THREADS=4 frame-time`` runs ``model/frame_time.py`` for the worst case and for the frames
of ``tests/cases/frame_time``, then the top-level testbench once with
``+test=workload +case=frame_time``: the workload run's settings (no input gaps, ``out_ready``
always high) on the new case. The bench prints the cycles from the edge that takes a frame's
configuration beat to the edge that takes its status 1. The RTL was that of the freeze
(commit 9333ae4). The whole target took 65 s wall and 258 MB: 59 s for the model to replay the
case and 6 s for the simulation of 4.5 million cycles on 4 threads.

The case
--------

``model/gen_cases.py frame_time`` builds one frame from eight rigid clusters of 20% down to 7% of
the points and 6% outliers, with a threshold of 400 and a minimum of 40. The model finds all
eight objects, with 410, 328, 266, 230, 207, 184, 164 and 136 points, so every object runs its
255 rounds. Every round reads 24 points for the sampler, since no point has an error.

Schedule and measurement
------------------------

The count takes the figures that the specification and the Interface page state: one beat a
cycle on the streams and into tile 0, 179 cycles of the triad solver for each hypothesis of an
object's first round, 16 load beats, N point beats, the sampler's bubbles and a report for each
pass, four cycles from the first command to tile 0 and 63 more from tile 0 to tile 7's east
pins, the return bus latencies (5 cycles for a score, 6 for the first sums beat, 3 for the label
end), 2,611 cycles for the SVD, and the output credit loop with a label beat every two cycles.
A round's point reads fall into the pass before it, so the last pass of each object has none.

::

    worst case: N 2048, 8 objects of 255 rounds, REFIT_LANES 1
      total                                               4,461,944  (4,461.9 us at 1.0 GHz)
    frame 1: N 2048, 2040 scoring passes, 8 objects
      total                                               4,461,915  (4,461.9 us at 1.0 GHz)
    test workload, case frame_time, seed 11, 1 segment(s), clock 1.000 ns
    frame 1: 4503928 cycles from its first input beat to its last output beat
    compared 155 output beats, 1 frames, 1 resets, 4503997 cycles
    BENCH PASS

==============================================  ==============  ==============
term                                            schedule        measured
==============================================  ==============  ==============
load, configuration beat to the object loop     2,048           2,052
first round of each object, eight solver runs   11,456          12,858
scoring passes, beats into tile 0               4,261,339       4,301,811
refit, SVD, label passes, steps between         186,784         186,907
output, last label write to last beat           288             300
frame, first input beat to last output beat     4,461,915       4,503,928
at 1.0 GHz                                      4.462 ms        4.504 ms
==============================================  ==============  ==============

The same count for the two frames of the workload case gives 103,133 and 126,412 cycles, and the
bench's workload run (the same command with ``+test=workload`` alone) measured 104,464 and
126,852. The fourth object of the first frame, searched among 266 unassigned points, waited on
the sampler as well.

Every output beat of the long frame matched the model, and its longest scoring pass took 2,156
cycles, as in the workload run. The case counts 29 cycles less than the worst case because 23
hypotheses of the last object ran out of draws and read fewer points. The target ran twice, with
the same counts.

The gap
-------

The measured frame is 42,013 cycles (0.94%) longer than the count. To place the gap we repeated
the run once with a probe module, which is not kept, that printed the sequencer's phase
changes, pass starts, bubbles and score messages, and counted the sampler's draws.

=================================================================  ========
cause                                                              cycles
=================================================================  ========
passes waiting for the sampler's next round, objects 7 and 8         40,959
sampler reads that fell into those waits and not into a pass           -487
first round of each object, draws ahead of the first solver run       1,402
sequencer steps between passes, SVD and return messages                 123
last point to the object loop, loop end to the first output beat         13
output credit loop                                                        3
total                                                                42,013
=================================================================  ========

Almost all of it is the sampler. Object 7 was searched among 423 unassigned points (21%) and
object 8 among 259 (13%), so most draws hit a labelled point, which the sampler rejects after a
label read. Over object 8 a draw took 9.8 cycles on average, and its passes started every 2,247
cycles on average against 2,089 when the sampler keeps up. At 149 of its 254 pass starts the
next round was not ready, and the pass waited up to 921 cycles. The specification gives the
sampler's limits (64 draws a hypothesis, 24 point reads a round) but not its cycles a draw, so
the schedule can only assume that the sampler keeps up.

The first round of each object cannot overlap a pass and took 1,485 to 1,927 cycles against
the 1,432 of eight solver runs, since the sampler must draw the first hypothesis before the
solver starts, and draws take longer as more points are labelled.

A frame paced by the sampler
----------------------------

To see how long a frame takes when the sampler cannot keep up, we built a second case and ran
it through the same target at commit 94c55f9, whose RTL is still that of the freeze (release
1.0 has the same).

::

    make THREADS=4 frame-time FRAME_CASE=frame_time_sampler

``model/gen_cases.py frame_time_sampler`` writes one frame with the settings of ``frame_time``
(2,048 points, eight objects of 255 rounds, threshold 400), but the first rigid cluster holds
93% of the points and the other seven 1.1% down to 0.6%, with 28 outliers and a minimum of 8.
The model finds all eight objects, with 1,905, 23, 20, 18, 16, 14, 12 and 12 points, so every
object runs its 255 rounds and objects 2 to 8 are searched among 143 unassigned points (7.0%)
down to 40 (2.0%). The case takes 73 kB.

With ``--sampler``, which the target passes, the count also replays the sampler as built. For
each hypothesis the model gives the draws and point reads, and a draw costs nine cycles (the
LFSR step, the index, the repeat filter and the label read), a point read five more. Rounds fill
two banks, and a pass starts when its round is drawn and solved and the pass before it has
ended. What this adds to the schedule is printed as the waits for the sampler.

::

    frame 1: N 2048, 2040 scoring passes, 8 objects
      total                                               4,448,554  (4,448.6 us at 1.0 GHz)
      waits for the sampler as built                      3,208,543
      total with the waits (estimate)                     7,657,097  (7,657.1 us at 1.0 GHz)
    test workload, case frame_time_sampler, seed 11, 1 segment(s), clock 1.000 ns
    frame 1: 7699283 cycles from its first input beat to its last output beat
    compared 155 output beats, 1 frames, 1 resets, 7699352 cycles
    BENCH PASS

Every output beat matched the model. The frame took 7,699,283 cycles (7.70 ms at 1.0 GHz), 1.71
times the 4,503,928 of the longest frame whose sampler keeps up. The target took 31 s wall and
290 MB on 4 threads.

=======================================  ==================  ======================
figure                                   ``frame_time``      ``frame_time_sampler``
=======================================  ==================  ======================
unassigned when the last object starts   259 (13%)           40 (2.0%)
by the schedule                          4,461,915           4,448,554
waits for the sampler as built           38,757              3,208,543
count with the waits                     4,500,672           7,657,097
measured on the RTL                      4,503,928           7,699,283
measured against the schedule            +0.9%               +73%
=======================================  ==================  ======================

The ``frame_time`` column was measured again at commit 94c55f9 with the same count. The count
with the waits falls short of both runs by 0.1% and 0.5%, since it leaves out the cycles in
which a label read waits for the pass issue. On the workload case it gives 104,367 and
126,762 cycles against the 104,464 and 126,852 measured.

The waits grow object by object as the unassigned points thin out. A hypothesis that finds no
three unassigned points stops at the 64-draw limit after about 580 cycles, and a round of
eight such hypotheses takes longer than two scoring passes.

======  ==================  ====================  ==================  ===================
object  unassigned points   draws a hypothesis    hypotheses solved   waits a round
======  ==================  ====================  ==================  ===================
1       2,048 (100%)        3.0                   2,040 of 2,040      0
2       143 (7.0%)          39.2                  1,688               923
3       120 (5.9%)          44.7                  1,510               1,291
4       100 (4.9%)          49.9                  1,220               1,643
5       82 (4.0%)           53.1                  982                 1,862
6       66 (3.2%)           56.9                  685                 2,121
7       52 (2.5%)           59.3                  470                 2,282
8       40 (2.0%)           61.9                  224                 2,460
======  ==================  ====================  ==================  ===================

The draws, solved hypotheses and waits come from the same replay of the model, printed object
by object by a short script that is not kept. Before this run the frame was estimated at about 9.7 million cycles, with every
hypothesis of objects 2 to 8 at the 64-draw limit and 9.8 cycles a draw. In this frame most
hypotheses still found their three points earlier, so it took 7.70 million. A frame searched
among still fewer points waits longer, up to the 64-draw limit of every hypothesis, but finds
its objects only by chance.

Checks and what was not run
---------------------------

The bench change (``+case`` and the frame lines) was checked with
``signoff run signoff/mseg.toml --only bench``, which passed all twelve runs with the same
figures (``bench_pass_cycles=2156``). The new cases run only from ``make frame-time``, not in
sign-off, which allows twelve bench runs. The frames were run on the RTL alone, at
``REFIT_LANES`` = 1, with no stalls on either stream. Back-pressure on ``out_ready`` and the
netlists were not run, and no frame with still fewer unassigned points was built.

Release 2.0 and release 3.0
---------------------------

The speed grade asks for the longest frame at ``REFIT_LANES`` = 1 to be at least 15% shorter in
time than release 2.0's. ``make THREADS=4 frame-time`` ran on release 2.0's RTL (commit e40c3aa,
whose RTL is release 2.0's, with the bench's clock already at 833 ps) and on release 3.0's RTL
(commit 66c4831). The cycles do not depend on the simulated clock.

=============================================  ==============  ==============
figure                                         release 2.0     release 3.0
=============================================  ==============  ==============
schedule, worst case (model)                   4,461,944       4,466,288
frame, first input beat to last output beat    4,503,928       4,511,880
period                                         1,000 ps        833 ps
frame time                                     4,503.9 us      3,758.4 us
=============================================  ==============  ==============

Release 3.0's frame takes 7,952 cycles more (0.18%), from the triad solver's four more cycles a
hypothesis in each object's first round, the SVD unit's 3,118 cycles against 2,611, one more
cycle of point read and command lead in each pass, and the refit's extra stage. In time it is
16.6% shorter, against the 15% asked. Release 2.0's count equals release 1.0's above, since its
schedule did not change.
