Integration notes
=================

``mseg`` is placed in the SoC as one hard block between the feature tracker on its west side and
the object tracker on its east side. It has one clock, one asynchronous reset, a 128-bit input
stream, a 64-bit output stream and four scan chains. Inside are eight copies of the scoring tile
``mseg_tile``, itself a hard macro, and four SRAM macros of the ASAP7 kit (three
``fakeram7_2048x39`` and one ``fakeram7_256x32``). The handshake and reset behaviour at the
ports is given in the Interface page, and the formats in the specification.

Release 3.0 is the 1.2 GHz speed grade of the block. ``clk`` runs at 833 ps in the functional
mode, against 1.0 ns in release 2.0, and the scan shift clock stays at 10 ns. The ports keep
their function, their cycle rules and their pins, and only their timing changes. A scoring pass
of 2,048 points now takes 2,157 cycles instead of 2,156, because a point read takes one cycle
more, and the tile latency stays at 8. The tile keeps release 2.0's RTL and is laid out again on
a larger outline, 41.472 x 66.960 um, with new port budgets at the abutment. At the top, the
east bay now takes its reset from tile 7, tile 0's scan inputs are gated by the scan enable,
and the tiles' clock trunk is balanced on the routed top. The specification's section Speed
grade gives the changes unit by unit.

The layout figures in the next four sections and the supply straps under Power were read from
the routed databases of both levels by ``make layout-facts``, which writes
``build/LEVEL/layout_facts.txt`` (LEVEL is ``mseg_tile`` or ``mseg``), on the working build of
commit e27c360. The same target writes the compact top's figures too, with a line for each row
of tiles (orientation, direction and members), the channels in each row, the turn between the
rows and the nets that cross the turn. Against release 2.0 (commit 0d77a52), the top's outline, pins, supply straps,
SRAM macro places and routing layers are unchanged. The tile's outline, pins, straps and clock
pin moved with its new outline, and so did the tiles' places in the top, the blockages between
them and the nets across the channels. Coordinates are in um from the lower left corner of the
level, and a pin's place is the centre of its shape.

Outline and layers
------------------

======================  ===========================  ===========================
item                    top (``mseg``)               tile (``mseg_tile``)
======================  ===========================  ===========================
outline                 885.600 x 177.120 um         41.472 x 66.960 um
shape                   5.0 times as wide as tall    1.6 times as tall as wide
signal routing          M2 to M7                     M2 to M5
supply routing          M1 and M2 rails, M5 to M7    M1 and M2 rails, M5 straps
                        straps
highest layer used      M7                           M5
free above the level    M8, M9                       M6 to M9
======================  ===========================  ===========================

The block's wiring, pins and straps reach M7 and nothing of it lies higher, so the SoC may route
across the block on M8 and M9 only, and its upper grid lands on the top's M7 supply straps (see
Power). The hand-off has no abstract of the top, so the SoC's own abstract of ``mseg`` must block M1
to M7 over the whole outline. Over each tile the top routes on M6 and M7 alone, because the tile's
abstract blocks M1 to M5 over its outline. Over the SRAM macros it routes on M5 to M7, since the
macros block M1 to M4.

The tile grew from release 2.0's 40.608 x 64.800 um by 0.864 um in width and 2.160 um (eight
rows) in height, because its cells were synthesized again for 833 ps. The outline is set by
the cell area at 58% utilization, as the specification's section Floorplan derives it, and the
routed tile fills 63.0% of it (``make check-vt-share``).

Pins
----

The top's stream pins sit at mid-height on the west and east edges, every second track, and the
side pins (reset and scan) are just north of them. The highest bit of each bus is the
northernmost pin, so ``in_data[127]`` is at y 96.592 and ``in_data[0]`` at y 80.336.

=============================  ====  ======  =====  ====  =====================  ===========
pins                           dir   edge    layer  pins  place (um)             pitch (um)
=============================  ====  ======  =====  ====  =====================  ===========
``rst_n``                      in    west    M6     1     y 97.616
``scan_en``                    in    west    M6     1     y 97.488
``scan_in[3:0]``               in    west    M6     4     y 96.976 to 97.360     0.128
``in_valid``                   in    west    M6     1     y 96.848
``in_ready``                   out   west    M6     1     y 96.720
``in_data[127:0]``             in    west    M6     128   y 80.336 to 96.592     0.128
``scan_out[3:0]``              out   east    M4     4     y 91.788 to 92.076     0.096
``out_valid``                  out   east    M4     1     y 91.692
``out_ready``                  in    east    M4     1     y 91.596
``out_data[63:0]``             out   east    M4     64    y 85.452 to 91.500     0.096
``clk``                        in    north   M7     1     x 442.832
=============================  ====  ======  =====  ====  =====================  ===========

The west pins are on M6 because the SRAM macros fill the west bay from the edge inwards, and M6
tracks are kept free over them for the stream input. Pin shapes are 0.070 x 0.032 um on M6,
0.032 x 0.070 um on M7 and 0.084 x 0.024 um on M4.

The tile's chain pins are all on M4, spread over the height in the order below from the north
end, 0.576 um apart (0.528 um in release 2.0), each east pin at exactly its west pin's y and the
highest bit of each bus northernmost. The tile's ``clk`` is on M5 at the middle of its north
edge, and its shape is 0.024 x 0.084 um.

=======================  ========================  =====  =====================
west (in)                east (out)                pins   y (um)
=======================  ========================  =====  =====================
``west_rst_n``           ``east_rst_n``            1      64.956
``west_scan_en``         ``east_scan_en``          1      64.380
``west_valid``           ``east_valid``            1      63.804
``west_kind[1:0]``       ``east_kind[1:0]``        2      62.652 to 63.228
``west_inlier[7:0]``     ``east_inlier[7:0]``      8      58.044 to 62.076
``west_payload[95:0]``   ``east_payload[95:0]``    96     2.748 to 57.468
``west_scan_in[3:0]``    ``east_scan_out[3:0]``    4      0.444 to 2.172
``clk``                                            1      x 20.748, north edge
=======================  ========================  =====  =====================

Macros and keep-outs
--------------------

===========================  ==================  ======  ======================  ==================
instance                     macro               orient  lower left (um)         size (um)
===========================  ==================  ======  ======================  ==================
``u_point_mem0.u_ram``       fakeram7_2048x39    MY      0.000, 5.280            20.330 x 166.600
``u_point_mem1.u_ram``       fakeram7_2048x39    R0      46.656, 5.280           20.330 x 166.600
``u_point_mem2.u_ram``       fakeram7_2048x39    MY      68.688, 5.280           20.330 x 166.600
``u_label_mem.u_ram``        fakeram7_256x32     R0      115.344, 67.584         8.360 x 42.000
``u_tile0``                  mseg_tile           R0      203.904, 56.160         41.472 x 66.960
``u_tile1`` to ``u_tile7``   mseg_tile           R0      each 46.656 east of     41.472 x 66.960
                                                         the one before
===========================  ==================  ======  ======================  ==================

No instance carries a halo. The keep-outs are cuts in the cell rows and placement blockages:

* Rows stop 5.184 um (5.212 um beside a mirrored macro) from the channel side of each point
  macro, 5.184 to 5.484 um around the label macro, and 5.184 um west of tile 0, east of tile 7
  and 5.4 um north and south of the tile row. The point macros fill the die's height but for
  5.28 um below and 5.24 um above, which hold no rows.
* Seven hard placement blockages of 5.184 x 66.960 um fill the channels between the tiles.
* The final database holds no routing blockage. The macros' own obstructions block M1 to M4
  over each SRAM and M1 to M5 over each tile.

``u_point_mem0`` stands against the west edge, so its obstructions on M1 to M4 reach the outline
there. Nothing else of the block's own comes closer to the outline than its pins and straps.

Tile abutment
-------------

The eight tiles stand in one row from x = 203.904 to 571.968 um, with their lower edges at
y = 56.160 um and their upper edges at 123.120 um, all in R0, 5.184 um apart. Tile 0 keeps its
release 2.0 place, so the row now ends 6.912 um further east. Between two neighbours, each east output faces the west input of the same name at exactly
the same y. The top joins every pair by a single straight M4 wire across the channel, which
holds no cells. On the working build of commit e27c360 ``layout_facts.txt`` counts 791 nets
between neighbours (113 in each of the 7 channels), every one a single M4 segment from pin to
pin with no y offset, so no cell of the top sits on any of them. The layout flow holds these
nets from timing repair, which would otherwise buffer the scan enable between the tiles. The
tile's clock pin is fed from the top's trunk (see Clock), and its M5 supply straps are joined
from the top's M6 straps.

The top expects every tile unrotated and unmirrored. Mirrored about the y axis a tile would have
its inputs on the east edge, and mirrored about the x axis its pins would lose their partners'
y and its clock pin would face south. A new tile view keeps the abutment only if its pins stay
where they are, and any change of outline or pin place needs a new top floorplan. ``make
check-pins-tile`` holds the tile's LEF to the pairing above.

Spare cells
-----------

From release 3.1 both levels carry islands of spare cells in their base layers (specification,
Spare cells): 14 in each tile, no standard cell farther than 15 um from one, and 130 in the top,
within 30 um. An island holds two NAND2, two NOR2, two inverters, an AOI22, an OAI22, an AO22,
an XOR2, an XNOR2, a BUFx2, a BUFx4f, a scan flop and a tie-low and a tie-high cell, named
``spare_NNN_KIND``. The tile's spares are inside the hard macro and change none of its views'
ports, pins, outline or budgets: its LEF lists the same pins in the same places, and its Liberty
the same arcs and budgets. The spare flops are sinks of each level's clock tree and are in no
scan chain, so the chain lengths are unchanged.

A later fix by metal changes V1, M2, V2 and M3 at either level and holds M1, M4 and every layer
above, so the tile's M5 straps, the top's M5 to M7 straps, the pins and the abutment stay as
they are. Release 3.1's ECO 2 (the header's error flags) was such a change on the top, made from
62 spares in 10 islands with new shapes on those four masks only. Its flags are part of the RTL
from release 4.0, so this release hands off no ECO top, and ECO 2 is rebuilt from commit
cf2ae26. A chip-level ECO that wants the top's spares finds every island in
the routed DEF by name, with its inputs on the island's ``spare_NNN_tie_lo`` net.

Compact top
-----------

Release 4.0 delivers a second top level for a smaller slot. ``mseg_compact`` is the module
``mseg`` itself, from the same RTL, the same synthesized netlist and the same constraints, with
the same eight tiles and four SRAM macros. Its ports, their cycle rules, budgets (450 ps west,
400 ps east) and the clocks are those of the 5:1 top, and a scoring pass takes the same 2,157
cycles. Only its layout differs. The figures below were read by ``make layout-facts`` from the
routed compact top of commit 8e0b23d's working build, the layout that runs/signoff.csv records.

=====================  ==================================================================
item                   compact top (``mseg_compact``)
=====================  ==================================================================
outline                447.552 x 177.120 um (79,270 um2), 2.53 times as wide as tall
signal routing         M2 to M7, over the tiles M6 and M7 only
supply routing         M1 and M2 rails, M5 to M7 straps, as the 5:1 top
highest layer used     M7; M8 and M9 are free
supply pins            VDD and VSS, 42 M7 straps each, 0.544 um wide at a 10.8 um pitch,
                       over the full height (VDD centres 2.632 to 445.432 um, VSS 1.544
                       to 444.344 um)
=====================  ==================================================================

Pins. The pins keep the 5:1 top's edges, layers and pitches. The stream input, ``rst_n``,
``scan_en`` and ``scan_in`` sit on M6 on the west edge between y = 80.336 and 97.616 um, the
stream output and ``scan_out`` on M4 on the east edge (x = 447.552 um) between y = 85.452 and
92.076 um, and ``clk`` on M7 at the middle of the north edge (x = 223.760 um).

Macros. The SRAM macros stand where they stand in the 5:1 top: ``u_point_mem0`` (MY) at x = 0,
``u_point_mem1`` (R0) at 46.656 um, ``u_point_mem2`` (MY) at 68.688 um, all at y = 5.280 um, and
``u_label_mem`` (R0) at (115.344, 67.584) um. The tiles stand in two rows of four with 5.184 um
channels under hard blockages:

=========  ===========  =====================  ===========================================
row        orientation  tiles, lower left x     y of the lower edge
=========  ===========  =====================  ===========================================
south      R0           ``u_tile0`` 226.368 to  4.320 um; west to east
                        ``u_tile3`` 366.336
north      R180         ``u_tile4`` 366.360 to  105.960 um; east to west
                        ``u_tile7`` 226.392
=========  ===========  =====================  ===========================================

The north row is rotated by 180 degrees, so its clock pins sit at the middle of the tiles'
south edges, facing the 34.68 um strip between the rows, and its chain pins run east to west.
It stands 0.024 um east of the south row's columns, which keeps the rotated tiles' pins on the
M4 and M5 tracks. The chain turns at the east end: the 113 nets from ``u_tile3``'s east pins
climb east of the array to ``u_tile4``'s pins on the same edge, on M2 to M7, and 112 of them
pass one to five repair buffers. Every other abutment is a
straight M4 wire across its channel, as in the 5:1 top. The tiles are the same hard macro in
both orientations: the same GDS, LEF and Liberty, byte for byte release 3.1's.

Clock and power. The tiles' trunk lies in the middle strip, with each first buffer midway
between a south tile and the north tile above it. At SS the tiles' clock pins lie within 0.6 ps
of each other, and insertion and skew are in the release notes. The grid is the 5:1 top's and
joins the tiles' M5 straps from M6 in either orientation. Static drop at the workload is in the
release notes, within the top's 2.0%.

Spare cells. The compact top has its own islands, placed by the same stage for the same 30 um
reach, with the islands at the control registers of the section Spare cells above. A metal ECO
on the compact top is a change of its own, with its own spare mapping.

Hand-off views
--------------

The views are built by ``make`` into ``build/LEVEL/``. ``make handoff`` builds the views of the
tile and of both tops from the RTL and lists every file with its size and checksum in
``build/handoff.txt``. The compact top (``mseg_compact``) is the module ``mseg`` with the same
ports, so its views stand in for the 5:1 top's in a slot of its shape.

==========================  =======  ===================  =========================================
view                        level    make target          file
==========================  =======  ===================  =========================================
GDS                         tile     ``gds-tile``         ``build/mseg_tile/6_final.gds``
LEF                         tile     ``views-tile``       ``build/mseg_tile/mseg_tile.lef``
Liberty, SS, TT and FF      tile     ``views-tile``       ``build/mseg_tile/mseg_tile_SS.lib`` and
                                                          the same with ``TT`` and ``FF``
routed netlist              tile     ``views-tile``       ``build/mseg_tile/6_final.v``
parasitics                  tile     ``views-tile``       ``build/mseg_tile/6_final.spef``
constraints                 tile     ``handoff``          ``build/mseg_tile/handoff/``, see below
GDS, tiles merged           top      ``gds-top``          ``build/mseg/6_final.gds``
routed netlist              top      ``handoff``          ``build/mseg/6_final.v``
parasitics                  top      ``handoff``          ``build/mseg/6_final.spef``
constraints                 top      ``handoff``          ``build/mseg/handoff/``, see below
GDS, tiles merged           compact  ``gds-compact``      ``build/mseg_compact/6_final.gds``
routed netlist              compact  ``handoff``          ``build/mseg_compact/6_final.v``
parasitics                  compact  ``handoff``          ``build/mseg_compact/6_final.spef``
constraints                 compact  ``handoff``          ``build/mseg_compact/handoff/``, see below
layout figures              each     ``layout-facts``     ``build/LEVEL/layout_facts.txt``
==========================  =======  ===================  =========================================

The constraints come as one file for each mode and corner (see Constraints):

==============  ======  ==============================  ========================  ================================
mode            corner  tile                            top                       compact top
==============  ======  ==============================  ========================  ================================
functional      SS      ``mseg_tile_func_SS.sdc``       ``mseg_func_SS.sdc``      ``mseg_compact_func_SS.sdc``
functional      FF      ``mseg_tile_func_FF.sdc``       ``mseg_func_FF.sdc``      ``mseg_compact_func_FF.sdc``
scan shift      SS      ``mseg_tile_shift_SS.sdc``      ``mseg_shift_SS.sdc``     ``mseg_compact_shift_SS.sdc``
scan shift      FF      ``mseg_tile_shift_FF.sdc``      ``mseg_shift_FF.sdc``     ``mseg_compact_shift_FF.sdc``
==============  ======  ==============================  ========================  ================================

Timing is signed off at SS and FF alone, so there is no TT file. The TT Liberty view of the tile
serves power analysis.

The tile's LEF and Liberty are written from its routed database, one corner a session, without a
driving cell on ``clk``. Each Liberty view takes its setup and hold arcs from a model with the
tile's own 5% derates and its delay arcs from a model without derates (specification, section
Timing budgets). A parent that reads them derates the tile's delay arcs as its own cells and puts
no derate on its check arcs, as the top's constraints do. The SRAM macros stay black boxes in the
top's GDS, and the kit's views of them are not part of the hand-off.

Earlier releases are rebuilt from their own commits with ``make handoff``: release 1.0 from
commit c296259, release 1.1 from commit db937fd and release 2.0 from commit 0d77a52. Release 1.1
is ECO 1 on release 1.0's routed top with release 1.0's tile, and its top views are written into
``build/mseg_eco1/``. The three earlier releases share the top's outline, pins and supply straps
above, and their tile is the 40.608 x 64.800 um one, whose pins and places are not those above.
A release 2.0 tile view therefore can't be placed in a release 3.0 top, nor the reverse.

Clock
-----

There is one clock, ``clk``, at 1.2 GHz (833 ps) in the functional mode. The top's limit of
595 ps from the clock pin to any flop matches the insertion delay of the two neighbours, so both
streams are timed between matched trees.

==========================  =================================  ================================
target                      top (``mseg``)                     tile (``mseg_tile``)
==========================  =================================  ================================
clock pin                   middle of the north edge, on M7    middle of the north edge, on M5
period                      833 ps functional, 10 ns shift     the same
insertion delay             at most 595 ps from the root to    at most 350 ps from the clock
                            any flop, the tiles' included      pin to any flop
skew                        100 ps, goal 70 ps at SS           80 ps
uncertainty                 30 ps setup, 8 ps hold             the same
==========================  =================================  ================================

The top tree must reach each tile's clock pin no later than 595 ps less the tile's own insertion
delay, and bring the eight tile clock pins within 10 ps of each other. Setup is timed at the slow
corner (SS, 0.63 V, 100 C) and hold at the slow and fast corners, with 5% on-chip variation.

The tiles hang on a trunk of their own above the array, with delay cells between the clock port
and its root. In release 2.0 the clock tree step set that delay from arrivals estimated on the
placed wires, which read the top's tree slower than extraction, so the routed top clocked the
tiles' flops late and spread its flops over 92.9 ps. In release 3.0 the route stage extracts the
routed top, compares the middle of the tiles' flop arrivals with the middle of the top's own at
SS (the SRAM clock pins left out), takes out or puts in trunk delay cells to bring them
together, and routes the touched nets again. Because that moves every path between a tile and
the top after the last hold repair, the route stage then reports hold on those paths and
repairs it where it falls under the margin.

The figures below come from ``make check-clock-top`` on the working build of commit e27c360,
with the tiles' flops read flat from their routed netlists, and the release 2.0 column from the
same check on the working build of commit 0d77a52. Arrivals are from the top's clock pin. The
SRAM macros' clock pins lie behind their own clock gates, are listed apart and count in neither
insertion nor skew. The tile's own tree is that of the tile's clock check (``check_clock`` in
the tile's flow, extracted wires), from its clock pin.

=================================  =====================  =====================
figure                             release 3.0            release 2.0
=================================  =====================  =====================
insertion, SS / FF                 354.4 / 227.1 ps       425.6 / 249.9 ps
skew, SS / FF                      35.9 / 27.5 ps         92.9 / 33.5 ps
tile clock pins, SS                193.6 to 195.5 ps      268.3 to 271.7 ps
tile clock pins, FF                119.2 to 120.8 ps      161.6 to 163.4 ps
SRAM clock pins, SS                374.3 to 386.3 ps      394.6 to 410.3 ps
SRAM clock pins, FF                239.8 to 245.8 ps      248.8 to 260.1 ps
tile's own tree, SS                172.1 ps, skew 20.0    166.6 ps, skew 14.7
=================================  =====================  =====================

The skew at SS uses 35.9 ps of the 70 ps goal, and its ends are the tile flop
``u_tile0/compare_enable`` at 354.4 ps and the top's ``u_refit.held_valid`` at 318.5 ps. The
tile pins sit within 2.0 ps of each other at SS, tile 7 earliest. The SRAM clock pins arrive 20
to 32 ps after the latest flop at SS. At FF the tile's own tree reaches 96.2 ps with 9.6 ps of
skew.

Timing inside the block
-----------------------

Three checks of our own cover timing that the sign-off does not see whole. They look at the SRAM
pins, whose margins rest on the macros' typical view, at the paths between the tiles and the top
with the tiles read flat, and at the tile's timing views against that flat netlist. The figures are those of ``make
check-sram-pins``, ``make flat-timing`` and ``make model-to-flat`` on the working build of
commit e27c360, all of which passed, in the functional mode.

The SRAM input pins must keep at least 20 ps of setup slack at SS and 10 ps of hold slack at FF
(specification, Timing budgets). The worst setup is at ``u_point_mem2`` and the worst hold at
``u_point_mem0``'s write data, each the worst of its class over the four macros below.

==========================  ==================  ==================  ==================
SRAM pins                   address             write data          enables
==========================  ==================  ==================  ==================
setup at SS, worst macro    340.2 ps            342.6 ps            411.7 ps
hold at FF, worst macro     45.7 ps             32.4 ps             47.2 ps
==========================  ==================  ==================  ==================

In release 2.0 the hold at these pins stayed at least 36.1 ps. The trunk balance does not move
them, because the macros' gates hang on the top's own tree.

Flat timing reads the routed top with every tile's routed netlist and parasitics in place of
its timing view, and times each crossing of a tile edge:

==============================  ==================  ==================
crossing                        setup at SS         hold at FF
==============================  ==================  ==================
top into tile 0                 +180.1 ps           +152.5 ps
tile to tile, worst of seven    +310.8 ps           +148.7 ps
tile 7 into the top             +129.3 ps           +30.8 ps
==============================  ==================  ==================

The closest crossing is the hold from tile 7 into the east bay (``u_tile7/east_payload[22]``),
the class that the trunk balance shortens. Against the flat run, the tile's Liberty views read
the tile pins' slacks within 7.6 ps for setup at SS and 0.4 ps for hold at FF, over 950 pins,
with none more than 10 ps apart.

Reset
-----

``rst_n`` is asynchronous and active low. It must stay low for at least 16 cycles of ``clk``, and
``clk`` must run during that time, because every register is reset synchronously. Inside,
``rst_n`` feeds two two-flop synchronizers: the central one in the west bay and one beside the
east stream port, at the far edge of the block. Its wire is held to one functional period (833
ps) from the pin, so an assertion reaches each synchronizer within one period, and it has no
hold check.

The central synchronizer resets the west bay and closes ``in_ready``. The reset then passes
through the tiles, one register in each, and the east bay (collector, refit accumulator and
output formatter) takes tile 7's ``east_rst_n``, registered beside it. In release 2.0 the central
net reached the east bay directly, which at 833 ps would have to cross the array within a cycle.
The east bay therefore enters and leaves reset eight cycles after the west bay. This is internal
to the block, and the 16-cycle minimum covers it (specification, Clock and reset).

A transfer can still complete on either stream at the first two rising edges after ``rst_n``
falls. An input beat is then discarded by the reset, and ``in_ready`` is low from the edge at
which the west bay enters reset. ``out_valid`` is closed by the east synchronizer, which can take
the fall up to two cycles before or after the central one, so ``out_valid`` falls at an edge
from 1 to 5 of the Interface page's count, always before the east bay enters reset at edge 11.
After ``rst_n`` rises, ``in_ready`` rises within the specification's limit of 24 cycles, and a
beat offered in its first cycle high is taken. The Interface page gives the edges in full.

Scan
----

==================  ============================================================================
item                value
==================  ============================================================================
chains              four, from ``scan_in[3:0]`` on the west edge to ``scan_out[3:0]`` on the east
                    edge
order               a quarter of the west bay's flops, all eight tiles, a quarter of the east
                    bay's flops
length              7,092, 7,092, 7,092 and 7,101 flops at the top, each with 518 or 519 in
                    every tile
enable              ``scan_en``, high for shift and low in functional mode. It also drives the
                    test enable of every clock gate and gates ``scan_in`` into tile 0.
shift clock         ``clk`` at 100 MHz
lockup latches      negative-level, at the exit of each tile chain and of each west-bay segment
                    before tile 0
not on a chain      the two reset synchronizers
==================  ============================================================================

Chains are stitched by location after placement, so the RTL ties ``scan_out`` low. The lengths are
those of the stitch reports of the working build of commit e27c360
(``build/mseg/reports/scan_chains.txt`` and the tile's). Each chain holds 2,489 flops of the west
bay and 459 or 460 of the east bay. Release 2.0's chains held 6,882, 6,883, 6,882 and 6,891
flops, with 2,300 of the west bay each, and the 839 registers that release 3.0 adds at the top
are all on the chains. The tile's chains are unchanged.

Tile 0's scan inputs now come from ``scan_in`` through an AND with ``scan_en``. In release 2.0 a
select passed ``scan_in`` to tile 0 outside shift as well, so in the functional mode a path ran
from the ``scan_in`` ports into tile 0's scan flops, whose Liberty times SI whatever SE holds.
With the gate, the functional mode's constant on ``scan_en`` holds tile 0's scan inputs low, and
that path is no longer timed. The shift mode is unchanged.

``make scan-shift-tile`` shifts through the tile's chains at SS and FF, and ``make
scan-shift-top`` through the top's, tiles included, with a full load of each chain and 256 bits
out of it (runs: top-level scan shift). On the working build of commit e27c360 the tile's shift
passed at SS and FF through all four chains, and so did the top's, through chains of 7,092 to
7,101 flops (``make scan-shift-top``, 26 minutes for both corners).

Power
-----

The supply pins of each level are straps that run over its whole height:

=======  ======  =====  ======  ============  ==========  ==========================
level    net     layer  straps  width (um)    pitch (um)  first and last x (um)
=======  ======  =====  ======  ============  ==========  ==========================
top      VDD     M7     82      0.544         10.800      5.704 to 880.504
top      VSS     M7     82      0.544         10.800      4.616 to 879.416
tile     VDD     M5     8       0.120         5.400       1.884 to 39.684
tile     VSS     M5     8       0.120         5.400       1.692 to 39.492
=======  ======  =====  ======  ============  ==========  ==========================

The SoC's upper grid feeds the top on its M7 straps, for example by M8 straps across them. Inside,
the top joins each tile's M5 straps from its M6 straps. The tile's straps kept their count, width
and pitch and moved 0.432 um east with its wider outline.

======================================  ===========================================================
item                                    value
======================================  ===========================================================
static IR drop limit                    3% per rail, shared as 2.0% at the top and 1.0% inside a
                                        tile
static IR drop                          0.91% (VDD) at the top and 0.22% (VSS) in a tile, at
                                        the workload's activity at 833 ps (release 2.0: 0.78%
                                        and 0.14%)
power of each 2048x39 macro             its typical Liberty power plus 6 mW
power of the 256x32 macro               its typical Liberty power plus 2 mW
======================================  ===========================================================

The drop figures come from the sign-off runs of both levels on the working build of commit
e27c360. The tile's run passed (0.19% on VDD, 0.22% on VSS, limit 1.0%). Of the top's run only
the VDD analysis had finished when these notes were written, with a worst drop of 6.36 mV, and
its VSS analysis and verdict are not given here. The top's figure rests on the SRAM macros'
stated power and on each tile drawing its own run's power, and is an estimate.

Port budgets
------------

The port budgets are those of release 2.0, so at 833 ps less of the period is left inside: 383
ps for an input and 433 ps for an output. Each port goes straight to or from a register. The
exception is ``in_valid`` with the four type bits of ``in_data``, which also reach ``in_ready``'s
register through a few gates, since ``in_ready`` looks one beat ahead of the frame state.
``in_ready`` leaves its register through one AND gate with the central reset synchronizer's
output, and ``out_valid`` through one AND gate with the east port's own reset synchronizer.

======================================================  ===========  ============
ports                                                   input delay  output delay
======================================================  ===========  ============
``in_valid``, ``in_data``, ``scan_en``, ``scan_in``     450 ps
``in_ready``                                                         450 ps
``out_ready``                                           400 ps
``out_valid``, ``out_data``, ``scan_out``                            400 ps
======================================================  ===========  ============

The delays are maximum figures against the mean clock arrival at the port registers, with a
minimum of 0. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF.

The tile's budgets at the abutment were derived again for 833 ps from the placed tile's clock to
output (specification, Timing budgets). An east output must leave within 250 ps of the tile's
mean clock arrival at SS, and a west input may arrive 370 ps after it, the neighbour's 250 ps
plus the 117.5 ps by which the neighbour's register may be clocked later, rounded. Hold across
an abutment is budgeted once, at the receiving west pins, and the east outputs give the same 95
ps back, so the two budgets of one abutment add up to zero.

=====================  ==================  ==================  ==================
ports                  delay               release 3.0         release 2.0
=====================  ==================  ==================  ==================
``west_*``             input, max          370 ps              600 ps
``east_*``             output, max         583 ps              600 ps
``west_*``             input, min          -95 ps              -95 ps
``east_*``             output, min         95 ps               95 ps
=====================  ==================  ==================  ==================

Release 2.0's figures are those of its constraints at commit 0d77a52, at 1.0 ns. The tile's
budgets are set against its own mean clock arrival, so they hold only while the top
brings the eight tile clock pins within 10 ps of each other and keeps its skew within 100 ps.

Constraints
-----------

The constraints of each level are kept in the repository by mode, in ``constraints/LEVEL/func.sdc``
and ``constraints/LEVEL/shift.sdc``, which share the level's clock and port constraints. The layout
flow and the sign-off read these. They set the port delays against the mean clock arrival at the
port registers through an SDC procedure file of the sign-off installation, so they are not part of
the hand-off.

``make handoff`` writes one constraint file for each level, mode and corner that reads without
any other file, such as ``build/mseg_tile/handoff/mseg_tile_func_SS.sdc``, with ``shift`` for the
scan shift mode and ``FF`` for the fast corner. Each holds that mode's constraints with their
comments and reasons (clock, uncertainty and propagation, derates, case analysis, driving cell
and load, port budgets and the reset exceptions), in ps and fF. Read each file at its own
corner. The input delays are set against a reference pin, the register clock pin whose arrival
is nearest the mean clock arrival at both SS and FF, found by reading the source constraints on
the routed database with its parasitics. The output delays count from the ideal clock edge,
with that pin's clock latency at the file's corner taken off each budget (see OpenSTA below).
A comment above the port delays names the pin, the mean arrival and the latencies. ``make
check-handoff`` reads every file with the routed netlist, parasitics and Liberty, in a session
without the sign-off's SDC procedures, and gets the same constraints, constants and slacks as
the source constraints. It then reads every file in OpenSTA and fails where a register clock pin
sees no rising clock edge, a port budget goes untimed, or an output port's setup or hold slack
is more than 1 ps better than the layout tool's with the source constraints (runs: stand-alone
hand-off constraints).

Timing tools built on OpenSTA, such as the open ``sta`` and ``openroad``, read the files as they
are. The shift files carry one change for them, because of the kit's view of the clock gate
(``ICGx1_ASAP7_75t_R``). There the rising CLK to GCLK arc has no condition, and the two falling
arcs have the conditions ``ENA + !ENA SE`` and ``!ENA !SE``. OpenSTA drops an arc without a
condition as soon as the condition of another arc between the same pins holds under the
constants, so with SE held at 1 no rising edge passes any gate. The layout tool and the sign-off
keep the arc. In the shift files the scan enable (``west_scan_en`` in the tile, ``scan_en`` at
the top) is therefore held at 1 on its loads past the buffers of its tree rather than at the
port: the scan flops' SE pins, the tile's scan-out AND gates, and at the top the scan-out selects
and the first tile's pin. The clock gates' SE pins are left free, and a false path from the port
stands in for the constant, under which nothing from it was timed either. The functional files
hold the port at 0 as before, since that leaves the rising arc in place.

With these files every register clock pin sees the rising edge in OpenSTA 3.1.0 and in OpenROAD
26Q2, and the port budgets are timed in both modes. The shift figures below are OpenSTA's in
``make check-handoff`` on the working build of commit e27c360 (the check is described in runs:
stand-alone hand-off constraints, Output delays from the ideal edge). Before the change to the
scan enable, 2,046 of the tile's and 9,501 of the top's clock pins saw no rising edge (release
1.0's layouts).

=========  ======  ====================  ===================  ==================
level      corner  clock pins without a  setup in / out (ps)  hold in / out (ps)
                   rising edge
=========  ======  ====================  ===================  ==================
mseg_tile  SS      0 of 2,073            +9217.7 / +4157.5    +95.4 / +151.3
mseg_tile  FF      0 of 2,073            +9397.6 / +4280.5    +13.1 / +124.4
mseg       SS      0 of 11,811           +470.6 / +9308.2     +19.9 / +69.0
mseg       FF      0 of 11,811           +594.3 / +9398.6     +5.3 / +25.2
=========  ======  ====================  ===================  ==================

The output delays count from the ideal clock edge, not from the reference pin. In an output check
that pin's clock stands for the outside register's, so it is a capture clock. The layout tool
takes its early arrival for setup and its late arrival for hold, and gives back the pessimism of
the tree that the pin shares with the launching register. OpenSTA takes the late arrival for
setup and the early one for hold with no credit, and with the pin in the files it read output
slacks 12 to 28 ps too high in the tile and 17 to 52 ps too high at the top on release 1.1's
layouts (runs: stand-alone hand-off constraints). Each file therefore takes the pin's latency at its own corner, as the
layout tool counts it, off the output budget.

=========  ======  ==================================  ==================  ==================
level      corner  ports                               ``-max`` latency    ``-min`` latency
=========  ======  ==================================  ==================  ==================
mseg_tile  SS      ``east_*``                          158.359 ps          174.153 ps
mseg_tile  FF      ``east_*``                          87.735 ps           95.925 ps
mseg       SS      ``out_valid``, ``out_data``,        315.869 ps          359.744 ps
                   ``scan_out``
mseg       SS      ``in_ready``                        339.518 ps          336.096 ps
mseg       FF      ``out_valid``, ``out_data``,        199.080 ps          226.012 ps
                   ``scan_out``
mseg       FF      ``in_ready``                        214.915 ps          210.177 ps
=========  ======  ==================================  ==================  ==================

For example, the tile's 583 ps setup budget becomes ``set_output_delay -clock clk -max 424.641``
in ``mseg_tile_func_SS.sdc``. The tile's scan outputs leave through lockup latches and share less
of the tree with the pin, so the shift files give them 154.856 and 177.656 ps at SS and 86.367
and 97.292 ps at FF. The figures are those of the working build of commit e27c360, and a
comment above the port delays in each file gives its own. With these files the layout tool reads
the same slacks as with the source constraints, and in OpenSTA no output of either level, in
either mode or at either corner, reads more than 0.2 ps better than that, so no correction is
needed. ``make check-handoff`` fails where an output reads more than 1 ps better in OpenSTA.
Read each file at its own corner, because the latencies of SS and FF differ by 71 to 78 ps in
the tile and by 117 to 134 ps at the top.

The input delays keep the reference pin, because there it launches the data and both tools take
its clock alike. On the working build of commit e27c360 no input of either level reads more than
0.4 ps better in OpenSTA (the hold of ``out_ready`` at SS). In release 2.0 the holds of
``in_data[0]``, ``[6]`` and ``[8]`` read up to 7.5 ps better, on paths through state-dependent
arcs that the two tools take differently. Release 3.0's stream input takes ``in_data`` straight
into the beat register, and the check finds no such input.

In the shift files, OpenSTA's ``check_setup`` lists the pins that only the scan enable port reaches
as unconstrained: the clock gates' SE pins and the tile's ``east_scan_en``. The list was read on
release 1.1's layouts, with 12 clock gates in the tile and 85 at the top. The list of release
3.0's top, whose triad solver adds four clock gates, was not read. The source constraints hold those pins constant, so
nothing that sign-off times is left out. The clock gates' enables are timed in both files.

Rate
----

A frame is loaded at one beat a cycle, and the block then runs its object loop with ``in_ready``
low. Each round of an object is one scoring pass of 16 load beats, the N points, up to 24
bubbles for the sampler and a report, and while the sampler keeps up the schedule starts a pass
every N + 41 cycles, as in release 2.0. Each object found then takes a refit pass at nine cycles
a point, the SVD and a label pass. As a planning estimate, and not a bound, a frame of N points
with K objects found and R rounds takes about N + K (R (N + 41) + 10 N + 4,819) cycles, plus
about two cycles for each label beat of the output. The formula leaves out the sampler's waits. The constant was 4,276 in release 2.0. It grows by 543
cycles an object, mostly from the SVD unit's 3,118 cycles against 2,611 and the triad solver's
four more cycles a hypothesis in each object's first round, and with it the formula gives the
schedule's count of the longest frame below. For example, 2,048 points with four objects of
three rounds give about 128,600 cycles, and the second frame of the workload run took 129,033
(the top's sign-off testbench run on the working build of commit e27c360).

The longest frame that the configuration allows has 2,048 points and eight objects of 255
rounds. With ``REFIT_LANES`` = 1 it was counted by the schedule and measured on the RTL of both
releases with ``make frame-time`` (runs: frame time, Release 2.0 and release 3.0). The cycles do
not depend on the simulated clock, so the time is the cycles at each release's period.

=========================================  ========================  ========================
figure                                     release 3.0               release 2.0
=========================================  ========================  ========================
scoring pass, 2,048 points                 2,157 cycles              2,156 cycles
longest frame, by the schedule             4,466,288 cycles          4,461,944 cycles
longest frame, measured on the RTL         4,511,880 cycles          4,503,928 cycles
period                                     833 ps                    1,000 ps
longest frame, time                        3,758.4 us                4,503.9 us
objects 2 to 8 paced by the sampler        not run                   7,699,283 cycles
scan shift of one pattern, top             7,101 cycles, 71.0 us     6,891 cycles, 68.9 us
scan shift of one pattern, tile alone      519 cycles, 5.2 us        519 cycles, 5.2 us
=========================================  ========================  ========================

The scoring pass is the longest of the ``workload`` run (``FIGURE pass_cycles``), in the tile's
and the top's sign-off runs on the working build of commit e27c360 for release 3.0. The frame
figures of release 3.0 come from commit 66c4831, and those of release 2.0 from commit e40c3aa,
whose RTL is release 2.0's. The scan shift figures are the longest chain of the stitch reports at
100 MHz.

Release 3.0's longest frame takes 7,952 cycles more than release 2.0's (0.18%), but at 833 ps it
is 16.6% shorter in time. The measured frame is 1.0% longer than the schedule, almost all of it
in the last objects' rounds. Most points were labelled by then, and the sampler, which rejects a
labelled point after a label read, could not draw the next round's hypotheses within one pass.
The specification bounds the sampler's draws (64 a hypothesis) but not their cycles, about nine
a draw as built. A frame whose later objects are searched among few points is paced by the
sampler. In the case that was run on release 2.0, the first object took 93% of the points and
objects 2 to 8 were searched among 7.0% down to 2.0%, and the frame took 1.71 times the longest
frame whose sampler keeps up. The sampler draws in nine cycles in both releases, but this case
was not run on release 3.0, and a frame with still fewer unassigned points was not run at all.

A scan pattern shifts for as many cycles as the longest chain holds flops, and loading the next
pattern unloads the last, so a test of P patterns takes about (P + 1) x 71.0 us of shift at the
top. The pattern count is not known, since no test patterns have been generated.

Power at the workload
---------------------

Power is given at TT on the activity of the ``workload`` run, with ``clk`` at 833 ps. The tile's
figures are those of its sign-off run on the working build of commit e27c360 (SIGNOFF PASS),
and release 2.0's those of its sign-off runs at 1.0 ns (runs: release 2.0 power against release
1.1).

=============================  ==============  ==============
tile (``mseg_tile``)           release 3.0     release 2.0
=============================  ==============  ==============
power                          2.872 mW        2.314 mW
clock network                  0.504 mW        0.398 mW
registers                      1.300 mW        1.104 mW
combinational                  1.067 mW        0.812 mW
leakage                        0.017 mW        0.009 mW
energy a cycle                 2.39 pJ         2.31 pJ
=============================  ==============  ==============

The tile stays under release 3.0's goal of 3.19 mW, which is release 2.0's energy a cycle at
833 ps with 15% more allowed (specification, Speed grade). Its energy a cycle rose by 3.4%. The tile's
cells were synthesized again for 833 ps (9,745 against 9,185) and its flow now repairs setup to
50 ps, and how the rise divides between the two was not measured.

The top's figure adds four parts: its own standard cells and the SRAM macros' typical Liberty
power at the workload's activity, both from the instance power of the top's sign-off run on the
working build of commit e27c360, the eight tiles at their own run's power, and the 6 mW and 2 mW
that the specification states for each SRAM instance.

=====================================  ==============  ==============
top (``mseg``)                         release 3.0     release 2.0
=====================================  ==============  ==============
own standard cells                     8.28 mW         6.09 mW
SRAM macros, typical Liberty power     4.15 mW         3.60 mW
tiles, 8 x own run                     22.97 mW        18.51 mW
SRAM macros, stated                    20.00 mW        20.00 mW
sum                                    55.41 mW        48.20 mW
=====================================  ==============  ==============

The sum is ours, from the sign-off's table of instance power (``power/instances.tsv`` of that
run) and the tile's report, and it equals the top's sign-off figure of 55.41 mW (``power_mw``
55.407; clock network 3.084 mW, registers 4.315 mW, combinational 0.883 mW, macros 47.125
mW). The goal at the top is 58.9 mW, and about 24 mW of the figure rests on the macros'
typical views and stated power. If the stated figures
are meant as each macro's whole power, the top is about 4.2 mW lower.

SRAM clock gating
~~~~~~~~~~~~~~~~~

Since release 2.0 each SRAM macro's clock passes a clock gate that is open only in the cycles
whose ``ce_in`` is high. Release 2.0 counted 7.7 mW saved by these gates at 1.0 GHz (runs:
release 2.0 power against release 1.1, and the top's table of release 1.1 power by group and
unit, section SRAM clock gating). Almost all of that is a property of the kit's typical view of the macros, not of the
gates, and a production macro would not give it.

The typical view charges 1.345 pJ of internal energy inside the macro on every clock edge, two
edges a cycle, whether or not the macro is accessed. Over the cycles without an access (0.6435
of cycles for each point macro and 0.9333 for the label macro in the workload run) that is
1.345 pJ x 2 x 1 GHz x 0.6435 = 1.731 mW at each point macro and 2.511 mW at the label macro,
7.70 mW in all. A production macro that gates its own clock internally on its chip enable does
not charge this energy in a cycle without access, so with such a macro our gates save none of
these 7.70 mW.

What the gates save outside the macro is the switching of each macro's clock pin, of its wire
and of the clock buffer that drives it. The pin is 25 fF in the macros' Liberty, so at 0.7 V
(TT) it takes 25 fF x (0.7 V)^2 = 12.25 fJ a cycle, about 12 uW a macro at 1 GHz at full rate.
At release 2.0's shares of cycles without access that gives 12.25 uW x (3 x 0.6435 + 0.9333) =
35 uW, roughly 0.035 mW for the four pins. The wires and buffers add to it, and were not
separated from the rest of the tree. The gates draw power of their own, 4.1 uW for the four in
the top's sign-off power run of release 3.0 at 833 ps, which comes off the saving. So against a
production macro the gates are worth a few tens of uW, and the 7.70 mW should not be counted as
a saving of the block's. The top's figures above rest on the typical view with the gates in
place.

Sign-off
--------

``make signoff`` runs the sign-off command on the tile and then on the top, and the checks of our
own that it leaves to us. The README gives the status of each level and the figures with the
commit and run that made them.

On the working build of commit e27c360 the tile's sign-off run passed at 833 ps, with +52.6 ps
of setup at SS and +8.0 ps of hold at FF, 9,745 synthesized cells and 2,073 registers, 2.872 mW
against 3.19 mW, and an outline of 2,777 um2 against its goal of 2,777 um2. The top's sign-off
run on that build passed too (29 checks, the record check not compared in a recording run),
with +60.2 ps of setup at SS, +4.6 ps of hold at FF, +463.8 ps of shift setup, 0.91% of static
drop on VDD, and 55.41 mW against 58.9 mW. Its own checks above (clock, SRAM pins, flat timing,
the tile views against the flat run, the hand-off constraints and scan shift) all passed on that
build.
