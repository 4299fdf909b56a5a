Flat timing across the tiles
============================

``make flat-timing`` times the top with each tile's routed netlist and parasitics read under its
instance (``read_spef -path``). The top's netlist comes from its latest database, and its wires
are estimated from the placement until the top is routed, then extracted. Each mode is timed with
the slow corner for setup and the fast corner for hold. Every tile pin is an item: a west pin
driven from the top, or an east pin with its loads at the top or in the next tile (the abutment).
Its slack is the worst slack at the leaf pins on the far side of the boundary, so only paths that
cross it count. Each item's slack is written to ``build/own_checks/flat_timing/MODE_CORNER.txt``,
and the script prints the worst of each boundary. A timed net with loads but no parasitics fails
the run.

Placed top, before its tree
---------------------------

On the stitched top (``3_3_scan_stitch``) the clock is ideal at the top. An ideal clock would also
take each tile's own tree out of the timing, so the tiles' clock pins were cut from the top's clock
net and the clock was defined again at each tile's first tree buffer, with no delay or slew ahead
of it::

    flat_timing: top 3_3_scan_stitch, parasitics at the top estimated from the placement of 3_3_scan_stitch, in the tiles extracted (build/mseg_tile/6_final.spef)
    pass func  setup SS top>u_tile0       191.6 ps at u_tile0/west_scan_in[0]    104 pins timed, 9 untimed
    pass func  setup SS u_tile0>u_tile1   411.9 ps at u_tile0/east_rst_n         107 pins timed, 5 untimed
    pass func  setup SS u_tile7>top        17.0 ps at u_tile7/east_valid         101 pins timed, 4 untimed
    pass func  hold  FF top>u_tile0        76.8 ps at u_tile0/west_kind[1]       104 pins timed, 9 untimed
    pass func  hold  FF u_tile0>u_tile1   150.6 ps at u_tile0/east_payload[18]   107 pins timed, 5 untimed
    pass func  hold  FF u_tile7>top       132.7 ps at u_tile7/east_payload[12]   101 pins timed, 4 untimed
    flat_timing: all passed

Top with its tree
-----------------

Once the top's tree was built (``4_1_cts``, commit 4165acd) the clock is propagated from the port::

    flat_timing: top 4_1_cts, parasitics at the top estimated from the placement of 4_1_cts, in the tiles extracted (build/mseg_tile/6_final.spef)
    flat_timing: clock propagated through the top's tree
    FAIL func  setup SS top>u_tile0        -0.9 ps at u_tile0/west_scan_in[0]    104 pins timed, 9 untimed
    pass func  setup SS u_tile0>u_tile1   409.2 ps at u_tile0/east_rst_n         107 pins timed, 5 untimed
    pass func  setup SS u_tile7>top       129.4 ps at u_tile7/east_valid         101 pins timed, 4 untimed
    pass shift setup SS u_tile0>u_tile1  4429.0 ps at u_tile0/east_scan_out[3]   111 pins timed, 1 untimed
    pass func  hold  FF top>u_tile0       152.4 ps at u_tile0/west_kind[1]       104 pins timed, 9 untimed
    pass func  hold  FF u_tile0>u_tile1   149.2 ps at u_tile0/east_payload[18]   107 pins timed, 5 untimed
    pass func  hold  FF u_tile7>top        16.1 ps at u_tile7/east_payload[35]   101 pins timed, 4 untimed
    flat_timing: 1 failed

The seven abutments give the same figures within 9 ps (worst abutment hold 143.6 ps at FF, between
``u_tile3`` and ``u_tile4``), and the shift mode gives the same hold as the functional one.

Routed top
----------

On the routed top (``5_2_route``, commit 1b88d02) the top's wires are extracted::

    flat_timing: top 5_2_route, parasitics at the top extracted from 5_2_route, in the tiles extracted (build/mseg_tile/6_final.spef)
    pass func  setup SS top>u_tile0        33.2 ps at u_tile0/west_scan_in[0]    104 pins timed, 9 untimed
    pass func  setup SS u_tile0>u_tile1   412.4 ps at u_tile0/east_rst_n         107 pins timed, 5 untimed
    pass func  setup SS u_tile7>top       113.9 ps at u_tile7/east_payload[50]   101 pins timed, 4 untimed
    pass func  hold  FF top>u_tile0       122.5 ps at u_tile0/west_kind[1]       104 pins timed, 9 untimed
    pass func  hold  FF u_tile0>u_tile1   147.8 ps at u_tile0/east_payload[18]   107 pins timed, 5 untimed
    pass func  hold  FF u_tile7>top        67.2 ps at u_tile7/east_kind[1]       101 pins timed, 4 untimed
    flat_timing: all passed

The worst abutment hold is 141.7 ps, between ``u_tile3`` and ``u_tile4``, in both modes.

=============================  =============  ===========  ===========
worst slack (ps)               placed top     top tree     routed top
=============================  =============  ===========  ===========
func setup, top to tile 0      191.6          -0.9         33.2
func setup, tile 7 to top      17.0           129.4        113.9
abutment hold, FF              150.6          143.6        141.7
func hold, tile 7 to top       132.7          16.1         67.2
=============================  =============  ===========  ===========

The miss at the tree stage is the path from the west bay's scan chain into
``u_tile0/west_scan_in[0]`` in the functional mode, where the flop's SI setup check still stands,
by 0.9 ps on estimated wires. The repair at global routing closed it (33.2 ps routed).

The untimed pins are constant in the mode or unread: ``west_inlier`` of tile 0 and
``west_scan_en`` (held by the mode), ``west_inlier[7]`` of every tile (unread), and in the
functional mode ``east_scan_en`` and the four ``east_scan_out`` (gated low by scan enable).

The estimate leaves out the nets of an ideal clock and those that the mode holds constant. The
first version estimated with the functional constraints read, so after the tree it left out every
clock net (720 timed nets without parasitics, ``clk`` and ``clkbuf_0__12736_/Y`` among them) and
in shift two scan enable buffers. The estimate now runs with the clock alone, propagated behind
the tree.

Bad inputs
----------

A copy of the tile netlist with the buffer on ``east_valid`` (``output537``) changed from
BUFx2 to the hold buffer HB4xp67 (``TILE_BUILD=build/own_checks/bad/slow_output``), on the placed
top, exited 1::

    FAIL func  setup SS u_tile7>top      -100.8 ps at u_tile7/east_valid         101 pins timed, 4 untimed
    flat_timing: 1 failed

A copy of the tile's parasitics cut to its first 100 nets exited 1 on every mode and corner::

    FAIL func  setup SS parasitics      96939 timed nets without parasitics u_tile0/_10365_/Y u_tile0/_10366_/Y ...

A parasitics file cut in the middle of a net stops the tool with a read error, which also exits 1.
The routed top was timed from its routed database, not yet from its final one after fill.

Constraints behind the tree
---------------------------

The port budgets of the top's constraints follow the clock tree: with ``::clock_tree_built`` set
they are taken against the register nearest the mean clock arrival, and without it against the
clock's edge. The script read the constraints without it, so on the final top (commit 6ba68e2)
the scan inputs had their budget of before the tree, and hold failed::

    FAIL func  hold  FF top>u_tile0       -66.6 ps at u_tile0/west_scan_in[3]

The script now sets it from the stage. On the final top of commit d182286 (layout at 8 threads,
tile views spliced as the model-to-flat record says), every item passes:

=============================  ==========================================
worst slack (ps)               final top
=============================  ==========================================
func setup, top to tile 0      27.8 at ``u_tile0/west_scan_in[2]``
func setup, tile 7 to top      104.1
abutment hold, FF              143.7
func hold, top to tile 0       131.5
func hold, tile 7 to top       42.7
=============================  ==========================================
