Top level, fourth layout pass
=============================

The fourth pass lays out both levels again from the RTL with three changes to the flow. Its
database is the one that ``make signoff`` builds from a clean checkout of commit 02881f4, and the
same files came out of the working build (identical DEF and Liberty checksums for both levels).

What changed
------------

* CI failed on the third pass (commit 6ba68e2) at the top's floorplan check::

      FAIL bays                         11774 named cells, furthest 26.9 um out of its bay, 1 beyond 22 um {u_forward_pipe1.data_out\[0\]$_DFF_P_ 26.9 um out of forward_2}

  A trace of the detailed placement stage showed the flop inside its box after global placement
  and legalization (x = 540.4 um, the box ends at 541.7 um) and 27.9 um further east after setup
  repair, which moves cells along late paths. The cells of the long-wire stages are now FIRM
  from the first legalization on, so that each stage stays where its box put it.
* The layout stages took their thread count from ``THREADS``, 4 by default and 8 in CI, and
  their results depend on it. Synthesis and layout now always run with 8 threads, and the stage
  stamps hold that count.
* The tile's views are spliced from a model with the tile's derates (setup and hold arcs) and
  one without (delay arcs), and the top no longer derates their check arcs
  (``runs/model_to_flat.rst``, third attempt). The top now sees the tile's west inputs about
  15 ps tighter, as flat timing does.

The tile's layout did not change: its final database, timing and sign-off figures equal those
of commit 13fddb5.

Figures
-------

Slacks in ps, SS setup and FF hold in the functional mode.

==============================  ==============  ==============
figure                          third pass      fourth pass
==============================  ==============  ==============
placement, after repair         +25.5           +24.4
tree stage, SS setup / FF hold  -13.8 / +10.1   -54.1 / +10.3
global route, SS / FF           +35.0 / +16.0   -1.9 / +14.1
overflow after repair           0               0
final, SS setup / FF hold       +43.4 / +5.4    +21.2 / +4.5
final, shift SS setup           +474.1          +473.1
router markers, antennas        0, 0            0, 0
cells of the top                44,202          44,686
SLVT share                      14.6%           6.5%
tile pin spread at SS           2.2             4.8
floorplan check                 1 failed        all passed
==============================  ==============  ==============

The tree stage and global routing end further behind than in the third pass. Nothing is
repaired after global routing, and the extracted wires of the final database read 23 ps better
than the global-route estimate (-1.9 ps, within the stage's 20 ps guard). At sign-off the worst functional setup path runs inside the
triad solver, from ``point_p1[32]`` to ``difference_up[48]`` (+29.4 ps), and the closest hold is
at FF into the write data of ``u_point_mem1`` (+4.5 ps, ``runs/mseg_signoff_4.rst``).

Global routing ended without overflow on every layer, before and after the repair, on 4.5% of
the tracks, the tightest spot at 81% at (46.7, 164.2) um. Detailed routing ended clean in its
fifth pass (156, 32, 22, 3, 0 markers), with 460,353 vias. Both own clock checks pass on the final layout (``make flat-timing
check-clock-top``): 377.6 ps of insertion and 60.8 ps of skew at SS over the top's and the
tiles' registers, the tile pins within 4.8 ps.

What was not checked
--------------------

* The trunk to the tiles keeps no layer or rule of its own in the router, as in the third pass.
