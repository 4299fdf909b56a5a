Release 3.0 sign-off
====================

Release 3.0 was signed off on commit 323c51c. A fresh clone of that commit built into an empty
``build/`` folder at 8 threads:

===================================================  ===============  ===========  ===========
command                                              time             tile         top
===================================================  ===============  ===========  ===========
``make signoff SIGNOFF_FLAGS=--release``             1 h 30 min 0 s   PASS (28)    PASS (30)
``make handoff``                                     1 s              -            -
===================================================  ===============  ===========  ===========

``make signoff`` built the tile and the top from the RTL at 833 ps and ran both sign-offs with
every own check. Both commands exited 0, no result line of the log reads FAIL, and both reports
say ``"release": true``. Each run's ``record`` check compared its figures with
``runs/signoff.csv``, whose rows came from the ``--record`` runs on the working build of commit
e27c360, and passed. ``make handoff`` took a second because the own checks had already written
the hand-off constraints and every view it lists.

Report lines::

    PASS  mutants      2 of 2 items passed, 421 s
    PASS  goals        2 of 2 items passed, 0 s                 (tile: power 2.872 mW of 3.19, outline 2,777 um2)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mseg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 203 s
    PASS  rtl          7 of 7 items passed, 446 s
    PASS  ir           2 of 2 items passed, 1237 s
    PASS  mutants      2 of 2 items passed, 2280 s
    PASS  drc          3 of 3 items passed, 2654 s
    PASS  goals        4 of 4 items passed, 0 s                 (top: pass cycles, points, outline, power 55.41 mW of 58.9)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mseg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's mutant check caught 29 of 30 and, by the top-level bench alone, which binds at a
release, 15 of 20 in control (bar 14; 18 of 20 with the single-tile bench, as in release 2.0's
release run). The top's caught 26 of 30 (bar 26) and 17 of 20; its survivors are listed in the
README's open items.

Figures
-------

===========================  ===================  ===================
figure                       tile                 top
===========================  ===================  ===================
period                       833 ps               833 ps
setup at SS, func            +52.6 ps             +60.2 ps
hold at FF                   +8.0 ps              +4.6 ps
setup at SS, shift           +4,188.5 ps          +463.8 ps
static drop, VDD             0.22%                0.91%
power at TT, workload        2.872 mW             55.41 mW
logic cells, registers       9,739, 2,073         41,002, 11,799
placed cells                 11,203               48,417
===========================  ===================  ===================

The figures equal those of the runs on the working build (runs: speed grade 3.0), and the final
DEF of each level and every file below equal the working build's, so both levels repeat exactly
from the committed files.

Own checks
----------

::

    check_periods: PASS, 0 mismatches
    check_clock: all passed                 (tile: 172.1 ps insertion, 20.0 ps skew at SS)
    SS scan_shift: PASS, FF scan_shift: PASS (tile)
    check_pins: all passed                  (113 west and east pairs)
    check_vt_share: all passed              (SLVT 20.0% of the tile's cells, 11.5% of the top's)
    rtl, netlist_SS, netlist_FF check_latency: PASS, 8 cycles
    top_rtl and tile_netlist xcheck: PASS
    flat_timing: all passed                 (setup +180.1 ps into tile 0, abutment hold +148.7 ps)
    model_to_flat: all passed               (worst gaps 7.6 ps setup, 0.4 ps hold)
    check_clock_top: all passed             (354.4 ps insertion, 35.9 ps skew at SS, goal 70)
    check_sram_pins: every item pass        (340.2 ps setup, 32.4 ps hold at worst)
    SS scan_shift: PASS, FF scan_shift: PASS (top, chains of 7,092 to 7,101 flops)
    check_handoff_sdc: all passed           (both levels, layout tool and OpenSTA)

Hand-off files
--------------

``make handoff`` listed release 3.0's files in ``build/handoff.txt`` (size in bytes, start of the
SHA-256 checksum)::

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
