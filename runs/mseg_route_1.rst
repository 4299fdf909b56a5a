Top level, scan stitch to GDS
=============================

These runs took the placed top of ``runs/mseg_place_1.rst`` through scan stitching, the clock
tree, routing, fill and the GDS merge with ``make gds-top THREADS=8``, about five minutes from
the synthesized netlist. The tiles are the routed tile's views (LEF, and Liberty at SS, TT and
FF), and the tile's own GDS is merged into the top's. Stages from the tree on load both modes at
SS and FF in one session. Slacks are in ps, on placement estimates at the tree stage, global-route
estimates at global route and extracted wires at the end. The committed flow is the third pass
(commit 6ba68e2).

Scan chains
-----------

The 11,676 scan flops of the top are split at the middle of the tile array. Each side is cut into
four bands by height and stitched in 2 um serpentine columns, the width that gave the shortest
wire of those tried (18 mm in all against 23 mm at 4 um and 36 mm at 8 um). The six flops of the
three reset synchronizers stay plain and off the chains. A west segment starts at the port buffer
of ``scan_in[i]`` and enters ``u_tile0/west_scan_in[i]`` through a DLLx1 lockup latch and an
AO22 that takes the latch under scan enable and, as the RTL does, ``scan_in[i]`` otherwise. Tile 7's
``east_scan_out[i]`` starts the east segment, whose last flop drives the ``scan_out[i]`` port
buffer. The RTL already joins tile k's ``east_scan_out[i]`` to tile k+1's ``west_scan_in[i]``.

=====  =========  ============  ==========  =========  ======
chain  west bay   8 tiles       east bay    total      leaves
=====  =========  ============  ==========  =========  ======
0      2,480      8 x 518       438         7,062      177
1      2,481      8 x 518       439         7,064      164
2      2,480      8 x 518       438         7,062      120
3      2,481      8 x 519       439         7,072      128
=====  =========  ============  ==========  =========  ======

The chains differ by 0.14%. The last column counts the clock leaves that each chain passes once
the tree stage has restitched it (see below). ``scan_en`` reaches every SE pin and ``u_tile0/west_scan_en``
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

    cts: tiles' flops 70.5 ps before the top's with no delay cell
    cts: 3 delay cells, tiles' flops -6.0 ps before the top's

Each SRAM has a buffer of its own beside its clock pin, fed from the net above the leaf of its
nearest freely clocked register.

Arrivals midway between the early and the late derate, from ``reports/final_clock.txt`` (the
tiles' flops from their views):

==========================  =============  =============
figure                      SS             FF
==========================  =============  =============
tile clock pins             230.6 - 232.8  135.7 - 137.3
spread of the tile pins     2.2            1.6
latest flop                 394.3          234.1
skew, tiles' flops too      66.0           37.3
==========================  =============  =============

At placement the tile pins lay within 0.5 ps. After routing the western half of the trunk arrives
up to 2 ps before the eastern half (6 ps in the second pass), so the two 92 um wires from the
trunk's middle buffer were routed differently. Sign-off, which counts the top's own registers
only, read 346.7 ps of latency, 30.9 ps of skew and 30.2 ps of clock slew at TT.

Routing
-------

Global routing on M2 to M7 with the kit's 25% reduction ended without overflow at 4.5% use of
the tracks. The tightest spot is in the first macro channel (92% at (58.1, 160.7)). Over the
tiles, whose LEF blocks M1 to M5, only M6 and M7 were used::

    M5             2702148         75785            2.80%             0 /  0 /  0
    M6             2681106        169496            6.32%             0 /  0 /  0
    M7             2507226         86157            3.44%             0 /  0 /  0
    Total         18307815        820028            4.48%             0 /  0 /  0

Detailed routing started with 3,334 markers and ended with none in its sixth pass (621, 146, 25,
13, 0). The final ``drt::check_drc`` found none, and ``check_antennas`` nothing. The signal wire
is 466 mm long (sign-off's figure), with 456,123 vias.

First pass and fixes
--------------------

The first pass (commit d84468e) stitched the chains by place alone, hung each SRAM directly on a
register's leaf net and kept the M5 straps at 5.4 um. Its whole sign-off is in
``runs/mseg_signoff_2.rst`` (first pass column). Three things changed:

* Hold repair padded 10,936 ends, almost all scan inputs. A chain in 2 um columns steps between
  leaves of the tree every few flops, often between a gated and a free branch. The tree stage
  now restitches each bay's part of a chain leaf by leaf, the leaves in the order in which the
  old chain met them, which leaves 98 to 147 leaf steps in a west part and 18 to 31 in an east
  part (``reports/scan_chains_by_leaf.txt``).
* The SRAM's 25 fF clock pin on a BUFx4 leaf slowed the edge at three of that leaf's flops to
  64.4 ps at TT, over the 60 ps limit. Each SRAM now has its own buffer.
* Sign-off's equivalence found ``u_tile0/west_scan_in`` driven by the latch where the RTL drives
  it from ``scan_in``. An AO22 at each of the four pins now selects the latch under scan enable
  and ``scan_in`` otherwise.

The second pass (commit 68d3fda) moved the M5 straps from 5.4 to 1.8 um, and the third
(commit 6ba68e2) the M7 straps from 21.6 to 10.8 um, both for the static drop at the label macro
(``runs/mseg_signoff_2.rst`` and ``runs/mseg_signoff_3.rst``).

==============================  ==============  ==============  ==============
figure                          first pass      second pass     third pass
==============================  ==============  ==============  ==============
cells of the top                53,638          43,855          44,202
hold buffers                    10,936          1,340           1,807
clock buffers                   626             668             630
SLVT share                      8.5%            5.1%            14.6%
tree stage, SS setup / FF hold  +13.0 / +8.1    -23.9 / +11.3   -13.8 / +10.1
global route, SS / FF           +14.3 / +8.2    +21.4 / +12.9   +35.0 / +16.0
final, SS setup / FF hold       +47.2 / +7.1    +35.9 / +9.4    +43.4 / +5.4
final, shift SS setup           +475.5          +435.0          +474.1
tile pin spread at SS           0.5             6.0             2.2
overflow, router markers        0, 0            0, 0            0, 0
design area (macros included)   40,196 um2      39,466 um2      39,526 um2
==============================  ==============  ==============  ==============

The tree stage ends short at SS in the later passes, and the repair at global route closes it.
Setup repair at the tree stage swapped more cells to SLVT in the third pass than in the second
(6,461 against 2,229), still well under the 28% limit. The third pass's only change was the M7
pitch, which moved placement through the grid's vias, so these figures also show the spread of
one flow between two close starts.

What was not checked
--------------------

* The clock figures above rest on the tiles' views. ``make flat-timing check-clock-top`` on the
  final layout, with the tiles' own netlist and parasitics, agrees: 390.5 ps of insertion and
  62.2 ps of skew at SS over 28,302 registers (34.6 ps at FF), and the tile pins within 2.3 ps.
* ``make flat-timing`` fails one item, hold at FF from ``scan_in[3]`` into
  ``u_tile0/west_scan_in[3]`` (-66.6 ps), the only port path into a tile. The script reads the
  constraints without ``::clock_tree_built``, so the port's delay counts from the ideal edge
  instead of the tree's mean arrival (203 ps at FF). Read after the tree, as sign-off reads it,
  the same path meets hold by 136.6 ps.
* The tile pins' spread after routing (2.2 ps, 6.0 ps in the second pass) is within the 10 ps
  limit, but the trunk's wires keep no layer or rule of their own: the router writes their
  double-width rule as taper.
* The scan shift simulation of the top's chains was not run. The trace covers connectivity, not
  shift timing.
