Top and tile constraints, early sign-off runs on the placed levels
==================================================================

``signoff run signoff/mseg.toml --early build/mseg/3_2_detail_place.def --out
build/signoff_runs/top_early`` judged the top's constraints in both modes on the first placed
top (``mseg_place_1.rst``), with the tiles timed by their placed-stage Liberty. It took two
minutes. The first run failed two checks::

    fail endpoints/func: 7 endpoints are unconstrained: u_tile1/west_scan_en, u_tile2/west_scan_en, ...
    fail derate/func: mseg_tile -early -cell_check: the derate helps, by 5%

The tile's view has no logic function, so the constant on ``scan_en`` stopped at tile 0's pin,
and the scan enable that tile 0 passes on reached tiles 1 to 7 as a timed signal with no clock.
Each tile's ``west_scan_en`` pin is now held at the mode's level in the SDC, with the reason
above it. The early factor of a check arc scales the setup margin, so 0.95 made the top's setup
checks against the tiles optimistic. Both factors on the tiles' check arcs are now 1.05.

The second run passed lock, placement (taps), exceptions and constrained, and failed only
``sdc``::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more: no [[timing.port]] gives input_ns
    fail input_delay/shift: in_data[0], in_data[100], in_data[101] and 125 more: no [[timing.port]] gives input_ns
    fail output_delay/shift: in_ready: no [[timing.port]] gives output_ns ...

The top's limits give budgets for ``in_*`` and ``out_*`` in the functional mode only, and none
for the scan ports. The SDC gives every port its stream's budget in both modes (450 ps west, 400
ps east), so the configuration still needs ``[[timing.port]]`` entries for ``scan_*`` and for
the stream ports in the shift mode. ``constrained`` passes only because an early run allows the
11,676 undriven SI pins, and ``rst_n`` is timed by its ``set_max_delay`` alone.

The same run on the placed tile (``signoff/mseg_tile.toml``, ``--out
build/signoff_runs/tile_early``), whose configuration now has the neighbour-tile port budgets,
passed all five checks (lock, placement, exceptions, constrained, sdc) in 31 seconds.
