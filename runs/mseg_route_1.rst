Top level, scan stitch to GDS
=============================

These runs took the placed top of ``runs/mseg_place_1.rst`` through scan stitching, the clock
tree, routing, fill and the GDS merge with ``make gds-top THREADS=8``, about five minutes from
the synthesized netlist. The tiles are the routed tile's views (LEF, and Liberty at SS, TT and
FF), and the tile's own GDS is merged into the top's. Stages from the tree on load both modes at
SS and FF in one session. Slacks are in ps, on placement estimates at the tree stage, global-route
estimates at global route and extracted wires at the end. The committed flow is the second pass
(commit 68d3fda).

Scan chains
-----------

The 11,676 scan flops of the top are split at the middle of the tile array. Each side is cut into
four bands by height and stitched in 2 um serpentine columns, the width that gave the shortest
wire of those tried (18 mm in all against 23 mm at 4 um and 36 mm at 8 um). The six flops of the
three reset synchronizers stay plain and off the chains. A west segment starts at the port buffer
of ``scan_in[i]`` and enters ``u_tile0/west_scan_in[i]`` through a DLLx1 lockup latch. Tile 7's
``east_scan_out[i]`` starts the east segment, whose last flop drives the ``scan_out[i]`` port
buffer. The RTL already joins tile k's ``east_scan_out[i]`` to tile k+1's ``west_scan_in[i]``.

=====  =========  ============  ==========  =========  ======
chain  west bay   8 tiles       east bay    total      leaves
=====  =========  ============  ==========  =========  ======
0      2,480      8 x 518       438         7,062      172
1      2,481      8 x 518       439         7,064      166
2      2,480      8 x 518       438         7,062      116
3      2,481      8 x 519       439         7,072      128
=====  =========  ============  ==========  =========  ======

The chains differ by 0.14%. ``scan_en`` reaches every SE pin and ``u_tile0/west_scan_en``
through the buffer tree that placement repair built from its port buffer. A trace from each
``scan_out`` pin back to its ``scan_in`` pin on the final database passes every flop, the latch
and the eight tiles in order.

Clock tree
----------

The tree builder clocks the top's registers and clock gates alone. The SRAM and tile clock pins
are taken off the clock first, because the builder would otherwise put them on one macro tree of
their own. The eight tiles then hang on a binary trunk in the strip above the array, each buffer
(BUFx12f) midway between the two that it drives, rooted by the clock pin beside the register
tree. Delay cells (BUFx4) go in at the trunk's root while they bring the middle of the tiles'
flop arrivals nearer to the middle of the top's, the tiles' own tree taken from the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of their view::

    cts: tiles' flops 72.4 ps before the top's with no delay cell
    cts: 3 delay cells, tiles' flops -1.9 ps before the top's

Each SRAM has a buffer of its own beside its clock pin, fed from the net above the leaf of its
nearest freely clocked register.

Arrivals midway between the early and the late derate, from ``reports/final_clock.txt`` (the
tiles' flops from their views):

==========================  =============  =============
figure                      SS             FF
==========================  =============  =============
tile clock pins             218.6 - 224.5  130.9 - 136.4
spread of the tile pins     6.0            5.4
latest flop                 386.1          233.2
skew, tiles' flops too      61.4           29.9
==========================  =============  =============

At placement the tile pins lay within 0.5 ps. After routing the four western pins arrive 5 ps
before the four eastern ones, so the two 92 um wires from the trunk's middle buffer were routed
differently.

Routing
-------

Global routing on M2 to M7 with the kit's 25% reduction ended without overflow at 4.4% use of
the tracks. The tightest spot is the corner of the first macro channel (91% at (46.7, 166.4)).
Over the tiles, whose LEF blocks M1 to M5, only M6 and M7 were used::

    M5             2702148         70537            2.61%             0 /  0 /  0
    M6             2681113        171522            6.40%             0 /  0 /  0
    M7             2688609         96320            3.58%             0 /  0 /  0
    Total         18489261        814596            4.41%             0 /  0 /  0

Detailed routing started with 3,169 markers and ended with none in its sixth pass (605, 150, 31,
22, 6, 0). The final ``drt::check_drc`` found none, and ``check_antennas`` nothing.

First pass and fixes
--------------------

The first pass (commit d84468e) stitched the chains by place alone, hung each SRAM directly on a
register's leaf net and kept the M5 straps at 5.4 um. Its whole sign-off is in
``runs/mseg_signoff_2.rst`` (first pass column). Three things changed:

* Hold repair padded 10,936 ends, almost all scan inputs. A chain in 2 um columns steps between
  leaves of the tree every few flops, often between a gated and a free branch. The tree stage
  now restitches each bay's part of a chain leaf by leaf, the leaves in the order in which the
  old chain met them, which leaves 95 to 143 leaf steps in a west part and 20 to 36 in an east
  part (``reports/scan_chains_by_leaf.txt``).
* The SRAM's 25 fF clock pin on a BUFx4 leaf slowed the edge at three of that leaf's flops to
  64.4 ps at TT, over the 60 ps limit. Each SRAM now has its own buffer.
* Sign-off's equivalence found ``u_tile0/west_scan_in`` driven by the latch where the RTL drives
  it from ``scan_in``. An AO22 at each of the four pins now selects the latch under scan enable
  and ``scan_in`` otherwise.

The M5 straps moved to a 1.8 um pitch for the drop at the label macro (see the sign-off record).

==============================  ==============  ==============
figure                          first pass      committed
==============================  ==============  ==============
cells of the top                53,638          43,855
hold buffers                    10,936          1,340
clock buffers                   626             668
SLVT share                      8.5%            5.1%
tree stage, SS setup / FF hold  +13.0 / +8.1    -23.9 / +11.3
global route, SS / FF           +14.3 / +8.2    +21.4 / +12.9
final, SS setup / FF hold       +47.2 / +7.1    +35.9 / +9.4
final, shift SS setup           +475.5          +435.0
tile pin spread at SS           0.5             6.0
overflow, router markers        0, 0            0, 0
design area (macros included)   40,196 um2      39,466 um2
==============================  ==============  ==============

The tree stage now ends 23.9 ps short at SS, and the repair at global route closes it.

What was not checked
--------------------

* The clock figures above rest on the tiles' views. The flat clock and timing scripts were not
  run on this layout.
* The tile pins' 6 ps of spread after routing is within the 10 ps limit but not understood
  beyond the two trunk wires, whose layers the router chose.
* The scan shift simulation of the top's chains was not run. The trace covers connectivity, not
  shift timing.
