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
and the underated delay arcs (with the top's derates on those) is the next step; it was not tried
in this session, and the miss stays listed with the first attempt's 14.8 ps.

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
