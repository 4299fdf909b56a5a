Spare density at the control registers
======================================

ECO 2 (release 3.1) built its header flags from the two 16-bit error counts and found only five
islands within 30 um of its 34 registers, so its trees took spares up to 69 um away (design
review, R4-1). The lattice of the spare stage spaces islands evenly over the standard-cell area,
while a small ECO starts where counters, flags and states gather, in the west bay between the
macros and tile 0. The spare stage now adds islands there at both tops (commit 00d835f). It takes
every register of a bus of at most 16 bits in the stream input, sequencer, point store, sampler
and triad solver, less the memory controller's registers at the macros' pins, and adds islands
where most of those registers still have fewer than 36 two-input functions (four islands) within
30 um, for as long as the spares stay within 3% of the level's other cells. The settings are in
``flow/mseg.tcl``, which the compact top's settings source. Commit 5346b0b makes the compact
top's stages follow that file too, since its stamps had only followed ``flow/mseg_compact.tcl``.

The runs
--------

All layouts were built in one build folder at 8 threads. The 5:1 top was built without the
change at commit c7e340d and with it at commit 00d835f (``make gds-top``). The compact top was
built without it at commit a720d3e and with it at commit 5346b0b (``make gds-compact``). The
layout of the 5:1 top at 00d835f equals the one made from c7e340d's sources with the same change
(same DEF checksum), so main's compact commit in between does not move it. Main's later commits,
under 00d835f, change documents, review scripts and the bench's runs but no layout input, and
``make gds-top gds-compact`` at 5346b0b ran no layout stage. Each layout had
``signoff run signoff/NAME.toml --only placement,timing,power`` with its own ``--out``, and
``make check-spares`` (``top_build=build/mseg_compact`` for the compact top). Release 3.1's
figures come from the base's final DEF of its release run, read by the same two scripts. The
groups were counted by ``make spare-density`` (``SPARE_DENSITY_DEF=`` for the other layouts),
which reads ``scripts/spare_groups.txt``. The first sign-off run on the 5:1 top without the
change failed power with ``macro.report: there is no file build/signoff_runs/tile_full/report.json``,
because the build folder held no run of the tile. The tile's run of main's build, on the same
tile files, was copied in, and power was run again alone.

The stage printed (``reports/spares.txt``)::

    5:1 top   islands 153 (80 on the lattice)   spare_share_pct 3.00   control_islands 23
              control_registers 1361 in buses of at most 16 bits
              control_short 4 below 36 two-input functions within 30.0 um   control_fewest 27
    compact   islands 82 (22 on the lattice)    spare_share_pct 1.64   control_islands 23
              control_registers 1361 in buses of at most 16 bits
              control_short 0 below 36 two-input functions within 30.0 um   control_fewest 36

On the 5:1 top the stage stopped at its 3% (234.23 um2 of 7,814.19 um2 at global placement) with
four registers short, each with 27. The compact top's standard-cell area is under a third of
the 5:1 top's (34,990 against 112,570 um2), so its lattice needs fewer islands, and it stopped
when every register had 36. All 23 new islands of either top lie in the west bay (x from 109
to 205 um), none in the macro channels.

Counts by group
---------------

Each cell gives the islands within 30 um of any register of the group, the two-input functions
that they hold (NAND2, NOR2, AOI22, OAI22, AO22, XOR2 and XNOR2, nine an island), and the fewest
two-input functions that any one register of the group has within 30 um. Every island also holds
two buffers and two inverters, so ECO 2's cone now has 26 of each within reach on both tops
against 10 before.

==================  =========  ============  ============  ==============  ============  ==============
group               registers  release 3.1   5:1 before    5:1 after       compact       compact after
                                                                           before
==================  =========  ============  ============  ==============  ============  ==============
eco2_cone           34         5 / 45 / 9    5 / 45 / 9    13 / 117 / 27   4 / 36 / 9    13 / 117 / 36
sequencer_beat      88         5 / 45 / 9    6 / 54 / 9    19 / 171 / 27   6 / 54 / 9    18 / 162 / 36
stream_in_counts    39         4 / 36 / 9    5 / 45 / 9    15 / 135 / 36   4 / 36 / 9    17 / 153 / 45
point_store_counts  41         10 / 90 / 9   10 / 90 / 9   23 / 207 / 27   7 / 63 / 9    18 / 162 / 36
sampler_control     26         3 / 27 / 9    3 / 27 / 9    7 / 63 / 45     3 / 27 / 9    10 / 90 / 36
triad_control       23         5 / 45 / 9    6 / 54 / 9    15 / 135 / 36   5 / 45 / 9    14 / 126 / 36
==================  =========  ============  ============  ==============  ============  ==============

ECO 2's cone needed about 32 two-input functions and a few inverters. Before the change its
registers reached 45 (release 3.1, where R4-1 counted the same five islands, 014, 017, 018, 021
and 024) and single registers only one island. Now 117 lie within 30 um of the cone, and each
of its registers has at least three islands (5:1) or four (compact) of its own. The cone's
worst register on the 5:1 top is ``u_sequencer.beat_data[54]``. The header register is a 64-bit
bus, which the stage does not count as control, and it still has three islands.

The compact review's script (``scripts/spare_cone_reach.py DEF 30 32`` with the cone's three
patterns) measures from the registers' and cells' origins and counts the AND and OR kinds alone
(seven an island). It reads, before and after:

=========  ==============================  ==============================
top        before                          after
=========  ==============================  ==============================
5:1        5 islands, 35 cells, 29.5 um    13 islands, 91 cells, 14.0 um
compact    4 islands, 28 cells, 44.7 um    10 islands, 70 cells, 14.0 um
=========  ==============================  ==============================

The distance is the one at which the 32nd cell is reached. Finding R5-2 asks for at least five
islands and 35 cells within 30 um, which both tops now have.

Islands and reach
-----------------

``make check-spares`` measures the share against the level's other cells in the final layout,
fill and decaps left out, and the reach from every point of the standard-cell area::

    5:1 top  pass area: 153 islands, 234.23 um2 of spares, 2.80% of the 8368.47 um2 of other cells, limit 3%
    5:1 top  pass reach: worst point (198.720, 111.780) um is 27.648 um from island 047, limit 30 um
    compact  pass area: 82 islands, 125.53 um2 of spares, 1.39% of the 9036.70 um2 of other cells, limit 3%
    compact  pass reach: worst point (94.230, 42.660) um is 27.648 um from island 007, limit 30 um

==========================  ===================  ==================  ==================  ==================
layout                      islands              spare share         worst reach point   check-spares
==========================  ===================  ==================  ==================  ==================
release 3.1                 130                  2.39%               27.810 um           PASS
5:1 before (c7e340d)        130                  2.38%               27.810 um           PASS
5:1 after (00d835f)         153 (23 control)     2.80%               27.648 um           PASS
compact before (a720d3e)    59                   1.00%               27.648 um           PASS
compact after (5346b0b)     82 (23 control)      1.39%               27.648 um           PASS
==========================  ===================  ==================  ==================  ==================

Cost
----

Figures are sign-off's (placement, timing and power at TT on the workload), with the legalizer's
displacement and the router's wire length from the layout logs. Both power figures rest on the
SRAMs' stated power, so they are estimates.

===============================  ================  ================  ================  ================
figure                           5:1 before        5:1 after         compact before    compact after
===============================  ================  ================  ================  ================
setup at SS, func                +53.5 ps          +51.8 ps          +34.1 ps          +22.2 ps
hold at FF                       +5.7 ps           +11.1 ps          +10.7 ps          +13.4 ps
setup at SS, shift               +429.6 ps         +439.4 ps         +369.7 ps         +355.5 ps
power / clock power              56.57 / 3.84 mW   56.81 / 3.98 mW   55.92 / 3.04 mW   56.08 / 3.18 mW
cell area                        8,240.8 um2       8,268.2 um2       8,937.2 um2       8,978.6 um2
placed cells                     51,421            51,275            58,898            59,344
insertion / skew at SS           359.4 / 65.0 ps   337.7 / 50.7 ps   265.6 / 34.1 ps   285.8 / 42.3 ps
legalizer displacement           9,427.9 um        9,449.4 um        9,137.7 um        9,151.5 um
routed wire                      471,803 um        471,561 um        443,169 um        445,320 um
router DRC markers               0                 0                 0                 0
sign-off electrical              PASS              PASS              PASS              FAIL
===============================  ================  ================  ================  ================

The islands cost 0.24 mW on the 5:1 top and 0.17 mW on the compact top, of which 0.14 mW is
clock power for the 23 new spare flops and their leaves. Placement moved little, and the routed
wire changed by under 0.5%. The worst setup paths of every layout are the west stream's inputs
into ``u_stream_in.beat_data``, which the ports' budgets and the hold padding set. On the 5:1
top they lost 1.7 ps. On the compact top they lost 11.9 ps (``in_data[3]``, +22.2 ps), because
the clock arrival that the ports count from came out 18 ps later (307.7 against 289.3 ps at SS)
and that input took three hold buffers. The 23 new spare flops are sinks of that tree and stand
among the stream input's beat registers, so we count this as a cost of the islands.

The compact top failed electrical after the change::

    fail slew/func/SS: 1 pins over; worst u_tile4/west_scan_in[0] 0.3303 ns (at most 0.3199)

The net joins tile 3's ``east_scan_out[0]`` to tile 4's ``west_scan_in[0]`` at the turn of the
array, where the second row's R180 puts the two pins at opposite ends of the east edge. The
four such nets are 170 to 177 um long, hold no buffer (global placement holds every net between
tiles as it would between abutting tiles), and already read 282 ps before the change. After it
the router put more of ``_12393_`` on M3 (99 um against 85) and the slew rose to 330 ps. The
islands lie about 200 um west of these nets. The cause is the unbuffered turn, which any
placement change can push over. It wants buffers at the turn or a held route on M6 and M7, in
the compact top's own flow, and this record leaves it open.

The 5:1 top of commit c7e340d reads +5.7 ps of hold at FF on ``in_data[91]`` at sign-off, under the
10 ps that the top keeps for the west stream. The layout with the islands reads +11.1 ps on
``in_data[36]``. That margin comes from the tree and repair, not from the islands.

The tile
--------

The spare stage's script is an input of the tile's spare stage, so the first ``make gds-tile
views-tile`` after commit 00d835f ran the tile's spare stage again, which wrote a byte-identical
``3_1_spares.odb`` and report, and nothing after it ran. A second call ran nothing. The tile's
GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and DEF keep release 3.1's checksums (sha256
d8f353bf..., 08638a37..., ae925900..., 1a7629d1..., b7dbeb73..., 69568aaa..., bc9e5e9f...,
fcdd1ad2...). Main's compact commit changed the floorplan, scan stitch, clock tree and backend
scripts, which ran the tile's stages from the floorplan on once more, all with byte-identical
results.

Bad input
---------

The density script failed on a missing DEF and on a group pattern that matches no register
(``packet_error`` for ``packet_errors``), each with exit 1::

    python3 scripts/spare_density.py --def build/mseg/6_final_missing.def --lef LEFS
    FAIL read: build/mseg/6_final_missing.def: No such file or directory
    spare_density: FAIL, an input could not be read

    python3 scripts/spare_density.py --def RELEASE_3_1/6_final.def --lef LEFS --groups GROUPS
    FAIL groups: GROUPS:2: eco2_cone pattern u_stream_in\.packet_error\[\d+\] matches no register
    spare_density mseg: FAIL, 1 failures

``LEFS`` is the list that ``make spare-density`` passes, and ``GROUPS`` held two lines, the
first ``eco2_cone u_point_store\.detected_count\[\d+\]``. The stage itself stops when the
settings name no register: with ``spare_control_units`` set to ``u_stream_out`` and a width of
0 it failed with ``spares: no registers of narrow buses in u_stream_out``. These trials ran the
stage on the 5:1 top's placed database with a scratch settings file that sourced
``flow/mseg.tcl`` and changed one setting, which is not kept. With 27 in place of 36 the stage
stopped at 17 islands and 2.88% with no register short, and with the SVD unit added to the units
it used all 23 and left 18 of 1,606 registers short.

Not checked
-----------

No whole sign-off was run on the new layouts, so DRC, LVS, antennas, IR drop, equivalence and
the gate-level runs are unchecked there. The own checks other than ``check-spares`` (scan shift,
flat timing, clock and SRAM pin checks) were not run either. No ECO was mapped onto the new
islands, since ECO 2's flags are now in the RTL. The counts measure from each register's centre
and say nothing of the routing room around an island. The compact top's electrical failure
above stays open.
