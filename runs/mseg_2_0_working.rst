Release 2.0 top on the working build
====================================

The top of release 2.0 was laid out four times before the release run. Each run is a whole
layout from synthesis (about five minutes), then the top's sign-off and own checks.

=====  ===========================  =======================================================
run    commit                       result
=====  ===========================  =======================================================
1      942ca76                      floorplan stopped: ``u_point_mem0. matches 2 macro
                                    instances``; after f4ff5ef, routed
2      d1b6d5d                      layout passed; sign-off stopped by hand after 24 checks
                                    had passed, to take the rest of the RTL change
3      45504c1                      SIGNOFF FAIL: levels, goals; own checks FAIL: flat
                                    timing
4      0d77a52                      SIGNOFF PASS (29 checks, ``--record``); every own check
                                    passed
=====  ===========================  =======================================================

Run 1. The floorplan finds each SRAM by its unit's name prefix, and the unit now holds its
clock gate as well as the macro. The search now takes block instances alone.

Run 2 checked the SRAM clock gates in the sign-off: clocks, slack, gate-level simulation,
equivalence and power passed, and the four macros' Liberty power fell from 11.31 to 3.60 mW.

Run 3 failed in two checks of the sign-off and one own check:

::

    FAIL  levels   mseg_tile: build/signoff_runs/tile_full/report.json says PASS, but changed
                   since: rtl/mseg_sequencer.v, rtl/mseg_sram_2048x39.v, ...
    FAIL  goals    logic_cells: 38013 (at most 37747)
    FAIL func  setup SS top>u_tile1     1 pins, none timed      (flat timing, and 27 more)

The tile's run was of the RTL before the top's changes, since the tile's bench runs the whole
top, so the tile was signed off again. The logic cells missed because the SVD unit's commit
that puts n, Sp and Sq behind gates of their own (dd65371) had not been taken onto main; with
it the count is 37,609. Flat timing found a buffer of the top (``rebuffer4362``, and one in
each of the other channels) between each tile's ``east_scan_en`` and the next tile's
``west_scan_en``, so each channel had a top-to-tile class holding only the scan enable, which is
constant in both modes and so untimed. Setup repair had buffered the scan-enable feedthrough
once the new tile's buffers made it slower. Global placement now holds every net between
abutting tiles from repair (791 nets), and all 791 are again single M4 wires.

Run 4 passed with setup +44.7 ps, hold +9.9 ps, power 48.20 mW, skew 92.9 ps of 100 and flat
setup into tile 0 of +6.8 ps. Its figures are in runs/power_2_0.rst and the README.

ECO stage with make variables. A trial patch that sets header bits 55:53 to 5 was run with
``make eco ECO_PATCH=... ECO_NAME=smoke`` on the routed top of 0d77a52 (not kept): the plan
found 2 changed registers and no added one, the stage added 6 cells, removed 5 and rerouted 28
nets in 29 s, and its own paths met with setup +159.1 ps and hold +96.2 ps on extracted wires.
No sign-off was run on it.
