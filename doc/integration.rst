Integration notes
=================

``mseg`` is placed in the SoC as one hard block between the feature tracker on its west side and
the object tracker on its east side. It has one clock, one asynchronous reset, a 128-bit input
stream, a 64-bit output stream and four scan chains. Inside are eight copies of the scoring tile
``mseg_tile``, itself a hard macro, and four SRAM macros of the ASAP7 kit (three
``fakeram7_2048x39`` and one ``fakeram7_256x32``). The handshake and reset behaviour at the
ports is given in the Interface page, and the formats in the specification.

Hand-off views
--------------

The views are built by ``make`` into ``build/LEVEL/``, where LEVEL is ``mseg_tile`` or ``mseg``.
The constraints are kept in the repository, one file for each mode.

``make handoff`` builds them all from the RTL.

==========================  =======  ===================  =========================================
view                        level    make target          file
==========================  =======  ===================  =========================================
GDS                         tile     ``gds-tile``         ``build/mseg_tile/6_final.gds``
LEF                         tile     ``views-tile``       ``build/mseg_tile/mseg_tile.lef``
Liberty, SS, TT and FF      tile     ``views-tile``       ``build/mseg_tile/mseg_tile_SS.lib`` and
                                                          the same with ``TT`` and ``FF``
routed netlist              tile     ``views-tile``       ``build/mseg_tile/6_final.v``
parasitics                  tile     ``views-tile``       ``build/mseg_tile/6_final.spef``
constraints                 tile     none                 ``constraints/mseg_tile/func.sdc``,
                                                          ``constraints/mseg_tile/shift.sdc``
GDS, tile merged            top      ``gds-top``          ``build/mseg/6_final.gds``
routed netlist              top      ``handoff``          ``build/mseg/6_final.v``
parasitics                  top      ``handoff``          ``build/mseg/6_final.spef``
constraints                 top      none                 ``constraints/mseg/func.sdc``,
                                                          ``constraints/mseg/shift.sdc``
constraints as written      both     ``handoff``          ``build/LEVEL/6_final_func.sdc`` and
after routing                                             ``_shift.sdc``
==========================  =======  ===================  =========================================

The tile's LEF and Liberty are written from its routed database, one corner a session, without a
driving cell on ``clk``. Each Liberty view takes its setup and hold arcs from a model with the
tile's own 5% derates and its delay arcs from a model without derates (specification, section
Timing budgets). A parent that reads them derates the tile's delay arcs as its own cells and puts
no derate on its check arcs, as the top's constraints do. The SRAM macros stay black boxes in the
top's GDS, and the kit's views of them are not part of the hand-off.

The constraints set the port delays against the mean clock arrival at the port registers through
a helper of the sign-off installation (``/opt/signoff/sdc.tcl``), which a tool that reads them
must be able to source.

Floorplan slot
--------------

The 2048x39 macro is 166.6 um tall with all its pins on one long edge, so it sets the block's
height. With 5 um halos the block is about 180 um tall, and at about 5:1 it is about 900 um wide.
The final outline comes from the top's floorplan, which is not built yet.

============  ===================================================================================
edge          pins
============  ===================================================================================
west          ``rst_n``, ``in_valid``, ``in_data[127:0]``, ``in_ready``, ``scan_en``,
              ``scan_in[3:0]``, at mid-height
east          ``out_valid``, ``out_data[63:0]``, ``out_ready``, ``scan_out[3:0]``, at mid-height
north         ``clk``, at the middle
============  ===================================================================================

The block routes on M1 to M7, and over the tiles on M6 and M7 only, so the SoC can route across
it only above M7. The tile is 40.608 x 64.800 um from its first synthesis and uses M1 to M5. Its
chain pins are on M4 on the west and east edges, each east pin at its west pin's y, so the tiles
abut across 5 um channels that hold no cells.

Clock
-----

There is one clock, ``clk``. The top's limit of 595 ps from the clock pin to any flop matches
the insertion delay of the two neighbours, so both streams are timed between matched trees.

==========================  =================================  ================================
target                      top (``mseg``)                     tile (``mseg_tile``)
==========================  =================================  ================================
clock pin                   middle of the north edge           middle of the north edge, on M5
period                      1.0 ns functional, 10 ns shift     the same
insertion delay             at most 595 ps from the root to    at most 350 ps from the clock
                            any flop, the tiles' included      pin to any flop
skew                        100 ps                             80 ps
uncertainty                 30 ps setup, 8 ps hold             the same
==========================  =================================  ================================

The top tree reaches each tile's clock pin at 595 ps less the tile's own insertion delay, and
brings the eight tile clock pins within 10 ps of each other. Setup is timed at the slow corner
(SS, 0.63 V, 100 C) and hold at the slow and fast corners, with 5% on-chip variation.

Reset
-----

``rst_n`` is asynchronous and active low. It must stay low for at least 16 cycles of ``clk``, and
``clk`` must run during that time, because every register is reset synchronously. Inside,
``rst_n`` feeds three two-flop synchronizers: the central one and one beside each stream port,
the east one at the far edge of the block. Its wire is held to 1,000 ps from the pin, so an
assertion reaches each synchronizer within one period, and it has no hold check.

A transfer can still complete on either stream at the first two rising edges after ``rst_n``
falls, and the reset then discards it. After ``rst_n`` rises, ``in_ready`` rises within the
specification's limit of 24 cycles (13 as built). The Interface page gives the edges in full.

Scan
----

==================  ============================================================================
item                value
==================  ============================================================================
chains              four, from ``scan_in[3:0]`` on the west edge to ``scan_out[3:0]`` on the east
                    edge
order               a quarter of the west bay's flops, all eight tiles, a quarter of the east
                    bay's flops
enable              ``scan_en``, high for shift and low in functional mode. It also drives the
                    test enable of every clock gate.
shift clock         ``clk`` at 100 MHz
lockup latches      negative-level, at the exit of each tile chain and of each west-bay segment
                    before tile 0
not on a chain      the three reset synchronizers
==================  ============================================================================

Chains are stitched by location after placement, so the RTL ties ``scan_out`` low, and the chain
lengths are known only once the top has been stitched.

Power
-----

The supply pins are the top's M7 straps, where the SoC's upper grid feeds the block. Inside a
tile the supply pins are its M5 straps, which the top joins from M6.

======================================  ===========================================================
item                                    value
======================================  ===========================================================
static IR drop limit                    3% per rail, shared as 2.0% at the top and 1.0% inside a
                                        tile
power of each 2048x39 macro             6 mW, counted in the top's analysis
power of the 256x32 macro               2 mW, counted in the top's analysis
power of each tile                      from the tile's own sign-off run at the workload's activity
======================================  ===========================================================

Port budgets
------------

Each port goes straight to or from a register, and ``in_ready`` and ``out_valid`` pass one AND
gate with their port's reset synchronizer. About 500 ps of the period is left inside.

======================================================  ===========  ============
ports                                                   input delay  output delay
======================================================  ===========  ============
``in_valid``, ``in_data``, ``scan_en``, ``scan_in``     450 ps
``in_ready``                                                         450 ps
``out_ready``                                           400 ps
``out_valid``, ``out_data``, ``scan_out``                            400 ps
======================================================  ===========  ============

The delays are maximum figures against the mean clock arrival at the port registers, with a
minimum of 0. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF.

Sign-off
--------

``make signoff`` runs the sign-off command on the tile and then on the top, and the checks of our
own that it leaves to us. The README gives the status of each level and the figures with the
commit and run that made them.
