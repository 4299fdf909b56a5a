Top floorplan check and tile LEF pin check on bad input
=======================================================

Floorplan check
---------------

The top's items of ``scripts/check_floorplan.tcl`` ran on damaged copies of the DEFs of the
first placement (``mseg_place_1.rst``), given through ``SCAN_DEF`` and ``PLACED_DEF``:

* the west bay's region in the scan-stage DEF cut from 88.6 um to 10 um wide,
* ``u_point_mem1.u_ram`` turned from R0 to MY,
* tiles 4 to 7 moved 6.048 um east, which widens the channel after tile 3,
* one logic cell (``_41333_``) moved into the channel between tiles 0 and 1,
* ``in_data[5]`` moved to the east edge,
* an M6 ``VDD`` strap added across the stream pins' band over the macros.

The check exited 1::

    FAIL utilization                  bays over 70%: 1 {west}; channel_1 2.4%, channel_2 2.1%, west 466.5%, ...
    pass aspect_ratio                 5.000:1 (885.600 x 177.120 um)
    FAIL macros                       12 macros, 1 faults {u_point_mem1.u_ram MY, not R0}
    pass tile_routing                 M1 to M5 blocked over the tile but for {}
    FAIL tile_channels                7 channels of 5.184 um, limit 10 um; 1 faults {u_tile3 to u_tile4 11.232 um}
    FAIL channel_cells                1 cells in the tile channels _41333_
    FAIL bays                         11774 named cells, furthest 77.1 um out of its bay, 6639 beyond 22 um ...
    FAIL stream_pins                  1 faults {in_data[5] on M6 at x 885.53, not on the west edge on M6}
    pass clock_pin                    M7, 0.032 um from the middle of the north edge
    FAIL stream_tracks                1 supply shapes on M6 across the stream pins' band over the macros
    pass macro_supplies               0 macro supplies without a via to the grid
    ...
    check_floorplan: 7 failed

The bays item failed through the narrowed west region, against which the placed west-bay
registers now stand outside. A second copy of the placed DEF, without the 110 ``VSS`` vias from
M4 to M5 over the label macro, failed only the supply item::

    FAIL macro_supplies               1 macro supplies without a via to the grid {u_label_mem.u_ram VSS}
    check_floorplan: 1 failed

The outline, tile routing, clock pin, routing layer, supply pin and SLVT items were not driven
to fail here. The routing, supply pin and SLVT items are shared with the tile and failed in the
tile's own run on bad input.

LEF pin check
-------------

``flow/views.tcl`` holds every pin of the LEF that it writes to the placed pin, and each east
pin to its west partner's y. A scratch copy of the script damaged the LEF right after writing
it (``east_payload[5]`` up by one M4 track, ``west_kind[0]`` on M6) and stopped with an error,
removing the LEF::

    Error: views_bad.tcl, 124 LEF pins differ from the layout: {east_payload[5] at {M4 40.524
    8.448 40.608 8.472}, placed at {M4 40.524 8.4 40.608 8.424}} {west_kind[0] at {M6 0 60.672
    0.084 60.696}, placed at {M4 0.0 60.672 0.084 60.696}} {west_payload[5] at y 8.4,
    east_payload[5] at y 8.448}

On the undamaged LEF it reports 229 pins and no fault (``build/mseg_tile/reports/views_pins.txt``).
