Floorplan check on bad input
============================

``scripts/check_floorplan.tcl`` reads the scan-stage DEF for the utilization and the placed DEF
for the rest. To see it fail, it ran on damaged copies of the tile's DEFs from the first
placement, given through ``SCAN_DEF`` and ``PLACED_DEF``:

* the rows of the scan-stage DEF widened by 30%, so the floorplan utilization drops,
* ``east_payload[5]`` moved up one M4 track (48 nm) away from ``west_payload[5]``,
* ``west_kind[0]`` moved from M4 to M6,
* the ``VSS`` pin removed.

The check exited 1::

    FAIL utilization                  45.2% at the floorplan, target 58% +- 3
    pass aspect_ratio                 1.596 (40.608 x 64.800 um)
    FAIL chain_pins                   2 faults {west_kind[0] on M6, east_kind[0] on M4} {west_payload[5] at y 8.400, east_payload[5] at y 8.448}
    pass clock_pin                    M5, 0.012 um from the middle of the north edge
    pass routing_setting              the flow routes up to M5, the limit is M5
    FAIL routing_layers               1 shapes above M5 (supply M5)
    pass supply_VDD                   8 pin shapes on M5
    FAIL supply_VSS                   0 pin shapes on
    pass slvt_share                   4.2% of 9658 cells (RVT 7302, LVT 1948, SLVT 408), limit 28%
    check_floorplan: 4 failed

A second copy with ``west_valid`` moved to x = 20 um, inside the die, failed only the pin item
(``west_valid or east_valid is off its edge``). The aspect ratio, clock pin, routing setting and
SLVT items were not driven to fail.
