Model against flat slack
========================

``make model-to-flat`` times the top again with each tile as its Liberty view
(``build/mseg_tile/mseg_tile_SS.lib`` and ``_FF.lib``, written from the routed tile), with the
same top netlist, parasitics and constraints as the flat run, and compares the slack of every item
of the flat run. Before the top's tree the clock is defined again at each tile's clock pin, as in
the flat run, so that the views' arcs keep the tile's tree. Sign-off reads the same views.

First tile hand-off
-------------------

On the stitched top before its tree (``3_3_scan_stitch``) and after the tree (``4_1_cts``), both
on commit 4165acd, and on the routed top (``5_2_route``, commit 1b88d02), worst gaps in ps:

=====================  ===========  ==========  ===========  ==================================
mode, check            placed top   top tree    routed top   pins over 10 ps, routed
=====================  ===========  ==========  ===========  ==================================
func, setup at SS      16.1         14.8        14.8         825 of 954
shift, setup at SS     16.1         14.8        14.8         853 of 986
func, hold at FF       8.8          9.8         9.8          0 of 954
shift, hold at FF      8.8          9.8         9.8          0 of 986
=====================  ===========  ==========  ===========  ==================================

::

    FAIL func  setup SS worst gap  14.8 ps at u_tile0/west_rst_n (model 349.5, flat 334.7), 954 pins compared, 825 over 10 ps, 0 timed flat only, 0 on the views only
    pass func  hold  FF worst gap   9.8 ps at u_tile6/east_rst_n (model 201.9, flat 192.1), 954 pins compared, 0 over 10 ps, 0 timed flat only, 0 on the views only
    model_to_flat: 2 failed

The target of 10 ps fails on setup, with the views optimistic, and holds on hold with 0.2 ps to
spare. Every west pin reads 14.6 to 16.1 ps more setup slack on the views than flat.

Cause. A setup arc of a view holds the path inside the tile, less the tile's capture tree, plus the
flop's setup time. Flat timing derates that path 5% late and the capture tree 5% early. The top's
constraints instead derate the whole check arc 5% late, which also grows the tree's credit by 5%.
The views therefore count the capture tree (about 138 ps at SS) about 10% more than flat, some
14 ps, less 5% of the setup time. For hold the same derate falls on the path inside the tile
instead (about 90 ps of hold buffers at FF), which gives the 9 ps seen there. No single factor on
the check arcs fits every pin. A view written with the tile's own derates (late on data, early on
the clock) and no derate on the tile's cells at the top would time both sides as flat does. That
change belongs to the views and the top's constraints, and the figure stands open until then.

Second attempt: views with the tile's own derates
-------------------------------------------------

We wrote the SS and FF views again from the routed tile with the tile's 5% derates kept in the
view session (a scratch copy of ``flow/views.tcl`` that drops only the driving cells and case
analysis), and timed the top with no derate on the tile's cells (``-cell_delay`` and
``-cell_check`` at 1.0 on ``mseg_tile``), on the tree-stage top (``4_1_cts``) and the same flat
run. Worst gaps in ps, views minus flat:

=========================  =======================  =======================
paths                      views without derates    views with derates
=========================  =======================  =======================
top into tile 0, setup     12.3 to 14.8             0.1 to 0.3
tile to tile and out, setup  -2.2 to 14.2           4.1 to 18.2
top into tile 0, hold      8.5 to 9.7               -0.3 to -0.1
tile to tile and out, hold   -0.5 to 9.8            6.6 to 9.1
=========================  =======================  =======================

The derated views time the setup arcs as flat does, to 0.3 ps, but their clock-to-output arcs
read up to 18 ps early, so paths that leave a tile get worse. A view with the derated check arcs
and the underated delay arcs (with the top's derates on those) was the next step.

Third attempt: spliced views
----------------------------

Each corner's view is now spliced from two models written in one session of that corner
(``flow/views.tcl``, ``flow/splice_view.py``): the delay arcs from a model without derates, which
the top derates as its own cells, and the setup and hold arcs from a model with the tile's own
derates. The top's constraints no longer derate the tiles' check arcs. On the final top of
commit d182286 (tile and top laid out again at 8 threads), the first run gave::

    FAIL func  setup SS worst gap  10.9 ps at u_tile0/west_scan_in[0] (model 45.4, flat 34.5), 954 pins compared, 4 over 10 ps, 0 timed flat only, 0 on the views only

All four items over 10 ps were the scan inputs into tile 0, each 10.9 ps off, and their paths
start at the port ``scan_in``. The paths inside the tile and the arcs agree. The difference is
the port budget's reference. The constraints take it from the register nearest the mean clock
arrival, and the flat run counts the tiles' 16,584 registers into that mean (358.0 ps) where the
views hide them (345.3 ps). The input's late arrival is then 833.8 ps in the flat run and 823.2 ps
on the views. The script now reads both references at ``scan_in[0]`` and ``scan_out[0]`` and moves
the model's slack by their difference where the worst path starts or ends at a port:

=====================  ==========================================  =================
mode, check            worst gap                                   paths at a port
=====================  ==========================================  =================
func, setup at SS      9.2 ps at ``u_tile3/east_payload[0]``       4 (input +10.6)
shift, setup at SS     5.8 ps at ``u_tile7/east_scan_out[1]``      0
func, hold at FF       0.5 ps at ``u_tile7/east_payload[90]``      4 (input +6.8)
shift, hold at FF      0.5 ps at ``u_tile7/east_payload[90]``      0
=====================  ==========================================  =================

::

    pass func  setup SS worst gap   9.2 ps at u_tile3/east_payload[0] (model 485.5, flat 494.7), 954 pins compared, 0 over 10 ps, 0 timed flat only, 0 on the views only, 4 at a port (references +10.6 in, +8.0 out)
    pass func  hold  FF worst gap   0.5 ps at u_tile7/east_payload[90] (model 54.3, flat 53.8), 954 pins compared, 0 over 10 ps, 0 timed flat only, 0 on the views only, 4 at a port (references +6.8 in, +4.6 out)
    model_to_flat: all passed

The target of 10 ps is met on every item. The worst setup gap is now pessimistic (the views read
9.2 ps less than flat on the paths from tile 3 to tile 4), with 0.8 ps to spare. Sign-off times
the top with the views and so with their reference, which is the one the integration
document gives for the port budgets.

Bad input
---------

A views folder whose fast-corner view was a copy of the typical one
(``TILE_VIEWS=build/own_checks/bad/views``) exited 1 on hold too::

    FAIL func  hold  FF worst gap  83.1 ps at u_tile0/east_rst_n (model 278.0, flat 194.9), 954 pins compared, 954 over 10 ps, 0 timed flat only, 0 on the views only
    model_to_flat: 4 failed

A path that only the flat run times fails the check. A path that only the views time (a view
has no logic function, so a mode's constant stops at its pins) is counted and listed in
``model_MODE_CORNER.txt``. The first runs, on the placed top, timed 28 to 32 scan outputs on the
views alone in the functional mode, with down to -38.6 ps of setup there, while flat timing holds
them at 0. The runs in the table above have none.
