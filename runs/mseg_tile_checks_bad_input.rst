Clock, pin and scan shift checks on bad input
=============================================

Each of the tile's own back-end checks was run once on an input that it must reject, beside the
passing run on the routed tile.

Clock check
-----------

``scripts/check_clock.tcl`` ran on the stitched DEF before the clock tree
(``CLOCK_DEF=build/mseg_tile/3_3_scan_stitch.def``), where each clock gate drives up to 501 flops
through one wire. It exited 1::

    FAIL insertion_SS         2091.5 ps at g_row[0].g_col[2].stage3_high[19]$_DFF_P_/CLK, limit 350, aim 250
    FAIL skew_SS              2012.7 ps (78.8 to 2091.5, earliest reset_n$_DFF_P_/CLK), limit 80, aim 40
    FAIL insertion_FF         1053.0 ps at g_row[0].g_col[2].stage3_high[19]$_DFF_P_/CLK, limit 350, aim 250
    FAIL skew_FF              1017.1 ps (35.9 to 1053.0, earliest reset_n$_DFF_P_/CLK), limit 80, aim 40
    check_clock: 4 failed

A missing DEF also exits 1 (``check_clock: no layout ...``).

The first version of the check extracted the routed tile and then timed it without reading the
extraction back, so it measured the tree with no wires: 144.8 ps of insertion at SS against
168.0 ps with the wires. It now writes the extraction as SPEF and reads it back before timing.

Pin check
---------

``scripts/check_pins.tcl`` ran on a copy of the tile's LEF with ``east_payload[7]`` moved up one
M4 track (48 nm), and exited 1::

    FAIL pin_pairs  113 west and east pairs in build/flow_tile/moved_pin.lef (40.608 x 64.8 um)
         west_payload[7] at y 9.456 to 9.48, east_payload[7] at y 9.504 to 9.528
    check_pins: 1 faults

A missing LEF also exits 1.

Scan shift
----------

``scripts/scan_shift.sv`` ran on a copy of the routed netlist in which the SI pin of
``translate_offset[31]``, the 100th flop of chain 2, was tied low. The simulator exited 1::

    scan_shift: chain 2 cycle 521 out 1, expected 0
    scan_shift: chain 2 cycle 523 out 1, expected 0
    ...
    scan_shift: chain 0, 518 flops, 1042 bits checked
    scan_shift: chain 1, 518 flops, 1042 bits checked
    scan_shift: chain 2, 518 flops, 1042 bits checked
    scan_shift: chain 3, 519 flops, 1041 bits checked
    FATAL: scripts/scan_shift.sv:92: scan_shift: FAIL, 491 bits wrong

A second copy of the slow-corner delays, with every flop's clock-to-output set to 12 ns, failed
with 2,619 bits wrong. So the delays are annotated, and a chain that shifts late is caught too.
