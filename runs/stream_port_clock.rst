Stream port clocks
==================

The stream ports are timed against the mean clock arrival over the top's registers, so their
registers should be clocked at that mean at SS and at FF. Release 3.1's review found setup on
``out_ready`` into the output FIFO down from +60.2 to +42.4 ps, through six hold cells that hold
repair had put on the port's path.

Cause
-----

We laid out main at commit c7e340d again (``make gds-top``, the same databases as main's build)
and measured the port registers against the mean on the extracted wires. The registers that
capture ``in_*`` and ``out_ready`` and those that launch ``in_ready``, ``out_valid`` and
``out_data`` (206 of them, found from the ports) spread over 60 ps at SS::

    SS mean 353.4 ps, 206 port registers from -38.3 (u_stream_out.credit_return$_SDFF_PP0_/CLK) to +21.6 (u_stream_in.beat_data[18]$_DFF_P_/CLK)
    FF mean 222.7 ps, 206 port registers from -17.6 (u_stream_out.credit_return$_SDFF_PP0_/CLK) to +25.6 (u_stream_in.beat_data[18]$_DFF_P_/CLK)

They sit at the ends of the tree's longest branches, at the die's west and east edges, and those
branches are mostly wire. The tree builder balances them on placement estimates, which put the
east branch 27 ps later against the mean than extraction did. Read the same way at each stage,
the output formatter's ``fill[0]`` was -6.7 ps (SS) and +4.0 ps (FF) from the mean after the
tree, -32.5 and -16.8 on the global route's wires and -33.8 and -16.6 once extracted. Hold repair after the tree
padded ``out_ready`` for a capture clock that was later than the reference at FF, and the routed
top then clocked those registers early, which cost setup at SS as well. The west stream's beat
registers were late at every stage (+34 ps at both corners on the global route's wires), so
repair padded ``in_data`` with 201 cells. The ``out_data`` registers launched 8 ps early at FF
and got 213.

Part of the padding does not come from the tree. The input delays refer to one register's clock
pin, and a capture register shares no common-path credit with it, so hold at FF carries the
early and late derates of both trees, about 22 ps, even with both at the mean. ``out_ready``
reaches ``u_stream_out.valid`` through 33 ps of logic at FF, so that path needs a cell or two
wherever the register sits.

Fix
---

The clock tree stage now gives the port registers of each clock net a branch of their own
(flow/cts.tcl, procedures in flow/backend.tcl, settings ``port_clock_*`` in flow/mseg.tcl). A
branch taps the registers' own net or a net up to two buffers above it, through one or two
BUFx2, BUFx4 or BUFx8 cells, and each group keeps the candidate that brings it nearest the mean
at both corners. A candidate whose clock edge is slower than any other register's is refused.
The first buffer sits beside the tap's driver, so a shared tree net gains only a short stub. All
groups try their candidates side by side, one round each, and a second pass tries again those
that the others' choices moved. The route stage chooses again on the global route's wires, ahead
of its repair.

The route stage also gets a last step on extracted wires (flow/route.tcl). Hold cells on the
stream ports' paths go where the hold through them would stay above the margin in every scene,
unless their driver's other paths would lose setup that they need, and stream input ends short
of 16 ps get delay cells. ``port_hold_ports`` now names ``out_ready`` beside ``in_*``. A trial of
this change that kept the level's 8 ps on ``out_ready`` (not committed) left +9.8 ps on its path
to ``valid`` in the route stage's extraction and +5.0 ps at sign-off. The stages logged::

    port clocks: 110 registers of 27 groups moved, slew limit 44.9 ps        (tree)
    port clocks: 52 registers of 27 groups moved, slew limit 46.2 ps         (global route)
    port hold cells: 95 removed, 96 kept
    port inputs: 20 delay cells on 141 ends

The stages write ``reports/cts_port_clock.txt``, ``global_route_port_clock.txt`` and
``final_port_clock.txt`` with every port register's offset and each port's hold cells and
slacks. The tile runs the same code with no port settings, and its GDS, LEF, Liberty, netlist
and SPEF came out byte-identical to release 3.1's.

Results
-------

Before is commit c7e340d and after is commit a6c2eb2 (landed as 9a80058), each with ``make gds-top`` at 8 threads
from synthesis. Offsets and hold cells come from ``final_port_clock.txt`` (the flow's own
extraction, both modes and corners in one session), which we also wrote for c7e340d's database
with the same procedure. The sign-off figures come from ``signoff run signoff/mseg.toml --only
timing`` with ``--out build/signoff_runs/portclk_before`` and ``portclk_timing``, the power from
``--only power``
(``portclk_before_power`` and ``portclk_power``). The power run reads the tile's whole sign-off
report, which we took from main's build, since the tile's views are the same files.

=====================================================  ========================  ========================
figure                                                 before (c7e340d)          after (a6c2eb2)
=====================================================  ========================  ========================
port registers against the mean, SS / FF, ps           -38.3 to +21.6 /          -8.9 to +4.5 /
                                                       -17.6 to +25.6            -6.6 to +9.4
  beat registers (129), SS / FF                        -4.7 to +21.6 /           -6.6 to +4.5 /
                                                       +3.6 to +25.6             +0.2 to +9.4
  ``in_ready`` registers (2), SS / FF                  -1.2 / +7.3               -1.1 / +6.2
  output formatter control (11), SS / FF               -38.3 to -27.5 /          -7.3 to -3.7 /
                                                       -17.6 to -13.8            -2.7 to -0.1
  ``out_data`` registers (64), SS / FF                 -18.5 to -16.0 /          -8.9 to -6.3 /
                                                       -9.2 to -7.3              -6.6 to -4.1
sign-off port skew, func SS / TT / FF, ps (41.65)      38.9 / 28.3 / 29.6        15.3 / 12.3 / 12.8
hold cells: ``in_valid``, ``in_data`` (most a bit)     2, 201 (5)                0, 97 (2)
hold cells: ``out_ready``                              9                         5
hold cells: ``in_ready``, ``out_valid``, ``out_data``  0, 4, 213 (4)             0, 0, 41 (1)
hold cells on stream port paths / in the top           429 / 4,444               143 / 4,642
port clock branch buffers                              none                      32 (7 x2, 22 x4, 3 x8)
``out_ready`` worst setup at SS (flow), ps             +55.2                     +71.8
``out_ready`` at sign-off, SS setup, ps                +58.8 (``fill[3]``)       above +68.1
sign-off setup at SS, func, ps                         +53.5 (``in_data[38]``)   +61.9 (triad solver)
sign-off hold at FF, ps                                +5.7 (``in_data[91]``)    +7.9 (``in_data[20]``)
sign-off clock skew / mean arrival at SS, ps           65.0 / 359.4              61.5 / 360.8
sign-off clock pin slew at TT, ps (60)                 30.2                      30.1
check-clock-top insertion / skew at SS, ps (595, 70)   375.0 / 60.1              373.4 / 56.2
check-clock-top insertion / skew at FF, ps             248.3 / 48.8              247.5 / 46.5
check-sram-pins worst setup SS / hold FF, ps (20, 10)  354.5 / 36.9              356.5 / 32.9
flow final setup SS / hold FF, ps                      +44.4 / +12.3             +56.8 / +10.4
design area in the final report, um2                   41,303                    41,313
power at TT on the workload, mW (goal 58.9)            56.57 (clock 3.84)        56.70 (clock 3.94)
=====================================================  ========================  ========================

Sign-off lists its five worst setup paths at SS. Before the change three were stream ports
(``in_data[38]``, ``in_data[118]`` and ``out_ready`` into ``fill[3]``). After it all five are in
the triad solver, the fifth at +68.1 ps, so every stream port path has more. Its port register
check reads the scan ports too (209 registers) and passed both times, with 38.9 ps against the
41.65 ps limit before and 15.3 ps after.

The hold cells on the stream ports fell by two thirds, but the top as a whole has 198 more. The
new branches load shared tree nets (``clknet_9_21__f_clk`` in the west bay and
``clknet_7_1__f_clk`` by the output formatter), so the other registers under them are clocked a
few picoseconds later, and repair padded paths into the refit accumulator (113 to 252 cells),
the sequencer (827 to 941) and the collector (81 to 125). With the 32 branch buffers they cost
0.10 mW of clock power and 0.13 mW in all. The ``in_data`` cells that remain keep those ends at
the ports' own 16 ps in the flow. The beat registers sit up to 9.4 ps after the mean at FF, and
with the two trees' derates many of their ends fall under 16 ps without a cell.

What was not checked
--------------------

- Only the timing and power groups of sign-off ran, each with ``--only``. Equivalence, the gate
  level runs, structure, routing, DRC, LVS and IR drop were not run on the new layout. The
  change adds clock buffers and removes data-path buffers only.
- The scan shift simulation (``make scan-shift-top``) was not run. Sign-off's shift mode hold
  passed at +7.9 ps at FF.
- The compact top takes the same steps through flow/mseg.tcl. We laid it out once, on main at
  commit 0f15d5a, which holds this change (``make gds-compact``). The steps ran, and its port
  registers came out at -17.3 to +13.7 ps of the mean at SS and -9.8 to +7.2 ps at FF, with 2
  hold cells on ``in_data``, 8 on ``out_ready`` and none on the other stream ports. Its final
  report gave +48.3 ps of setup at SS (an ``in_data`` path) and +11.6 ps of hold at FF. No
  sign-off group ran on it, and there is no earlier layout of it at that commit to compare.
- The global route's wires placed each port register within 7 ps of where extraction put it
  (-6.7 to +3.3 ps at SS, -5.5 to +2.7 ps at FF). The branches are not chosen again after
  detailed routing.
