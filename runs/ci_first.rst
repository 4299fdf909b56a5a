First CI runs
=============

We ran ``.ci/run`` in a fresh clone of commit ``e4a4950`` with an empty ``HOME``, ``CI=true``,
standard input from ``/dev/null`` and a copy of the locked limits beside the clone, as CI does.
The one change from CI was ``CI_THREADS=4`` in place of 8, because other runs shared the
machine, so the times below are upper bounds for CI. The whole run took 16 min 45 s and closed
with ``10 passed, 1 failed``.

Steps
-----

==============  ======  =======  ===================================================================
step            time    result   what it ran, and its verdict
==============  ======  =======  ===================================================================
tile_function   344 s   pass     lock, design, bench and mutants of ``mseg_tile``: SIGNOFF PARTIAL,
                                 29 of 30 mutants caught, 18 of 20 in control logic
top_function    414 s   pass     the same for ``mseg``: SIGNOFF PARTIAL, 27 of 30 and 19 of 20
sampler         1 s     pass     ``tests/sampler_starvation.py``: 1 passed, 0 failed
tile_place      9 s     pass     ``make timing-tile scan-tile`` from an empty ``build/``
tile_floorplan  1 s     pass     ``make check-tile``: all items passed
tile_placed     1 s     FAIL     ``scripts/check_placed.tcl`` on ``3_3_scan_stitch``: 1 item failed
tile_equiv      6 s     pass     stitched tile netlist against the RTL: EQUIVALENT
tile_early      38 s    pass     ``--early`` on ``3_3_scan_stitch.def``: SIGNOFF PARTIAL
top_place       45 s    pass     ``make timing-top``, the tile's views included
top_floorplan   2 s     pass     ``make check-top``: all items passed
top_early       141 s   pass     ``--early`` on the top's ``3_2_detail_place.def``: SIGNOFF PARTIAL
==============  ======  =======  ===================================================================

Placed tile check
-----------------

The check of the stitched tile failed one item::

    FAIL supply_pins                  24 supply pins off their nets scan_in_buffer_0/VDD
         scan_in_buffer_0/VSS scan_lockup_0/VDD scan_lockup_0/VSS scan_out_gate_0/VDD
    check_placed mseg_tile 3_3_scan_stitch: 1 failed

The scan stitch inserts twelve cells (an input buffer, a lockup latch and an output gate for
each of the four chains), and none of their supply pins is on ``VDD`` or ``VSS``. The stitch
stage must connect the supplies of the cells that it adds. The early sign-off run does not see
this, since it judges only taps at this stage. The same check passed every other item,
including unmatched SDC queries and unconstrained endpoints in both modes.

Equivalence
-----------

``tools/equiv.sh`` writes the netlist of the stitched stage without taps, fill and decaps,
drops ``east_scan_out`` from the reference and from a copy of the netlist, and holds
``west_scan_en`` at 0. The proof compares registers by behaviour, not one to one by name,
because synthesis merged a few constant bits. The reference has one ``x``, in the next-state
logic of ``load_pending``. It is kept free (``golden_x: free``), so the proof holds for either
value.

==============================================  ========================================  =====
netlist                                         verdict                                   time
==============================================  ========================================  =====
``3_2_detail_place``, chains not stitched       REJECTED (exit 3), open pin SI of         1 s
                                                ``valid[8]`` has no source
``3_3_scan_stitch``                             EQUIVALENT (exit 0)                       6 s
``3_3_scan_stitch``, ``_11778_`` changed from   NOT-EQUIVALENT (exit 1), 152 outputs      114 s
XOR2x2 to XNOR2x2                               differ, from ``east_payload[0]``
==============================================  ========================================  =====

The last row came from ``tools/equiv.sh --netlist`` on a copy of the written netlist with that
one cell changed.

Before the top's flow landed
----------------------------

An earlier clone (commit ``f64b2d0``) ran the top from synthesis alone. It failed two steps,
because ``flow/mseg.tcl`` was not yet committed, so make had no rule for
``build/mseg/1_synth.v`` and the early run found no netlist. With the top's placement in the
repository, CI now places the top and runs the early sign-off on its DEF.

==================  ===========================  ===========================
step                ``f64b2d0``                  ``e4a4950``
==================  ===========================  ===========================
top flow            FAIL, no rule for synthesis  pass, placed in 45 s
top early           FAIL, no netlist             SIGNOFF PARTIAL
whole run           7 passed, 3 failed           10 passed, 1 failed
==================  ===========================  ===========================

Not checked
-----------

* Coverage is not in CI until the RTL is frozen.
* The top is not scan stitched yet, so its early run leaves its 11,676 open scan inputs unjudged,
  and neither its placed-design check nor an equivalence proof of the top runs in CI.
* No run has used 8 threads yet, so the CI times at 8 threads are not measured.
