Coverage at both levels
=======================

Both levels already passed the coverage bar of 90% of lines and branches. The tile was fully
covered by the top-level testbench alone. At the top, ``coverage/uncovered.txt`` listed nine
branches and seven lines, among them three that the specification defines and that no frame
reached:

* the detected count saturating at 65,535 (``mseg_point_store``), which needs more than 65,535
  decoded words with a double error between two status beats,
* the unit vector step of the triad solver clipping a component that rounds up to 2^21
  (``mseg_triad_normalizer``), which needs a cross product just under 2^k with k of 23 or more,
* the tail of the SVD with columns already within 18 bits, so no shift, and the swap of the two
  tail columns (``mseg_svd``), which both need a very thin object.

We added three frames to ``model/gen_cases.py`` and regenerated the cases. The ``inject`` run
gets 2,048 points with a double error in every word of macro 2 and 40 rounds, so the model
counts 82,880 detected words and status 0 reports 65,535. The ``unsampleable`` run gets the
triple (1000, -2000, 500), (1000, 2096, 501), (1000, -1999, 2548), whose cross product is
(2^23 - 1, 0, 0), and a three-point object 18 units off a line 45,000 units long. Before adding
them we checked in the model that they take the clip, the unshifted tail and the swap. The ten
runs of the top bench took 12.6 s of simulation afterwards.

Results
-------

``signoff run signoff/mseg.toml --only coverage -j 4`` and the same for
``signoff/mseg_tile.toml``:

===========  ======================  ======================  =====================
level        measure                 before                  after
===========  ======================  ======================  =====================
mseg         lines                   2280 of 2287, 99.69%    2285 of 2287, 99.91%
mseg         branches                986 of 995, 99.10%      990 of 995, 99.50%
mseg_tile    lines and branches      100%                    100%
===========  ======================  ======================  =====================

The tile's figure holds with the top-level bench alone (``lines: 100.0% by the design's own
bench alone``). No ``[[coverage.exclude]]`` entry was added at either level.

What stays uncovered
--------------------

=================================  =============================================================
place                              reason
=================================  =============================================================
``mseg_point_store.v:256`` else    A label write of the hit-mask update waits only when an input
                                   clear or a pass-issue read takes the label macro in the same
                                   cycle. In a label pass the issue reads fall every 8 cycles at
                                   a phase that the pipeline fixes, and no run has met one. This
                                   rests on latencies, not on a rule of the specification, so it
                                   is not excluded.
``mseg_refit.v:124`` then          With ``REFIT_LANES`` = 1 the product index runs from 0 to 8,
                                   so the row clamp for index 9, which two lanes reach, never
                                   acts.
``mseg_sequencer.v:839`` else      The header waits for an output credit, but status 1 of the
                                   previous frame is taken before ``in_ready`` rises, and the
                                   next frame's load and passes take thousands of cycles, so
                                   every credit is back before its header.
``mseg_stream_in.v:217`` then      The packet error count saturates after 65,535 bad packets
                                   between two status beats. The top bench holds at most 16,384
                                   input beats a run, so this needs a change to the bench.
``mseg_svd.v:1105`` default        Microprogram addresses 123 to 127 hold no instruction. We
                                   found no jump or return that reaches them, but nothing
                                   proves it.
=================================  =============================================================

Mutants at the top
------------------

``signoff run signoff/mseg.toml --only mutants -j 4`` passed before and after the new frames.
Over all modules it caught 28 of 30 before and 27 of 30 after, and 19 of 20 in control logic
both times. The difference is mutant 6, a clock gate's force-open input stuck at 0, which the
first run proved equivalent and replaced, while in the second its proof got no answer within
its CPU limit on a loaded machine (load average 15) and it counted as a survivor.
