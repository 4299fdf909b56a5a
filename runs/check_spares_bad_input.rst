Spare check on bad input
========================

``scripts/check_spares.py`` (commit 43037f1) was run before the spare stage had produced a
layout. We took a copy of release 3.0's routed tile (``build/mseg_tile/6_final.def`` of commit
323c51c, which has no spares) and let ``scripts/check_spares_inputs.py`` add 15 islands on a
14 um lattice, each cell in the filler space nearest its lattice point, every input on the
island's ``spare_NNN_tie_lo``, each flop on the nearest leaf of the ``clk`` tree and its outputs
free. The same script then wrote one copy broken in each way that the check must catch::

    python3 scripts/check_spares_inputs.py --def TILE_3_0.def --lef LEFS --kinds flow/spare_island.txt \
        --spacing 14 --out build/check_spares/tile
    python3 scripts/check_spares.py --def build/check_spares/tile/NAME.def --lef LEFS \
        --kinds flow/spare_island.txt --reach 15

``LEFS`` is the list that ``make check-spares`` passes for the tile.

Passing input
-------------

On the copy with islands the check exited 0::

    pass kinds: 15 islands, each with the 16 kinds of flow/spare_island.txt
    pass placed: 240 spares in the standard-cell area (240 FIXED)
    pass area: 15 islands, 22.96 um2 of spares, 0.83% of 2776.97 um2 of standard-cell area, limit 3%
    note area: spares are 1.31% of the 1748.93 um2 of other cells, fillers and decaps left out
    pass reach: worst point (0.000, 56.430) um is 11.934 um from island 009, limit 15 um (10707 points on a 1 um grid with the row corners)
    pass ties: 465 spare inputs on their island's tie net, 0 on other tie nets
    pass outputs: no unused spare drives a net, and 15 tie nets reach only spare inputs
    pass clock: spare_000_sdff CLK on clknet_leaf_0_clk, driven by clkbuf_leaf_0_clk (BUFx6f_ASAP7_75t_L), 2 stages from clk
    ...
    check_spares mseg_tile: PASS, 0 failures

A one-off script, not kept, measured points every 0.25 um along every row edge against every
island by brute force and found the same worst point and distance.

Broken copies
-------------

Each copy differs from the passing one in one place, and each run exited 1 with exactly one
failure line:

==================  ======================================================  =========================================================================================
copy                change                                                  check printed
==================  ======================================================  =========================================================================================
missing_kind        ``spare_007_xnor2`` and its two tie pins removed        ``FAIL kinds: island 007 has no xnor2 (spare_007_xnor2)``
far_point           island 000, at the south-west corner, removed           ``FAIL reach: worst point (0.000, 0.000) um is 24.192 um from island 003, limit 15 um``
                                                                            ``(10707 points ...), 191 points beyond the limit``
untied_input        ``spare_003_nand2_0`` pin A moved to net ``_00001_``    ``FAIL ties: spare_003_nand2_0 A is on _00001_, driven by stage8_inlier\[0\]$_DFF_P_ QN,``
                                                                            ``not by a tie cell``
driving_output      ``spare_005_inv_1`` pin Y added to net ``_00002_``      ``FAIL outputs: spare_005_inv_1 Y is on _00002_ with 3 other pins``
off_tree            ``spare_002_sdff`` CLK left on the port's net ``clk``   ``FAIL clock: spare_002_sdff CLK is on clk, the port's own net: no tree reaches it``
==================  ======================================================  =========================================================================================

A copy with ``+ FIXED`` misspelt on one component line failed at reading
(``FAIL read: ...:21867: component: - spare_006_buf4 ...``), and so did a missing DEF or used
table (``No such file or directory``).

Used spares
-----------

A third copy joins ``spare_004_inv_0`` to logic as an ECO would, with A on ``_00003_`` and Y on
``_00004_``. Without a used table it fails twice, on the tie and on the output. With
``--used`` naming it and ``--base`` pointing at the passing copy it passes
(``pass used: 1 used spares stand where they stood``). Moved one site east as well, it fails
``FAIL used: spare_004_inv_0 is INVx1_ASAP7_75t_L FIXED at (20.412, 21.060) N, was
INVx1_ASAP7_75t_L at (20.358, 21.060) N``.

Top
---

The same script put 238 islands on a 26 um lattice into release 3.0's routed top (145 MB of
DEF). The check passed with a worst point 26.082 um from an island (421,508 points) and 0.32%
of 112,570.49 um2 of standard-cell area (the measure of the area limit at that commit), in 3 to 4.5 s and 288 MB per run. Removing island 000
there leaves no point beyond 30 um, because that island stands at the east edge of
``u_point_mem0`` and the rows that it served lie within 30 um of its neighbours. The other four broken copies failed as in
the tile. Release 3.0's layouts themselves fail at both levels (``FAIL kinds: no spare
islands``, ``FAIL reach: no placed island``).

Not checked
-----------

The check does not look at the spares' dont_touch and placement status beyond PLACED or FIXED,
because the DEF does not carry dont_touch. Clock-tree cells are recognised by name (BUF, INV,
CKINV, ICG), and soft or partial placement blockages count as standard-cell area.

The area limit has since moved from the standard-cell area to the level's other cells, as the
specification's Spare cells section defines it. The standard-cell share is now a note.
