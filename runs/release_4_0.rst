Release 4.0 sign-off
====================

Release 4.0 was built once from a fresh clone of commit 3226f37 into an empty build folder
(``build`` a link to a new folder, ``HOME`` a new empty folder), at 8 threads:

===================================================  =================  ======================
command                                              time               result
===================================================  =================  ======================
``make signoff SIGNOFF_FLAGS=--release``             2 h 14 min 18 s    exit 0
``make handoff``                                     2 s                exit 0
===================================================  =================  ======================

``make signoff`` built the tile, the 5:1 top and the compact top from the RTL and ran the three
sign-offs one at a time, the tile first. The 5:1 top's own checks ran beside the compact's
sign-off, and the compact's own checks after it::

    SIGNOFF PASS mseg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mseg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mseg_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check_periods: PASS, 0 mismatches
    check_spares mseg_tile: PASS, 0 failures
    check_spares mseg: PASS, 0 failures
    check_spares mseg (the compact's layout): PASS, 0 failures
    check_vt_share, flat_timing, model_to_flat, check_clock_top, check_handoff_sdc: all passed (each top)
    SS scan_shift: PASS, FF scan_shift: PASS (tile, 5:1 top and compact top)

All three reports have ``"release": true``. The own checks printed 313 ``pass`` lines and
no ``FAIL``.

Recorded figures and released layouts
-------------------------------------

The release rows of both tops in runs/signoff.csv were written by ``make record``'s groups on the
working build of commit 3226f37's sources (runs/signoff_layouts.sha256 holds those layouts' DEF
checksums), and the tile's rows stand from release 3.1, whose layout is the tile's. The release
run's three final DEFs have the same checksums (``sha256sum -c runs/signoff_layouts.sha256`` in
the clone: OK for all three), so every recorded row comes from the released layout. Each
``record`` check passed (16 of 16 at every level), now on equal layouts rather than within the
2% tolerance.

The tile
--------

The tile's GDS, LEF, Liberty at SS, TT and FF, netlist and parasitics in the clone equal release
3.1's files byte for byte (``cmp`` against release 3.1's release build). Its figures are release
3.1's: setup +52.7 ps, hold +7.8 ps, 2.906 mW, insertion 169.1 ps and skew 15.2 ps at SS, SLVT
20.3%, 14 islands.

Both tops against release 3.1
-----------------------------

Release 3.1's columns are its release runs (runs/release_3_1.rst): the base on commit 56622ac and
ECO 2's top, the shipped one, on cf2ae26.

==========================================  ===============  ===============  ===============  ===============
figure                                      3.1 base         3.1 ECO 2        5:1 top 4.0      compact top 4.0
==========================================  ===============  ===============  ===============  ===============
outline, um2                                156,857.5        156,857.5        156,857.5        79,270.4
setup at SS, func                           +42.4 ps         +18.4 ps         +63.7 ps         +26.4 ps
hold at FF                                  +11.9 ps         +13.6 ps         +11.0 ps         +10.8 ps
shift setup at SS                           +433.4 ps        +433.4 ps        +452.1 ps        +315.6 ps
power at TT (goal 58.9 mW)                  56.78 mW         56.78 mW         56.94 mW         56.20 mW
IR drop, VDD (limit 2.0%)                   0.92%            0.92%            0.92%            0.76%
insertion / skew at SS                      362.4 / 48.8 ps  the base's       350.2 / 41.5 ps  307.1 / 56.7 ps
tiles' clock pins at SS                     1.3 ps           the base's       0.6 ps           0.4 ps
SRAM pins, setup SS / hold FF               343.3 / 36.2 ps  350.2 / 31.0 ps  323.9 / 34.8 ps  153.9 / 43.5 ps
SLVT share                                  7.1%             7.1%             6.6%             5.7%
routed cell area                            8,180.4 um2      the base's       8,216.4 um2      8,990.3 um2
signal wire                                 462,037 um       -                471,620 um       419,672 um
spare islands, share                        130, 2.39%       62 used          153, 2.82%       81, 1.37%
synthesized cells                           40,651           40,793           40,793           40,793
mutants of 30 / of 20                       26 / 17          26 / 17          27 / 17          27 / 17
==========================================  ===============  ===============  ===============  ===============

The compact's worst setup path is the triad solver's square root (``u_isqrt.root[0]`` to
itself, +26.4 ps), where the 5:1 top's worst is ``in_valid`` into the stream input (+63.7 ps). The
compact's lowest SRAM margin is the write data into ``u_point_mem0`` at SS (153.9 ps, against
323.9 ps at the 5:1 top). Both are inside their limits, and neither difference was traced
further.

Stream ports
------------

Release 3.1's base had six hold delay cells on ``out_ready``'s path into the output FIFO, and
setup on ``out_ready`` fell to +42.4 ps. With the stream port registers on branches of their own
(runs/stream_port_clock.rst), the released layouts read (route stage, extracted wires,
``build/LEVEL/reports/final_port_clock.txt``):

==================================  ===========================  ===========================
figure                              5:1 top                      compact top
==================================  ===========================  ===========================
port registers from the mean, SS    -13.4 to +8.4 ps             -7.4 to +33.3 ps
port registers from the mean, FF    -5.4 to +5.6 ps              -3.9 to +17.1 ps
hold cells, ``in_data``             31 (at most 1 a bit)         4
hold cells, ``out_ready``           11                           9
hold cells, ``out_data``            8                            0
setup on ``out_ready`` at SS        +78.3 ps                     +69.3 ps
sign-off port skew, func SS         16.2 ps (limit 41.65)        35.8 ps (limit 41.65)
==================================  ===========================  ===========================

``out_ready`` keeps hold cells because its input delay refers to one register's clock pin, which
shares no common path with the capture register, so hold at FF carries about 22 ps of derates
whatever the branch.


Hand-off
--------

``make handoff`` in the same clone listed the tile's, the 5:1 top's and the compact top's views
(``build/handoff.txt``), which the release notes give with their checksums. The tile's lines
equal release 3.1's.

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

The commits after 3226f37 change documents, run records and the layout pictures only (``git
diff --stat 3226f37`` lists README.md, doc/ and runs/ alone). The pictures were drawn from the
recorded layouts, which the release run reproduced byte for byte.
