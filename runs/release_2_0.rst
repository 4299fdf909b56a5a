Release 2.0 sign-off
====================

Release 2.0 was signed off on commit 0d77a52. A fresh clone of that commit built into an empty
``build/`` folder at 8 threads:

===================================================  ===============  ===========  ===========
command                                              time             tile         top
===================================================  ===============  ===========  ===========
``make signoff SIGNOFF_FLAGS=--release``             1 h 18 min 23 s  PASS (28)    PASS (30)
``make handoff``                                     5 min 32 s       -            -
===================================================  ===============  ===========  ===========

``make signoff`` built the tile and the top from the RTL and ran both sign-offs with every own
check. Both commands exited 0, no result line of the log reads FAIL, and both reports say
``"release": true``. Each run's ``record`` check compared its figures with ``runs/signoff.csv``,
whose rows came from the ``--record`` runs on the working build of the same commit, and passed.
The largest memory of any step was 16.1 GB. ``make handoff`` wrote the hand-off constraints,
which no sign-off step needs.

Report lines::

    PASS  mutants      2 of 2 items passed, 352 s
    PASS  goals        2 of 2 items passed, 0 s                 (tile: power 2.314 mW of 2.38)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mseg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 191 s
    PASS  rtl          7 of 7 items passed, 560 s
    PASS  ir           2 of 2 items passed, 1214 s
    PASS  mutants      2 of 2 items passed, 1884 s
    PASS  drc          3 of 3 items passed, 2313 s
    PASS  goals        6 of 6 items passed, 0 s                 (top: power, logic cells, registers)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mseg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's mutant check names three survivors: 6 and 24 change nothing that an output shows, and
92 holds a tile stage's clock gate open (README, open items).

Figures
-------

===========================  ===================  ===================
figure                       tile                 top
===========================  ===================  ===================
setup at SS, func            +4.4 ps              +44.7 ps
hold at FF                   +6.6 ps              +9.9 ps
static drop, VDD             0.14%                0.78%
power at TT, workload        2.314 mW             48.20 mW
logic cells, registers       9,185, 2,073         37,609, 10,960
placed cells                 10,668               43,474
===========================  ===================  ===================

The figures equal those of the runs on the working build (runs: release 2.0 power), and the
final DEF of each level and every file below equal the working build's, so both levels repeat
exactly from the committed files.

Own checks
----------

::

    check_clock: all passed                 (tile: 166.6 ps insertion, 14.7 ps skew at SS)
    SS scan_shift: PASS, FF scan_shift: PASS (tile, 518 and 519 flops)
    check_pins: all passed                  (113 west and east pairs)
    check_vt_share: all passed              (SLVT 12.3% of the tile's cells, 14.8% of the top's)
    rtl, netlist_SS, netlist_FF check_latency: PASS, 8 cycles
    top_rtl and tile_netlist xcheck: PASS
    flat_timing: all passed                 (setup +6.8 ps into tile 0, abutment hold +146.8 ps)
    model_to_flat: all passed               (worst gaps 7.9 ps setup, 0.5 ps hold)
    check_clock_top: all passed             (425.6 ps insertion, 92.9 ps skew at SS)
    check_sram_pins: every item pass        (546.0 ps setup, 36.1 ps hold at worst)
    SS scan_shift: PASS, FF scan_shift: PASS (top, chains of 6,882 to 6,891 flops)
    check_handoff_sdc: all passed           (both levels, layout tool and OpenSTA)

Hand-off files
--------------

``make handoff`` listed release 2.0's files in ``build/handoff.txt`` (size in bytes, start of the
SHA-256 checksum)::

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

The tile's LEF keeps release 1.0's checksum, since its outline and pins are unchanged. Every
other file is new.

Not run here: ``make frame-time``, ``make sizes-units``, ``make layout-facts``, ``make
power-record`` and ``make unit-benches``, which are outside ``make signoff`` (their own records
give their runs; the unit benches run in CI).
