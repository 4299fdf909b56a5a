Release 1.0 sign-off
====================

Release 1.0 was signed off on commit c296259. Two fresh clones of that commit each built into
an empty ``build/`` folder, one run after the other, at 8 threads:

=========================================================  ============  =========  =========
command                                                    time          tile       top
=========================================================  ============  =========  =========
``make signoff SIGNOFF_FLAGS=--record``                    56 min 14 s   PASS (27)  PASS (29)
``make signoff SIGNOFF_FLAGS=--release``, then             59 min 24 s,  PASS (28)  PASS (30)
``make handoff``                                           1 s
=========================================================  ============  =========  =========

Both commands exited 0, and every own check passed in both runs. The record run wrote the
figures now in ``runs/signoff.csv`` (its ``record`` check is not applicable while it writes
them). Both reports of the release run say ``"release": true``. The two runs and the earlier run
on the working build (runs: sign-off after the SRAM pin margins) gave the same figures, and the
release run's hand-off files have the same checksums as the working build's, so the layout
repeats exactly from the committed files.

Report lines of the release run::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 381 s
    SIGNOFF PASS mseg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 328 s
    PASS  ir           2 of 2 items passed, 1213 s
    PASS  mutants      2 of 2 items passed, 2093 s
    PASS  drc          3 of 3 items passed, 2756 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mseg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

=================================  ==========================  ==========================
figure                             tile                        top
=================================  ==========================  ==========================
setup at SS, func                  +4.3 ps                     +31.2 ps
hold at FF                         +2.7 ps                     +10.5 ps
static drop, VDD / VSS             0.15% / 0.15%               1.63% / 1.10%
power at TT, workload              2.51 mW                     57.6 mW, tiles included
die area (goal)                    2,631.4 um2 (2,662)         156,857 um2 (156,860)
scoring pass (goal)                2,156 cycles, 2,048 points  the same
mutants, all / control             29 of 30 / 15 of 20         27 of 30 / 19 of 20
coverage, lines / branches         100% / 100%                 99.9% / 99.5%
=================================  ==========================  ==========================

Own checks (release run)
------------------------

::

    check_clock: all passed                 (tile: 168.0 ps insertion, 21.4 ps skew at SS)
    SS scan_shift: PASS
    FF scan_shift: PASS
    check_pins: all passed
    check_vt_share: all passed              (SLVT 4.8% tile, 6.9% top)
    rtl check_latency: PASS, 8 cycles for every kind and bubble (limit 10, specification 8)
    netlist_SS check_latency: PASS, 8 cycles for every kind and bubble (limit 10, specification 8)
    netlist_FF check_latency: PASS, 8 cycles for every kind and bubble (limit 10, specification 8)
    top_rtl_1 xcheck: PASS    (and top_rtl_2, top_rtl_3, tile_netlist_SS, tile_netlist_FF)
    flat_timing: all passed
    model_to_flat: all passed
    check_clock_top: all passed
    check_sram_pins: SS and FF, every item pass (495.1 ps setup, 32.9 ps hold at worst)
    check_handoff_sdc: all passed

Hand-off files
--------------

``make handoff`` listed these in ``build/handoff.txt`` (size in bytes, start of the SHA-256
checksum):

::

        12787600  ed2070f05ef77cbd  build/mseg_tile/6_final.gds
           37726  57c96db8d42dea65  build/mseg_tile/mseg_tile.lef
          732345  1c8057afa891097b  build/mseg_tile/mseg_tile_SS.lib
          703359  a01f176810a68c86  build/mseg_tile/mseg_tile_TT.lib
          690390  88a6e240be5048ca  build/mseg_tile/mseg_tile_FF.lib
         1320218  8320afa3713db1fd  build/mseg_tile/6_final.v
         8954900  75f3af86f7bc2d76  build/mseg_tile/6_final.spef
            2502  57ee51274eeddf9b  build/mseg_tile/handoff/mseg_tile_func.sdc
            2504  2bb5522cb204ec3f  build/mseg_tile/handoff/mseg_tile_shift.sdc
       147065650  28695ed74c7b0fe8  build/mseg/6_final.gds
         5821275  99c5ca63bbbdc626  build/mseg/6_final.v
        59597812  9138118e9723a122  build/mseg/6_final.spef
            4165  dd21868cfb707889  build/mseg/handoff/mseg_func.sdc
            3894  a44cdd5fa21fe96f  build/mseg/handoff/mseg_shift.sdc

The README's table was compared with these figures after the run and agrees with them.

Not run here: ``make frame-time``, ``make sizes-units``, ``make layout-facts`` and
``make path-classes-mseg_tile``, which are reports outside ``make signoff`` (their own records
give their runs), and the landing checks of ``scripts/ci.sh``, which ran on the commit that
records this run.
