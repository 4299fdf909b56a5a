Release notes
=============

Release 4.1
-----------

Release 4.1 mends two faults of release 4.0's RTL, and lays out both tops again from it.

* The SVD unit now returns a proper rotation for any refit sums. Its normalizations (``norm_b``
  in the specification, SVD arithmetic) shift small values up as well as down, so the rotation
  factors keep unit length when the inliers lie on a line, within a unit or two of one, or on
  two positions. Release 4.0 gave such sets an R whose determinant reached 2.0. Only objects
  close to rank 1 get other records: in the specification's accuracy study every set whose bits
  changed had s2/s1 below 1.4 x 10^-5, and the study's figures are unchanged. The SVD still
  takes 3,118 cycles.
* The stream input is closed by the central reset synchronizer, whose output is the west bay's
  reset, so no input beat is taken at an edge at which the west bay is in reset, whatever the
  skew of ``rst_n`` or the way the first stages resolve. Release 4.0 closed it through a
  synchronizer of its own, which could take ``rst_n`` a cycle later and accept a beat that the
  reset then dropped. ``out_valid`` keeps its own synchronizer beside the east port and falls at
  an edge from 1 to 5 of the interface's count (edge 3 with no skew), always before the east bay
  enters reset at edge 11 (interface, Reset).

Nothing else changes at the ports: the pins, beat formats, cycles, budgets and reset edges with
no skew are release 4.0's, and a scoring pass of 2,048 points takes 2,157 cycles. The tile is release 4.0's,
which is release 3.1's, byte for byte. Both tops keep their outlines, pins, supply straps, macro
places and tile rows, and are laid out again from the new RTL. The output port's reset
synchronizer is held in its bay through setup repair, since the new reset net pulled it toward
the west edge. No ECO or metal change was used.

Release 4.1 was signed off from one fresh clone of commit 6d21c73 built into an empty folder.
``make signoff SIGNOFF_FLAGS=--release`` (3 h 0 min 1 s) gave SIGNOFF PASS for the tile (28), the 5:1
top (30) and the compact top (30), all with ``"release": true``, and every own check of the three
levels passed. The final DEFs of all three
levels equal the layouts whose figures runs/signoff.csv records (runs: release 4.1 sign-off).

=======================================  ===================  ===================  ===================  ===================
figure                                   5:1 top 4.0          5:1 top 4.1          compact 4.0          compact 4.1
=======================================  ===================  ===================  ===================  ===================
setup at SS / hold at FF, func           +63.7 / +11.0 ps     +67.5 / +9.1 ps      +26.4 / +10.8 ps     +26.6 / +10.9 ps
shift setup at SS                        +452.1 ps            +432.1 ps            +315.6 ps            +392.3 ps
power at TT (goal 58.9 mW)               56.94 mW             57.42 mW             56.20 mW             56.09 mW
insertion / skew at SS                   350.2 / 41.5 ps      383.1 / 37.0 ps      307.1 / 56.7 ps      297.6 / 52.8 ps
routed cell area                         8,216.4 um2          8,266.5 um2          8,990.3 um2          8,943.3 um2
signal wire                              471,620 um           475,497 um           419,672 um           419,448 um
spare islands, share                     153, 2.82%           153, 2.80%           81, 1.37%            85, 1.45%
synthesized cells                        40,793               40,844               40,793               40,844
=======================================  ===================  ===================  ===================  ===================

The SVD's operand shifter grew by one mux level and the netlist by 51 cells. The 5:1 top's clock
tree came out deeper than release 4.0's, which costs 0.48 mW, and was not traced further.

Delivered views
~~~~~~~~~~~~~~~

``make handoff`` builds the same list of views as release 4.0, from the RTL into ``build/``, and
lists each file with its size and the start of its SHA-256 checksum in ``build/handoff.txt``.
In the release clone it listed:

::

        12993282  d8f353bf25033539  build/mseg_tile/6_final.gds
           37747  08638a3792073e74  build/mseg_tile/mseg_tile.lef
          717407  ae92590077258510  build/mseg_tile/mseg_tile_SS.lib
          680662  1a7629d1d3944552  build/mseg_tile/mseg_tile_TT.lib
          657994  b7dbeb73154d84da  build/mseg_tile/mseg_tile_FF.lib
         1336533  69568aaa263ad008  build/mseg_tile/6_final.v
         9103841  bc9e5e9f33a70eb1  build/mseg_tile/6_final.spef
            3695  d9bcf344e059803b  build/mseg_tile/handoff/mseg_tile_func_SS.sdc
            3690  92bc3d901a9de5b5  build/mseg_tile/handoff/mseg_tile_func_FF.sdc
           87388  20fca8e655919a04  build/mseg_tile/handoff/mseg_tile_shift_SS.sdc
           87380  2a25fd88d67c2a1f  build/mseg_tile/handoff/mseg_tile_shift_FF.sdc
       150291452  7a3b63e79ec5d91a  build/mseg/6_final.gds
         6398022  b949a7738e22105b  build/mseg/6_final.v
        61634259  0355311ef548604c  build/mseg/6_final.spef
            5059  98a172ac74ec483e  build/mseg/handoff/mseg_func_SS.sdc
            5061  c6fe529216334ae5  build/mseg/handoff/mseg_func_FF.sdc
          558766  b66f93fc3e616894  build/mseg/handoff/mseg_shift_SS.sdc
          558768  3353866da120ed0e  build/mseg/handoff/mseg_shift_FF.sdc
       100648004  b18726a63c2bf468  build/mseg_compact/6_final.gds
         7066141  fccf4c507d080f65  build/mseg_compact/6_final.v
        61432298  4d896150854817e8  build/mseg_compact/6_final.spef
            5085  09cd4a28420834d6  build/mseg_compact/handoff/mseg_compact_func_SS.sdc
            5085  9c81728d790aecaf  build/mseg_compact/handoff/mseg_compact_func_FF.sdc
          558792  98ee8944503412e6  build/mseg_compact/handoff/mseg_compact_shift_SS.sdc
          558792  af53758c55c6369b  build/mseg_compact/handoff/mseg_compact_shift_FF.sdc

The tile's files are release 4.0's, byte for byte.

Known limits
~~~~~~~~~~~~

- ``out_valid`` closes through the east port's own synchronizer, so with skew on ``rst_n`` it is
  not tied to the edge at which ``in_ready`` closes (edges 1 to 5). The east bay runs until edge
  11, so no beat is lost.
- The compact top's stream input registers stand beyond the point macros, about 90 um from their
  pins, and keep +26.6 ps of setup on the released layout.
- Release 4.0's other limits stand: the compact's tiles clocked 23 to 28 ps after its own flops
  (R5-1), the long-wire stages in the compact, ``out_ready``'s hold cells, no ECO yet on a spare
  flop (R4-3), mutant survivor 6, and typical-view SRAM figures.

Release 4.0
-----------

Release 4.0 takes ECO 2 into the RTL and adds a compact top level beside the 5:1 top. Header
bit 53 is 1 when the frame's status 0 reports a detected (double-error) count that is not zero,
bit 54 when it reports packet errors, and bit 55 is 0, as in release 3.1's ECO top, but now
from the base layers (interface, Header error flags). Nothing else changes at the ports, and a
scoring pass of 2,048 points takes 2,157 cycles.

Three levels are delivered from one checkout:

* ``mseg_tile``, release 3.1's tile. Its GDS, LEF, Liberty (SS, TT, FF), netlist and
  parasitics are release 3.1's, byte for byte, and both tops place it.
* ``mseg``, the 5:1 top (885.600 x 177.120 um), laid out again from the new RTL with its
  revised spare islands and its stream port registers on clock branches of their own.
* ``mseg_compact``, the compact top (447.552 x 177.120 um, 79,270 um2, 2.53:1): the same module
  ``mseg``, RTL, netlist and constraints in an outline for a slot of at most 85,000 um2, with the
  tiles in two rows of four (specification, Compact derivative).

For the integrator. The tile keeps its ports, pins, outline and budgets. The 5:1 top keeps
release 3.1's outline, pins, supply straps and macro places. The compact top has the same ports,
pin edges, layers and pitches, the clocks (833 ps functional, 10 ns shift) and the stream
budgets (450 ps west, 400 ps east). Its stream input and ``rst_n``, ``scan_en`` and ``scan_in``
sit on M6 on the west edge between y = 80.336 and 97.616 um, its stream output and
``scan_out`` on M4 on the east edge between y = 85.452 and 92.076 um, and ``clk`` on M7 at
x = 223.760 um on the north edge. VDD and VSS are 42 M7 straps each, 0.544 um wide at a
10.8 um pitch over the full height. It routes on M2 to M7 and leaves M8 and M9 free. Its SRAM
macros stand where the 5:1 top's do, and its tiles stand in a south row (R0, tiles 0 to 3) and
a north row rotated by 180 degrees (tiles 4 to 7), as the integration notes (Compact top) give
them.

Both tops changed in two ways that an integrator does not see at the pins. Their spare islands
were revised where the west bay's control registers gather (specification, Spare cells): 153
islands in the 5:1 top and 82 in the compact, which put 12 and 8 islands within 30 um of
ECO 2's registers. The stream port registers now sit on clock branches of their own that track
the ports' reference, the mean clock arrival, at SS and FF (specification, Clock plan), so hold
repair pads the stream ports far less.

Release 4.0 was signed off from one fresh clone of commit 3226f37 built into an empty folder.
``make signoff SIGNOFF_FLAGS=--release`` (2 h 14 min 18 s) gave SIGNOFF PASS for the tile (28), the 5:1
top (30) and the compact top (30), all with ``"release": true``, and every own check of the three
levels passed. The final DEFs of all three equal the layouts whose figures runs/signoff.csv
records, and the tile's views equal release 3.1's (runs: release 4.0 sign-off).

Power
~~~~~

At TT on the workload at 833 ps the 5:1 top draws 56.94 mW and the compact top 56.20 mW with their
tiles and SRAMs (goal 58.9 mW; release 3.1's ECO 2 top: 56.78 mW), and a tile 2.906 mW. The
compact draws 0.74 mW less, with 11% less signal wire (419,672 against 471,620 um). The
long-wire stages take 0.50 mW at either top. The SRAM figures are typical-view estimates, as in
release 3.0.

Delivered views
~~~~~~~~~~~~~~~

``make handoff`` builds release 4.0's views from the RTL into ``build/``: the tile's, the 5:1
top's and the compact top's. It lists each file with its size and the start of its SHA-256
checksum in ``build/handoff.txt``. The release run's files:

::

        12993282  d8f353bf25033539  build/mseg_tile/6_final.gds
           37747  08638a3792073e74  build/mseg_tile/mseg_tile.lef
          717407  ae92590077258510  build/mseg_tile/mseg_tile_SS.lib
          680662  1a7629d1d3944552  build/mseg_tile/mseg_tile_TT.lib
          657994  b7dbeb73154d84da  build/mseg_tile/mseg_tile_FF.lib
         1336533  69568aaa263ad008  build/mseg_tile/6_final.v
         9103841  bc9e5e9f33a70eb1  build/mseg_tile/6_final.spef
            3695  d9bcf344e059803b  build/mseg_tile/handoff/mseg_tile_func_SS.sdc
            3690  92bc3d901a9de5b5  build/mseg_tile/handoff/mseg_tile_func_FF.sdc
           87388  20fca8e655919a04  build/mseg_tile/handoff/mseg_tile_shift_SS.sdc
           87380  2a25fd88d67c2a1f  build/mseg_tile/handoff/mseg_tile_shift_FF.sdc
       150689626  1da3ebc108de0916  build/mseg/6_final.gds
         6379189  f77923dec1e18c7c  build/mseg/6_final.v
        61324601  758ed59f015f2ec7  build/mseg/6_final.spef
            4948  1d18ec136b0f58b8  build/mseg/handoff/mseg_func_SS.sdc
            4949  f62dc1b304db6eb0  build/mseg/handoff/mseg_func_FF.sdc
          558621  6105b8d78df3ea90  build/mseg/handoff/mseg_shift_SS.sdc
          558622  0793da1d655ce737  build/mseg/handoff/mseg_shift_FF.sdc
       100347432  b93b0177f84358e1  build/mseg_compact/6_final.gds
         7126556  f0fcfb32b269deba  build/mseg_compact/6_final.v
        60218690  84ddd526bd3ac67e  build/mseg_compact/6_final.spef
            4993  599081782adad7af  build/mseg_compact/handoff/mseg_compact_func_SS.sdc
            4993  778a104ef834336f  build/mseg_compact/handoff/mseg_compact_func_FF.sdc
          558666  85354a007f9efac0  build/mseg_compact/handoff/mseg_compact_shift_SS.sdc
          558666  f03483c0c154f83e  build/mseg_compact/handoff/mseg_compact_shift_FF.sdc

The tile's files are release 3.1's, byte for byte. The two tops share the tile's files and their
netlists' logic, but each has its own GDS, routed netlist, parasitics and constraints.

Known limits
~~~~~~~~~~~~

- The compact top's tiles are clocked 23 to 28 ps after the middle of its own flops, and its
  trunk has no delay cell to drop (design review R5-1). A delay ahead of the register tree was
  tried and cost 12.8 ps of setup, so the skew (56.7 ps on the recorded layout, goal 70 ps)
  keeps that share.
- The long-wire stages stay in the compact top, where every hop is short, because both tops
  share one netlist: 355 registers, 129.4 um2 and 0.50 mW, and a cycle on each way.
- ``out_ready`` keeps its hold cells (11 at the 5:1 top and 9 at the compact, on one path to
  the output FIFO). Its input delay refers to one register's clock pin, which shares no common
  path with the capture register, so about 22 ps of derates stay in its hold at FF whatever the
  branch (runs/stream_port_clock.rst). Its setup is +78.3 ps at the 5:1 top in the flow's
  timing, against +42.4 ps at sign-off in release 3.1.
- The spare flops are sinks of the tree and in no chain, and no ECO has used one yet (R4-3).
- Mutant survivor 6 stays open, and the SRAM figures are typical-view estimates.

Release 3.1
-----------

Release 3.1 is release 3.0 with spare cells in the base layers of both levels and one functional
change made by metal alone. Header bit 53 is now 1 when the frame's status 0 reports a detected
(double-error) count that is not zero, and bit 54 when it reports packet errors. Bit 55 stays 0.
The object tracker so knows at the header that points of the frame were lost (interface, Header
error flags). Nothing else changes at the ports: the pins, the beats, the cycles and every other
output bit are release 3.0's, and a scoring pass of 2,048 points still takes 2,157 cycles.

The base is release 3.0's RTL laid out again with islands of 16 spare cells (specification,
Spare cells): 14 in each tile and 130 in the top, so that no standard cell lies farther than
15 um (tile) or 30 um (top) from one. ECO 2 was then made on the base's routed top from 59 of the
spares, with new shapes on V1, M2, V2 and M3 only. The tile is not touched by the ECO, and its
views in the ECO's top are the base's, byte for byte.

For the integrator. The tile keeps its ports, pins, outline (41.472 x 66.960 um) and budgets
(370 ps in and 583 ps out, -95 and +95 ps minimum), and its Liberty has the same arcs. The top's
outline, pins and macro places are release 3.0's. The clocks are 833 ps in the functional mode and
10 ns in shift, and the stream budgets stay 450 ps (west) and 400 ps (east).

Release 3.1 was signed off in two steps from one fresh clone and an empty build folder. On commit
56622ac, ``make signoff SIGNOFF_FLAGS=--release`` (1 h 42 min 28 s) gave SIGNOFF PASS for the tile
(28) and the base's top (30), both with ``"release": true``, and every own check passed, the
spare check included. The clone then moved to commit cf2ae26, which adds the ECO stage, the
case ``draws`` and documents without touching the base's inputs, and built ECO 2 on that base
(``make eco gds-eco ECO_PATCH=eco/eco2.patch ECO_NAME=eco2``, 3 min 2 s). ``make signoff-eco ECO_PATCH=eco/eco2.patch ECO_NAME=eco2
SIGNOFF_FLAGS=--release`` (42 min 20 s) then gave SIGNOFF PASS (31) with ``"release": true``, and
``make own-checks-eco`` and ``make handoff`` passed (runs:
release 3.1 sign-off).

Masks
~~~~~

ECO 2 keeps every cell of the base where it is, with its fill, and adds no cell. Against the base,
its top has new or removed shapes on V1, M2, V2 and M3 only, on 117 nets (62 new, 43 tapped, 10 tie
nets and 2 nets of hold buffers that the ECO leaves driving nothing). M1 wires, V3, M4 and every
layer above are the base's, which sign-off's frozen check holds for V3 and M4 up. A via on M1 pins
is counted as an M1 change by that check, so M1 is outside its list. The tile's GDS, LEF and
Liberty in ECO 2's top are the base's, byte for byte.

Power
~~~~~

At TT on the workload at 833 ps, ECO 2's top draws 56.78 mW with its tiles and SRAMs (goal
58.9 mW; release 3.0: 55.41 mW) and a tile 2.906 mW (goal 3.19 mW; release 3.0: 2.872 mW). The
base draws the same to 0.01 mW, since the ECO's gates switch only with the counts and the header.
Of the top's 1.37 mW rise, about 0.72 mW is the spare flops and the 34 leaf buffers of the tree
that clock only them. The SRAM figures are typical-view estimates, as in release 3.0.

Delivered views
~~~~~~~~~~~~~~~

``make handoff`` builds release 3.1's views from the RTL into ``build/``: the tile's, and ECO 2's
top, which it makes on the base. It lists each file with its size and the start of its SHA-256
checksum in ``build/handoff.txt``. ``make handoff-base`` lists the base's top in the same way. The
release run's files:

::

        12993282  d8f353bf25033539  build/mseg_tile/6_final.gds
           37747  08638a3792073e74  build/mseg_tile/mseg_tile.lef
          717407  ae92590077258510  build/mseg_tile/mseg_tile_SS.lib
          680662  1a7629d1d3944552  build/mseg_tile/mseg_tile_TT.lib
          657994  b7dbeb73154d84da  build/mseg_tile/mseg_tile_FF.lib
         1336533  69568aaa263ad008  build/mseg_tile/6_final.v
         9103841  bc9e5e9f33a70eb1  build/mseg_tile/6_final.spef
            3695  d9bcf344e059803b  build/mseg_tile/handoff/mseg_tile_func_SS.sdc
            3690  92bc3d901a9de5b5  build/mseg_tile/handoff/mseg_tile_func_FF.sdc
           87388  20fca8e655919a04  build/mseg_tile/handoff/mseg_tile_shift_SS.sdc
           87380  2a25fd88d67c2a1f  build/mseg_tile/handoff/mseg_tile_shift_FF.sdc
       150213482  c4b106055c489ddc  build/mseg_eco2/6_final.gds
         6324389  9711670eade0bd91  build/mseg_eco2/6_final.v
        83544787  22f6d0c667823d36  build/mseg_eco2/6_final.spef
            4901  4761e5f2349504d0  build/mseg_eco2/handoff/mseg_func_SS.sdc
            4902  a535d99459d59994  build/mseg_eco2/handoff/mseg_func_FF.sdc
          558574  1ade9506cc171a17  build/mseg_eco2/handoff/mseg_shift_SS.sdc
          558575  3449b8aa2b58f239  build/mseg_eco2/handoff/mseg_shift_FF.sdc

``make handoff-base`` listed the base's top::

        150032846  23437af6fe1486f4  build/mseg/6_final.gds
          6322249  ee1734f33394ac05  build/mseg/6_final.v
         60140791  f89baef410c55233  build/mseg/6_final.spef

The tile's files are the base's. ECO 2's GDS differs from the base's on V1, M2, V2 and M3 only (see
Masks). Its parasitics file is larger because the metal stage extracts its final layout in
OpenROAD, as sign-off does.

Known limits
~~~~~~~~~~~~

- The spare flops are sinks of the tree and in no chain. No ECO has used one yet: the metal stage
  refuses a patch that adds registers, so their scan stitching is written down but untried.
- ECO 2 used spares up to 69 um from its cone, with the island buffers on the long hops, and its
  worst path has +18.4 ps of setup. A larger change in the west bay would need more islands there.
- The SRAM figures are typical-view estimates, as in release 3.0.

Release 3.0
-----------

Release 3.0 is the 1.2 GHz speed grade of the block: a functional clock of 833 ps at SS, with
every other target of release 2.0 unchanged. Nothing changes at the ports but their timing. The
pins, the beats, the cycles of ``in_ready`` and every output bit of every case are release
2.0's, and the tile keeps its latency of eight cycles. A scoring pass of 2,048 points takes
2,157 cycles (2,156 in release 2.0), since the point read has one more stage, and the longest
frame at ``REFIT_LANES`` = 1 takes 4,511,880 cycles, 3,758.4 us at 833 ps against release 2.0's
4,503.9 us (runs: frame time). Inside, the stream input, point store, sampler, refit
accumulator, sequencer, triad solver and SVD unit have added registers where their logic missed
833 ps, the east bay takes its reset from tile 7, and tile 0's scan inputs are gated by the scan
enable (specification, Speed grade). The tile's RTL is release 2.0's, laid out for 833 ps in a
larger outline. The change was reviewed before the RTL landed (design review, R3-1 to R3-6).

Release 3.0 was signed off on commit 323c51c from a clean checkout, with ``--release`` and
``make handoff``: the tile and the top gave SIGNOFF PASS, every own check passed, and every
hand-off file below equals the working build's (runs: release 3.0 sign-off). Later commits
change documents and run records only, so they rebuild the same views.

For the integrator. The block's clock is 833 ps in the functional mode and 10 ns in shift, the
stream budgets stay 450 ps (west) and 400 ps (east), and the hand-off constraints are one file
for each mode and corner as in release 2.0. The tile's outline is now 41.472 x 66.960 um, so its
pins and its places in the top move, and its abutment budgets are 370 ps in and 583 ps out
(maximum) with the same -95 and +95 ps minimum. The top's outline, pins and macro places are
release 2.0's (integration notes).

Power
~~~~~

At TT on the workload run at 833 ps, the top draws 55.41 mW with its tiles and SRAMs (release
2.0: 48.20 mW at 1,000 ps; goal 58.9 mW) and a tile 2.872 mW (release 2.0: 2.314 mW; goal
3.19 mW). Per cycle that is 46.2 pJ and 2.39 pJ, against 48.2 and 2.31 pJ. The figures count
the SRAMs at their typical view and the 20 mW that the specification states for them, so they
are estimates. Of the 7.7 mW that release 2.0's SRAM clock gates saved, 7.70 mW is the typical
view's 1.345 pJ charged inside each macro on every clock edge, which a production macro that
gates its clock on its chip enable would not charge. Only the macros' clock pins, wires and gate
buffers are saved outside the macro, about 0.035 mW at release 2.0's rate (integration notes,
Power at the workload).

Delivered views
~~~~~~~~~~~~~~~

``make handoff`` builds release 3.0's views from the RTL into ``build/`` and lists each file with
its size and the start of its SHA-256 checksum in ``build/handoff.txt``. On the working build of
commit e27c360 it listed the files below, and the release run the same:

::

        12909378  d9bf8e2c480806d6  build/mseg_tile/6_final.gds
           37747  08638a3792073e74  build/mseg_tile/mseg_tile.lef
          702475  c5b86388f8fd65d3  build/mseg_tile/mseg_tile_SS.lib
          678699  c61440ff4356ade1  build/mseg_tile/mseg_tile_TT.lib
          664829  ddd9d015f6e6b3bd  build/mseg_tile/mseg_tile_FF.lib
         1313670  1db116f397c7e2cc  build/mseg_tile/6_final.v
         9153869  6a0cf5737fa40792  build/mseg_tile/6_final.spef
            3661  eb40366b0b3f3b0a  build/mseg_tile/handoff/mseg_tile_func_SS.sdc
            3656  ee17d2b5e7aec7b9  build/mseg_tile/handoff/mseg_tile_func_FF.sdc
           87354  623ade5b0febb1fa  build/mseg_tile/handoff/mseg_tile_shift_SS.sdc
           87346  27bd593169f7a2cc  build/mseg_tile/handoff/mseg_tile_shift_FF.sdc
       148494798  7affa5b21f3843d2  build/mseg/6_final.gds
         6137839  131ffd1a39bab64c  build/mseg/6_final.v
        60577079  96d2db1a9f895a2d  build/mseg/6_final.spef
            4876  ff56fe3f3ca77d1a  build/mseg/handoff/mseg_func_SS.sdc
            4877  f48cdb2b7e5a74c6  build/mseg/handoff/mseg_func_FF.sdc
          558549  687d82077d9f2d9c  build/mseg/handoff/mseg_shift_SS.sdc
          558550  44666931f58cb9ae  build/mseg/handoff/mseg_shift_FF.sdc

The views are those of release 2.0 in kind and place.

Sign-off
~~~~~~~~

==============================  ===========================  ===========================
figure                          top, release 2.0             top, release 3.0
==============================  ===========================  ===========================
verdict                         SIGNOFF PASS (30)            SIGNOFF PASS (30)
period                          1,000 ps                     833 ps
setup at SS, func               +44.7 ps                     +60.2 ps
hold at FF                      +9.9 ps                      +4.6 ps
setup at SS, shift              +486.4 ps                    +463.8 ps
static IR drop, VDD             0.78%                        0.91% VDD
power at TT, workload           48.20 mW with tiles          55.41 mW with tiles
clock insertion / skew at SS    425.6 / 92.9 ps              354.4 / 35.9 ps
logic cells, registers          37,609, 10,960               41,002, 11,799
mutants, own bench              28 of 30, 19 of 20           26 of 30, 17 of 20
coverage                        99.9% / 99.5%                100.0% / 99.4%
==============================  ===========================  ===========================

The tile gave SIGNOFF PASS (28) with setup +52.6 ps and hold +8.0 ps (release 2.0: +4.4
and +6.6 ps at 1,000 ps).

Known limits
~~~~~~~~~~~~

Margins come from the layout's repair steps rather than from the RTL alone, since synthesis
builds each path just to its own estimate (runs: speed grade 3.0). Hold at FF is +4.6 ps at the top (release 2.0: +9.9 ps), on the west stream's inputs, whose ``in_data`` now enters the beat register with no logic in between, and +8.0 ps in the tile. The limits of
release 2.0 below still hold, except its skew of 92.9 ps, which release 3.0 takes to 35.9 ps.

Release 2.0
-----------

Release 2.0 is laid out again from the RTL. It changes nothing at the ports of either level:
the frame tag of release 1.1 is now part of the RTL, and every output bit of every case is
release 1.1's. The top no longer holds two stores that served no function (the triad solver's
output registers and the sequencer's copy of the refit sums), each SRAM macro is clocked
through a clock gate that opens only in cycles that access it, and the tile is laid out again
for power. The specification's port rules of the triad solver and the SVD unit change with the
stores (specification, Triad solver and SVD unit), and the change was reviewed before release
(design review, R2-1 to R2-10).

Release 2.0 was signed off on commit 0d77a52 from a clean checkout, with ``--release`` and
``make handoff``: the tile and the top gave SIGNOFF PASS, and every own check passed (runs:
release 2.0 sign-off). Later commits change documents, run records and make
targets outside those two commands (the ECO stage's cell names, the power record's settings),
so they rebuild the same views.

Power
~~~~~

At TT on the workload run, the top draws 48.20 mW with its tiles and SRAMs (release 1.1: 57.60
mW) and a tile 2.314 mW (2.513 mW). The SRAM macros draw the same energy on every clock edge
whether accessed or not, and their clock gates take their Liberty power from 11.31 to 3.60 mW.
The tile's hold padding now uses SLVT delay cells and its clock tree smaller buffers, 0.20 mW
less a tile. Both figures count the SRAMs at their typical view and the 20 mW that the
specification states for them, so they are estimates (runs: power of release 2.0).

Delivered views
~~~~~~~~~~~~~~~

``make handoff`` builds release 2.0's views from the RTL into ``build/`` and lists each file with
its size and the start of its SHA-256 checksum in ``build/handoff.txt``. The release run listed:

::

        12351536  13a9c6050cd0aee4  build/mseg_tile/6_final.gds
           37726  57c96db8d42dea65  build/mseg_tile/mseg_tile.lef
          713782  c48da1608dc26aec  build/mseg_tile/mseg_tile_SS.lib
          680208  958591628d33e503  build/mseg_tile/mseg_tile_TT.lib
          669681  6f4289b9fd8c02e0  build/mseg_tile/mseg_tile_FF.lib
         1271527  c5de356b9fea5b2c  build/mseg_tile/6_final.v
         8702222  fe39526080897798  build/mseg_tile/6_final.spef
            2981  4b61c3e781f8b027  build/mseg_tile/handoff/mseg_tile_func_SS.sdc
            2975  4fc5bff282d80d9c  build/mseg_tile/handoff/mseg_tile_func_FF.sdc
           86673  06d148f81e1c19b7  build/mseg_tile/handoff/mseg_tile_shift_SS.sdc
           86664  569301871d83e73c  build/mseg_tile/handoff/mseg_tile_shift_FF.sdc
       144572180  16038b5f934cff34  build/mseg/6_final.gds
         5607132  034d3f21ce521cf5  build/mseg/6_final.v
        58294327  4e5af72c1439d16d  build/mseg/6_final.spef
            4593  98ca1d9d6c91ff2d  build/mseg/handoff/mseg_func_SS.sdc
            4595  37c692bcdfc7a6cd  build/mseg/handoff/mseg_func_FF.sdc
          518419  a17a9ac7c153d0a3  build/mseg/handoff/mseg_shift_SS.sdc
          518421  2bfe3ada9aaf1d88  build/mseg/handoff/mseg_shift_FF.sdc

The views are those of release 1.1 in kind and place, except that the top's now come from
``build/mseg/`` and the constraints come as one file for each mode and corner
(``LEVEL_MODE_CORNER.sdc``, SS and FF). Their output delays count from the ideal clock edge,
with the latency of the reference pin as the layout tool takes it at that corner taken off the
budget, so that OpenSTA-based tools read the output slacks as the layout tool does (runs:
stand-alone hand-off constraints). A file must be read at its own corner. The inputs keep their
reference pin.

Sign-off
~~~~~~~~

==============================  ===========================  ===========================
figure                          top, release 1.1             top, release 2.0
==============================  ===========================  ===========================
verdict                         SIGNOFF PASS (31)            SIGNOFF PASS (30)
setup at SS, func               +31.2 ps                     +44.7 ps
hold at FF                      +9.6 ps                      +9.9 ps
setup at SS, shift              +490.7 ps                    +486.4 ps
static IR drop, VDD             1.63%                        0.78%
power at TT, workload           57.60 mW with tiles          48.20 mW with tiles
clock insertion / skew at SS    377.4 / 61.1 ps              425.6 / 92.9 ps
logic cells, registers          38,747, 11,692               37,609, 10,960
mutants, own bench              28 of 30, 19 of 20           28 of 30, 19 of 20
coverage                        99.9% / 99.5%                99.9% / 99.5%
==============================  ===========================  ===========================

Release 1.1's top had one check more, the frozen check of its ECO configuration. The tile gave
SIGNOFF PASS (28) with setup +4.4 ps and hold +6.6 ps (release 1.1: +4.3 and +2.7 ps).

Known limits
~~~~~~~~~~~~

The skew over the top's and the tiles' registers is 92.9 ps against 100 ps, 31.8 ps more than
in release 1.1, because the tiles' clock trunk is balanced on arrivals estimated at placement,
and the new tile moved them. Flat timing into tile 0 has +6.8 ps of setup. The limits of
release 1.0 below still hold, except the one on shift-mode constraints, which release 1.1
removed.

Release 1.1
-----------

Release 1.1 is rebuilt from commit db937fd and release 1.0 from commit c296259, whose make
targets (``make handoff``, ``make handoff-1.0``, ``make signoff``) build their views as listed
below. Main no longer holds release 1.1's patch and ECO configuration.

Release 1.1 adds a frame tag, so that the object tracker can pair every output with its input
frame, also after a dropped packet. Bits 123:119 of the configuration packet, which release 1.0
ignores, carry the tag, and the segmenter returns it in bits 52:48 of that frame's header beat.
Every other output bit is as in release 1.0, and a header with tag 0 is release 1.0's header. A
configuration packet that is a packet error changes no tag (specification, Input stream and
Output stream).

Release 1.1 was signed off on commit db937fd from a clean checkout, with ``--release`` and
``make handoff``: the tile, release 1.0's top and ECO 1's top each gave SIGNOFF PASS, and every
own check passed (runs: release 1.1 sign-off). Later commits add only documents and run records.

The change is ECO 1 on release 1.0's routed top. Release 1.0's RTL, testbench, constraints and
scripts are unchanged. The RTL, model, cases and testbench changes are the patch
``eco/eco1.patch``, and the layout change is the ECO stage on release 1.0's final database (runs:
ECO 1). The tile is release 1.0's, unchanged. The ECO keeps the top's outline, pins and pin
order, the place and size of every release cell and the clock tree, and it adds ten registers
with their scan flops, five input buffers on ``in_data[123:119]``, 25 gates and 24 hold buffers,
and removes 15 gates. The change was reviewed before the patch was written (design review, E1
to E4).

Delivered views
~~~~~~~~~~~~~~~

``make handoff`` builds release 1.1's views from the RTL into ``build/`` and lists each file with
its size and the start of its SHA-256 checksum in ``build/handoff.txt``. The tile's views are
release 1.0's, and their checksums are unchanged. The release run listed:

::

        12787600  ed2070f05ef77cbd  build/mseg_tile/6_final.gds
           37726  57c96db8d42dea65  build/mseg_tile/mseg_tile.lef
          732345  1c8057afa891097b  build/mseg_tile/mseg_tile_SS.lib
          703359  a01f176810a68c86  build/mseg_tile/mseg_tile_TT.lib
          690390  88a6e240be5048ca  build/mseg_tile/mseg_tile_FF.lib
         1320218  8320afa3713db1fd  build/mseg_tile/6_final.v
         8954900  75f3af86f7bc2d76  build/mseg_tile/6_final.spef
            2502  57ee51274eeddf9b  build/mseg_tile/handoff/mseg_tile_func.sdc
           85832  4fb4327016ab31b8  build/mseg_tile/handoff/mseg_tile_shift.sdc
       147180548  bcd9d19303584361  build/mseg_eco1/6_final.gds
         5827378  ae9e89efed23f139  build/mseg_eco1/6_final.v
        59787773  be70f2e324f370f0  build/mseg_eco1/6_final.spef
            4170  3d0f4869db031239  build/mseg_eco1/handoff/mseg_func.sdc
          552714  f6574d46a3845911  build/mseg_eco1/handoff/mseg_shift.sdc

=========================  =======  ==============================================  ===================
view                       level    file                                            built by
=========================  =======  ==============================================  ===================
GDS                        tile     ``build/mseg_tile/6_final.gds``                 release 1.0's
abstract (LEF)             tile     ``build/mseg_tile/mseg_tile.lef``               release 1.0's
Liberty at SS, TT and FF   tile     ``build/mseg_tile/mseg_tile_{SS,TT,FF}.lib``    release 1.0's
routed netlist, SPEF       tile     ``build/mseg_tile/6_final.{v,spef}``            release 1.0's
constraints, func, shift   tile     ``build/mseg_tile/handoff/mseg_tile_*.sdc``     hand-off constraints
GDS, tiles merged          top      ``build/mseg_eco1/6_final.gds``                 ECO stage, GDS merge
routed netlist             top      ``build/mseg_eco1/6_final.v``                   ECO stage
parasitics (SPEF)          top      ``build/mseg_eco1/6_final.spef``                ECO stage
constraints, func, shift   top      ``build/mseg_eco1/handoff/mseg_*.sdc``          hand-off constraints
=========================  =======  ==============================================  ===================

The shift-mode constraint files of both levels are new in this release. They hold the scan
enable at 1 on its loads past its buffers rather than at the port, with a false path from the
port, so that timing tools built on OpenSTA pass the rising clock edge through the kit's clock
gate and time the shift mode. The functional files are unchanged in form. ``make handoff-1.0``
still builds release 1.0's top views.

Sign-off
~~~~~~~~

==============================  ===========================  ===========================
figure                          top, release 1.0             top, release 1.1
==============================  ===========================  ===========================
verdict                         SIGNOFF PASS (30)            SIGNOFF PASS (31)
setup at SS, func               +31.2 ps                     +31.2 ps
hold at FF                      +10.5 ps                     +9.6 ps
setup at SS, shift              +490.9 ps                    +490.7 ps
static IR drop, VDD             1.63%                        1.63%
power at TT, workload           57.6 mW with tiles           57.6 mW with tiles
frozen (cells added, removed,   -                            64, 15, 0, 121
moved; nets rerouted)
mutants, own bench              27 of 30, 19 of 20           28 of 30, 19 of 20
coverage                        99.9% / 99.5%                99.9% / 99.5%
==============================  ===========================  ===========================

Hold moved by 0.9 ps because the ten new registers moved the mean clock arrival that the input
budgets are set against (runs: ECO 1). Every own check passed on the ECO layout, among them the
scan shift through all four chains at SS and FF, four-state simulation, clock insertion and skew
with the tiles' flops (377.4 ps and 61.1 ps at SS), flat timing and model against flat, the SRAM
pin margins (494.9 ps setup and 33.0 ps hold at worst), the hand-off constraints and the
floorplan check.

Known limits
~~~~~~~~~~~~

Release 1.0's limits below hold for release 1.1 too, except the one on shift-mode constraints.
The sign-off's mutant draws did not land on the new logic, which was mutated by hand while the
bench was written (runs: ECO 1).

Release 1.0
-----------

Release 1.0 hands the rigid-motion segmenter to chip integration as two hardened levels. The
scoring tile ``mseg_tile`` is a hard macro that the top places eight times, and the top ``mseg``
holds the tiles, the stream units, the sampler, the triad solver, the refit accumulator, the SVD
unit and four SRAM macros. Both are built in ASAP7 for 1.0 GHz at the slow corner. The RTL is
that of the freeze (commit 9333ae4), and the layout is that of commit 72bcb3c, which added the
margins at the SRAM macros' pins. Release 1.0 was signed off on commit c296259 from two clean
checkouts, with ``--record`` and then with ``--release`` and ``make handoff`` (runs: release 1.0
sign-off). The figures below come from that run. Later commits add only run records and
documents.

Delivered views
~~~~~~~~~~~~~~~

``make handoff-1.0`` builds every view from the RTL into ``build/`` and lists each file with its
size and the start of its SHA-256 checksum in ``build/handoff_1_0.txt``.

=========================  =======  ==============================================  ===================
view                       level    file                                            built by
=========================  =======  ==============================================  ===================
GDS                        tile     ``build/mseg_tile/6_final.gds``                 layout, GDS merge
abstract (LEF)             tile     ``build/mseg_tile/mseg_tile.lef``               timing views step
Liberty at SS, TT and FF   tile     ``build/mseg_tile/mseg_tile_{SS,TT,FF}.lib``    timing views step,
                                                                                    one corner a session
routed netlist             tile     ``build/mseg_tile/6_final.v``                   layout, final step
parasitics (SPEF)          tile     ``build/mseg_tile/6_final.spef``                layout, extraction
constraints, func, shift   tile     ``build/mseg_tile/handoff/mseg_tile_*.sdc``     hand-off constraints
GDS, tiles merged          top      ``build/mseg/6_final.gds``                      layout, GDS merge
routed netlist             top      ``build/mseg/6_final.v``                        layout, final step
parasitics (SPEF)          top      ``build/mseg/6_final.spef``                     layout, extraction
constraints, func, shift   top      ``build/mseg/handoff/mseg_*.sdc``               hand-off constraints
=========================  =======  ==============================================  ===================

The constraint files read without any file of the sign-off installation: the port budgets are
set against a named reference pin of the routed layout, and every exception keeps its reason.
The SRAM macros are black boxes in the top's GDS, and their views come from the kit. The
integration notes give the outline, pins, layers, supplies, keep-outs and abutment rule of both
levels.

Sign-off
~~~~~~~~

======================  ==================  ==================
figure                  tile                top
======================  ==================  ==================
verdict                 SIGNOFF PASS (28)   SIGNOFF PASS (30)
setup at SS, func       +4.3 ps             +31.2 ps
hold at FF              +2.7 ps             +10.5 ps
setup at SS, shift      +4,176.7 ps         +490.9 ps
static IR drop          0.15%               1.63% (VDD)
power at TT, workload   2.51 mW             57.6 mW with tiles
die area (goal)         2,631.4 um2         156,857.5 um2
                        (at most 2,662)     (at most 156,860)
mutants, own bench      29 of 30, 15 of 20  27 of 30, 19 of 20
coverage                100% / 100%         99.9% / 99.5%
======================  ==================  ==================

Own checks
~~~~~~~~~~

``make signoff`` runs the checks that the sign-off command leaves to the project after both
sign-offs. All passed in both runs of the release (runs: release 1.0 sign-off).

=============================  =================================================================
check                          result
=============================  =================================================================
tile clock                     168.0 ps insertion, 21.4 ps skew at SS (350 / 80 ps limits)
tile scan shift                four chains of 518 to 519 flops, at SS and FF
tile pins                      113 west and east pairs aligned in the routed LEF
tile latency                   8 cycles for every beat kind, RTL and routed netlist
top clock                      377.4 ps insertion, 61.1 ps skew at SS (595 / 100 ps), tile pins
                               within 4.6 ps
SLVT share, utilization        4.8% and 6.9%, 66.2% (tile) and 25.2% (top)
four-state simulation          no unknown control output after reset, at both levels
flat timing                    +25.1 ps setup into tile 0, +143.6 ps hold between tiles
model against flat             9.1 ps setup, 0.5 ps hold at most (10 ps limit)
SRAM pin margins               495.1 ps setup and 32.9 ps hold at worst (20 / 10 ps)
hand-off constraints           same constraints and slacks as the sources, 0.000 ps apart
=============================  =================================================================

Known limits
~~~~~~~~~~~~

SRAM views. The SRAM macros have a typical view only, with flat 50 ps setup and hold times. The
constraints derate their arcs by 10%, and the layout keeps 20 ps of setup and 10 ps of hold at
their input pins, but every slack, power and drop figure at an SRAM is an estimate. The top's
power counts each macro's Liberty power and, added to it, the 6 mW and 2 mW stated for each
instance.

Tile mutants. Three of the tile's control mutants (95, 102 and 108) are caught only by the
single-tile bench. The top's traffic cannot reach them, and the top-level bench alone, which
binds at a release, still meets the bar (runs: tile mutants).

Margins. The tile closes with +4.3 ps of setup and +2.7 ps of hold. Both bind on the west
inputs, whose hold padding at FF fills the window that the port budgets leave at SS, so no fix
was taken without moving a budget (runs: tile margins by path class). The top's closest hold is
+10.5 ps at an input port.

Refit lanes. ``REFIT_LANES`` is 1, the nearest to the cell budget, so a refit pass takes nine
cycles a point. The longest frame that the settings allow (2,048 points, eight objects of 255
rounds) measured 4,503,928 cycles, 4.50 ms at 1.0 GHz, when the sampler keeps up. A frame whose
objects 2 to 8 are searched among 7% down to 2% of the points measured 7,699,283 cycles, 1.71
times as long, after this release (runs: frame time, frame_time_sampler).

Oversized stores. The triad solver's output registers and the sequencer's copy of the refit
sums (732 flops in all) serve no function of the top, and stay in this release because removing
them changes port rules of the specification (specification, Sizes).

Shift-mode constraints in OpenSTA-based tools. Such tools pass no rising clock edge through the
kit's clock gate while its test enable is high, so they leave the shift-mode port budgets
untimed. The layout tool and the sign-off time them. Release 1.1's shift-mode files hold the
scan enable at its loads instead, and time the shift mode in those tools too.

What was not run
~~~~~~~~~~~~~~~~

* No device-level LVS: the kit has no deck, and sign-off traced the GDS's metal and vias to the
  cells' pins.
* No test patterns: the scan test time is given per pattern (70.7 us at 100 MHz at the top).
* Power and drop come from one workload run without cell delays, so glitch power is left out,
  and the drop is static.
* No gate-level run of the longest frame, and no frame with output back-pressure at that size.
* The sign-off's drawn DRC windows cover 321 of the top's 1,602 windows.
* No silicon exists.
