Own checks of the compact top
=============================

``make own-checks-compact`` runs the top's own checks on the compact top's routed layout in
``build/mseg_compact`` and writes to ``build/own_checks_compact``. The check scripts now read the
level from ``LEVEL`` (``mseg`` unless set): its settings, its constraints
(``constraints/mseg_compact`` is the 5:1 top's) and its design name from ``design_top``, which is
``mseg`` for both tops. The SLVT check takes its levels from make, every level of the release by
default and the tile with the top under check in the own checks. The hand-off checks take each
level's views and design name from its settings. Flat timing now also fails where a boundary of
the chain is missing or has no timed pin. For the compact that includes ``u_tile3>u_tile4``, the
turn between the rows, which ``scripts/tile_boundary.tcl`` counts as it counts every abutment,
since it follows the nets and not the places.

The periods, the tile's latency and the four-state runs read the RTL and the tile alone, which
both tops share, so ``make own-checks`` runs them once and ``make own-checks-compact`` leaves them
out. ``make signoff`` runs the tile's sign-off, the 5:1 top's, ``make own-checks``, the compact's
sign-off and ``make own-checks-compact`` in that order, one sign-off run at a time, and fails if
any of them fails.

Run
---

The layout is that of commit a720d3e, built in the working build and copied with the tile's and
the 5:1 top's. ``make own-checks-compact`` ran on the scripts of this change and took 29 min 16 s,
22 to 23 minutes of it the scan shift at SS and FF side by side. Every check passed::

    check_spares mseg: PASS, 0 failures
    check_vt_share: all passed
    flat_timing: all passed
    model_to_flat: all passed
    check_clock_top: all passed
    check_sram_pins: SS of build/mseg_compact/6_final, ...
    check_sram_pins: FF of build/mseg_compact/6_final, ...
    SS scan_shift: PASS
    FF scan_shift: PASS
    check_handoff_sdc: all passed

The spare check names the level by its DEF's design, ``mseg``, on the compact too. The 5:1
top's figures below come from the same scripts on the 5:1 top of the same build (all its checks
but the scan shift, whose scripts did not change). Its flat timing files and its model, clock
and SRAM pin results equal those of the scripts before this change, byte for byte and line for
line, apart from the new boundary lines.

===========================================  ===========================  ==========================
figure                                       5:1 top                      compact top
===========================================  ===========================  ==========================
chain boundaries timed, each mode            9 of 9                       9 of 9
setup at SS into tile 0, out of tile 7       +132.2 ps, +147.9 ps         +165.5 ps, +78.2 ps
setup at SS, tile 3 to tile 4                +313.5 ps (abutment)         +192.8 ps (the turn)
hold at FF, tile 3 to tile 4, out of tile 7  +142.3 ps, +28.6 ps          +164.9 ps, +44.2 ps
views against flat, worst gap                7.7 ps setup, 0.3 ps hold    7.9 ps setup, 0.6 ps hold
insertion, skew at SS                        375.0 ps, 60.1 ps            314.1 ps, 68.2 ps
insertion, skew at FF                        248.3 ps, 48.8 ps            188.9 ps, 39.9 ps
tile clock pins at SS, FF                    1.2 ps, 1.0 ps               0.8 ps, 0.7 ps
SRAM inputs, setup at SS, hold at FF         354.5 ps, 36.9 ps            149.6 ps, 38.9 ps
SLVT share                                   4.5% of 51,421 cells         7.9% of 58,898 cells
spare reach                                  27.81 um                     27.65 um
===========================================  ===========================  ==========================

The turn keeps about 120 ps less setup slack than an abutment, for its 40 to 177 um of wire
(specification, Compact derivative), and the compact's skew (68.2 ps) is within the goal of 70 ps
by 1.8 ps. The SRAM setup margin falls to 149.6 ps at ``u_point_mem1``'s write data, still far
over 20 ps. The scan shift loaded each chain (7,091, 7,093, 7,092 and 7,101 flops) and checked 256
to 266 bits out of it at each corner. The hand-off constraints read alone gave the compact's
slacks within 0.001 ps of the source constraints in the layout tool, and OpenSTA read no output
more than 0.2 ps better.

The turn through repair's buffers
---------------------------------

From commit 7cc1943 global placement leaves the turn's nets to repair, and on the placement of
commit 7c4f8d6 98 of the 113 nets pass one to three buffers at the top. ``scripts/tile_boundary.tcl``
took a buffer's input for a load of the top, so flat timing split the turn into ``u_tile3>top``,
``top>u_tile4`` and a ``u_tile3>u_tile4`` of the 15 unbuffered nets, and reported that remnant as
the turn. It now follows a top's buffers as wire, from an east pin to its loads and from a west
pin back to its driver. Flat timing on that placement (``TOP_STAGE=3_3_scan_stitch``, ideal
clock at the top) gave, in the functional mode at SS:

=====================  ====================================  ================================
group                  before                                after
=====================  ====================================  ================================
``u_tile3>u_tile4``    +318.4 ps, 9 pins timed, 5 untimed    +148.3 ps, 107 timed, 5 untimed
``u_tile3>top``        +148.3 ps, 98 pins timed              none
``top>u_tile4``        +148.3 ps, 98 pins timed              none
=====================  ====================================  ================================

The views against that flat run passed (8.5 ps at most, 0 pins timed flat only). On the routed
compact of commit a720d3e, which has no buffer on the turn, and on the 5:1 top the flat timing
files are the same byte for byte before and after.

The new parts failed on bad input:

* The compact's stitched placement with an inverter between each turn net and tile 4's west pin
  (113 in all, a scratch copy through ``LEVEL_BUILD``) failed the boundary item in both modes and
  at both corners: ``FAIL func  setup SS boundaries      8 of 9 timed, missing u_tile3>u_tile4``.
* The SLVT check with ``VT_LEVELS`` empty stopped with ``check_vt_share: no levels given in
  VT_LEVELS``, and with a level that has no build failed ``slvt_share_mseg_compact_missing no
  database of mseg_compact_missing in build/mseg_compact_missing``. Both exited 1.

Flat timing on the placed compact also failed ``u_tile7>top`` by 2.0 ps at ``east_rst_n`` with the
clock ideal at the top. That run is not one of the own checks, which read the routed layout. The
compact of commit 7c4f8d6 did not route here (global route left -52.0 ps of setup, past the route
stage's guard of 20 ps), so its own checks were not run.

The routed compact of commit 0f15d5a
------------------------------------

From commit 9a80058 the stream port registers have clock branches of their own, and the compact
routes again: +48.3 ps of setup at SS, +11.6 ps of hold at FF and no DRC marker in the route
stage's report. Its placement is that of commit 7c4f8d6, and on the routed layout 110 of the 113
turn nets pass one to six buffers (``make layout-facts``). ``make own-checks-compact`` on it, with
the scripts of this change, took 34 min 31 s, and every check passed again, with the same lines
as above. Against the layout of commit a720d3e:

==============================================  ==========================  ==========================
figure                                          a720d3e                     0f15d5a
==============================================  ==========================  ==========================
setup at SS: into tile 0, turn, out of tile 7   +165.5, +192.8, +78.2 ps    +166.9, +81.9, +99.4 ps
hold at FF: into tile 0, turn, out of tile 7    +119.2, +164.9, +44.2 ps    +131.5, +163.4, +37.3 ps
views against flat, worst gap                   7.9 ps setup, 0.6 ps hold   7.7 ps setup, 0.5 ps hold
insertion, skew at SS                           314.1 ps, 68.2 ps           298.5 ps, 50.8 ps
insertion, skew at FF                           188.9 ps, 39.9 ps           180.6 ps, 31.9 ps
tile clock pins at SS, FF                       0.8 ps, 0.7 ps              0.6 ps, 0.5 ps
SRAM inputs, setup at SS, hold at FF            149.6 ps, 38.9 ps           120.0 ps, 34.6 ps
SLVT share                                      7.9% of 58,898 cells        8.6% of 59,688 cells
spare islands, share, reach                     59, 1.00%, 27.65 um         82, 1.39%, 27.65 um
scan shift at SS and FF                         pass                        pass
OpenSTA's largest gain at an output             0.2 ps                      0.1 ps
==============================================  ==========================  ==========================

The buffers cost the turn 110.9 ps of setup slack at SS (worst ``u_tile3/east_payload[3]``), so
the turn is now the tightest boundary of the chain, though still +81.9 ps. The skew goal of 70 ps
is met by 19.2 ps where it was met by 1.8 ps.

Not run or not checked
----------------------

The 5:1 top's figures are of commit a720d3e's layout, and its own checks were not run again on
the later layout. The periods, latency and four-state checks were not run for the compact, as
above. The SRAM
figures rest on the kit's typical SRAM view, so they are estimates.
