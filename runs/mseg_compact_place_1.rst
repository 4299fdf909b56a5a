Compact top, first placement
============================

The first layout of the compact top was built from commit a720d3e's flow with the bays of its
first settings: the return, reset and forward stages all joined the west bay and its
collector box, and the label stages stood in the middle strip at 10%, 42% and 76% of the way
from the array's west end (``make gds-compact``, 8 threads, working build). The floorplan gave
447.552 x 177.12 um (79,270 um2, 2.53:1), tile rows at y = 4.32 and 105.864 um, and 59 spare
islands. The placed level is runs/mseg_compact_placed.png.

Congestion
----------

Global routing after the tree left no overflow on any layer. The busiest area was over the
point macros' channel, as in the 5:1 top::

    Layer   Resource   Demand   Usage
    M2       1218383    83696   6.87%
    M3       1515335   217446  14.35%
    M4       1127848   155981  13.83%
    M5       1137597    83009   7.30%
    M6       1356313   126365   9.32%
    M7       1265355    84635   6.69%
    Tightest area (49.0, 166.4) (51.3, 168.7) um: 92% of what detailed routing can fill;
    0.0% of the die is above 100%.
    Total wirelength: 517384 um (5:1 top of the same netlist: 567949 um)

Worst paths
-----------

The route stage stopped at its guard: global routing with repair left setup at -183.3 ps
(TNS -1,769.5 ps) and hold at +13.4 ps at FF. The worst paths, timed at SS on the global routes
of 5_1_global_route::

    u_stream_out.fill[3]/D                       -181.8 ps   from out_ready
    u_stream_out.read_pointer[0]/D               -178.1 ps   from out_ready
    u_stream_out.valid/D                         -173.8 ps
    u_stream_out.credit_return/D                 -157.0 ps
    u_stream_out.u_output_gate.u_icg/ENA          -85.3 ps
    u_triad_solver.u_multiply_accumulate.partials[82]/D   -65.0 ps
    u_refit.g_lane[0].half_low[19]/D              -43.3 ps

The output formatter's paths from ``out_ready`` crossed the die and back. The inverter on
``out_ready`` (``_43555_``) and an AND gate on the reset stage's output net whose output feeds
``u_stream_out.credit_return`` (``_44619_``) stood at x = 269 um, 180 um west of the output bay, with eight slew buffers each
way. Both had been voted into the west bay when the floorplan grouped the logic: the reset
stage ``u_reset_pipe0`` had joined the west bay, and its 30-pin output net, under the voting's
fan-out limit of 32, carried the votes of the west bay's cells to every gate that it fed. In
the 5:1 top the reset stages stand in a strip of their own, which votes only for cells that no
bay claims.

Fix
---

The first return and reset stage got a box of its own in the middle strip at the array's west
end (5% of the way), since its reset reaches tile 7, the collector and the output bay alike;
the second one stayed in the west bay, and the label stages moved to 16%, 46% and 76% to make
room. Global routing then left -1.2 ps, and the routed layout met setup (+25.0 ps) and hold
(+10.6 ps). Its four shorts at the north row's clock pins and their fix are in the
specification's section Compact derivative (Rows of tiles).
