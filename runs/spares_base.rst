Release 3.1 base: spare islands at both levels
==============================================

Release 3.0's RTL was laid out again at both levels with the spare stage (``flow/spares.tcl``,
specification section Spare cells) between global placement and detailed placement. The working
build is commit c1408d6, from the tile's synthesis on, with ``make build/mseg/6_final.gds`` at 8
threads, then ``make signoff-tile``, ``make signoff-top`` and ``make own-checks``. Release 3.0's
figures are those of its release run on commit 323c51c (runs/release_3_0.rst).

Insertion
---------

The stage read its standard-cell area from the rows of the placed level, less the blocks with
their halos, the blockages and the fixed cells, and printed (``reports/spares.txt``)::

    tile: islands 14 (9 on the lattice)   reach 15.0 um   spare_area_um2 21.43    spare_share_pct 1.29
    top:  islands 130 (80 on the lattice) reach 30.0 um   spare_area_um2 199.02   spare_share_pct 2.55

The shares are against the cells at global placement. ``make check-spares`` measures the final
layouts::

    mseg_tile  pass area: 14 islands, 21.43 um2 of spares, 1.23% of the 1748.17 um2 of other cells, limit 3%
    mseg_tile  pass reach: worst point (41.472, 0.000) um is 12.960 um from island 008, limit 15 um
    mseg       pass area: 130 islands, 199.02 um2 of spares, 2.39% of the 8315.83 um2 of other cells, limit 3%
    mseg       pass reach: worst point (198.720, 112.050) um is 27.810 um from island 026, limit 30 um

The first run of the top stopped with no room for an island at (25.65, 93.15) um. The stage
had taken each row of the die as one row, but beside the macros a row is cut into segments.
The search now looks at every row segment within six rows of the target. The lattice seeds
9 islands in the tile and 80 at the top. The rest fill the points that the lattice leaves out of
reach, mostly beside macros, along the die's edges and at the channels between tiles.

Hold on the west stream inputs
------------------------------

Release 3.0 signed off with +4.6 ps of hold at FF, from ``in_data[84]`` to
``u_stream_in.beat_data[84]``. The route stage now pads every end reached from an ``in_*`` port
to 16 ps in the flow's own estimate (``pad_port_inputs``, 10 ps at sign-off plus the 3.4 ps by
which release 3.0's routed top read less than the estimate behind its repair). In this build the
step found every one of the 130 ends above 16 ps already and added no cell
(``port inputs: 0 delay cells on 130 ends``). Sign-off's worst hold at FF is +11.9 ps, from
``in_data[87]`` to ``u_stream_in.beat_data[87]``. The gain came from the new tree, which clocks
the beat register later against the ports' reference arrival than release 3.0's did, and not
from the padding. The padding stays in the flow as the guard that the finding asked for.

Base against release 3.0
------------------------

==========================================  =====================  =====================
figure                                      release 3.0            base (c1408d6)
==========================================  =====================  =====================
tile setup at SS / hold at FF, ps           +52.6 / +8.0           +52.7 / +7.8
tile shift setup at SS, ps                  +4,188.5               +4,183.7
tile power at TT, mW (goal 3.19)            2.872                  2.906
tile clock / registers / logic, mW          0.504 / 1.300 / 1.067  0.521 / 1.321 / 1.063
tile insertion / skew at SS, ps             172.1 / 20.0           169.1 / 15.2
tile placed cells, cell area um2            11,203, 1,730.8        11,460, 1,751.5
tile IR drop, VDD                           0.22%                  0.20%
tile SLVT share                             20.0%                  20.3%
top setup at SS / hold at FF, ps            +60.2 / +4.6           +42.4 / +11.9
top shift setup at SS, ps                   +463.8                 +433.4
top power at TT, mW (goal 58.9)             55.41                  56.78
top clock / registers / logic, mW           3.084 / 4.315 / 0.883  4.014 / 4.505 / 0.865
top insertion / skew at SS, ps (goal 70)    354.4 / 35.9           362.4 / 48.8
top logic cells / registers                 41,002 / 11,799        40,651 / 11,799
top placed cells, cell area um2             48,417, 8,017.1        50,451, 8,180.4
top IR drop, VDD                            0.91%                  0.92%
top SLVT share                              11.5%                  7.1%
mutants top, of 30 and of 20 (bar 26)      26, 17                 26, 17
mutants tile, of 30 and of 20               29, 15                 29, 18
scoring pass, 2,048 points                  2,157                  2,157
==========================================  =====================  =====================

Both levels keep every target. The top's worst setup is still ``out_ready`` into the output
FIFO (``u_stream_out.fill[0]``), now through six hold delay cells (126 ps) against five, which
takes it from +60.2 to +42.4 ps. Its hold is repaired for the FIFO's own paths into the same
pin, where the output bay's registers sit early in the tree.

The clock power rose by 0.93 mW at the top. The spare flops are sinks of the tree, 34 of its 486
leaf buffers drive spare flops only, and those leaves and flops draw about 0.72 mW over the
block (the tile's 14 spare flops and 3 leaves draw about 35 uW a tile). The spare flops are
also the earliest sinks (``spare_062_sdff`` at the top), which raises the skew to 48.8 ps
within the 70 ps goal. Synthesis of the top gave 351 fewer cells than release 3.0's, because
the tile's new timing views moved its estimate.

Sign-off
--------

The tile gave SIGNOFF PASS (28). The top passed every check but ``record``, which compared
with release 3.0's rows (cell area, power, setup slack). The rows of the moved figures were
then written with ``--record --only placement,power,slack`` at both levels.
