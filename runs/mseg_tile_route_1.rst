Tile, scan stitch to GDS
========================

This run took the placed scoring tile through scan stitching, the clock tree, routing, fill and
the GDS merge with ``make gds-tile`` (commit 13fddb5), in about a minute on 4 threads. Stages
from the clock tree on load both modes at SS and FF in one session. Slacks are in ps, on
placement estimates at the tree stage, global-route estimates at global route and extracted
wires at the end. The placed stages were left as they were (func WNS +45.4 ps, 1,598 um2).

Scan chains
-----------

The 2,073 scan flops are split by height into four bands of 518, 518, 518 and 519 flops, and each
chain runs through its band in 2 um columns from west to east. Each chain gets a buffer at its
``west_scan_in`` pin and leaves through a DLLx1 lockup latch on the root clock and an AND2 with
the scan enable before the existing port buffer. The AND2 was added because the latch opens at
the falling edge, 500 ps into the cycle, while the 600 ps output budget wants ``east_scan_out``
settled 400 ps after the rising edge, so functional mode would have missed on all four outputs.
With the gate the output is 0 in functional mode, as in the RTL, and only shift mode times the
path. The stitch order is in
``build/mseg_tile/reports/scan_chains.txt``.

Clock tree
----------

The tree has 102 LVT buffers (BUFx4, BUFx8 and BUFx12f) under the 12 clock gates and the root::

    [INFO CTS-0901]  Latency 170.4 - 179.3 ps, skew 9.0 ps, largest slew at a register 41.6 ps, wire 3438 um

``make check-clock-tile`` on the routed tile, midway between the early and late derates::

    pass insertion_SS         168.0 ps at reset_n$_DFF_P_/CLK, limit 350, aim 250
    pass skew_SS              21.4 ps (146.6 to 168.0, earliest scan_lockup_2/CLK), limit 80, aim 40
    pass insertion_FF         98.0 ps at reset_n$_DFF_P_/CLK, limit 350, aim 250
    pass skew_FF              12.6 ps (85.4 to 98.0, earliest scan_lockup_2/CLK), limit 80, aim 40

Among the flops alone the spread is about 10 ps at SS. The lockup latches are the earliest sinks.

Hold at the west inputs
-----------------------

After the tree, 359 endpoints missed hold by up to 112 ps at FF, all of them fed from west inputs
through the -95 ps input budget or along the scan chains. A west input has a narrow window. Its
setup at SS allows about 320 ps of path after the 600 ps budget, uncertainty, setup time and
about 35 ps of derate between the reference register and the capture register, which share no
credited tree. Its hold at FF needs about 120 ps. The first repair padded with RVT BUFx4, whose
delay grows 2.4 times from FF to SS on these light loads, and ran out of window::

    [INFO RSZ-0032] Inserted 930 hold buffers.
    [INFO RSZ-9488] 89 endpoints that miss hold take setup slack, which setup repair has to win back.
    func_FF   wns_ps    181.6 tns_ps       0.0 hold_ps    -8.8 hold_tns_ps    -371.6

Padding with LVT buffers closed hold at the tree stage, but each LVT BUFx4 adds 14 ps at FF and
31 ps at SS, about the whole window of a west input (37 to 46 ps of SS time, counting a ps of FF
hold as 2.2 ps at SS).
The last buffer of a chain then overshot, and after routing one input missed setup::

    stage1_payload[15]$_DFF_P_/D ... -1.3   slack (VIOLATED)

Hold repair now pads with LVT BUFx2 alone (about 10 ps at FF, 20 ps at SS) to an 8 ps margin.

============================  ==============  =============  ==============
hold padding                  RVT/any, 10 ps  LVT, 10 ps     LVT BUFx2, 8 ps
============================  ==============  =============  ==============
hold buffers                  930             1,210          1,617
tree stage, SS setup          +0.1            +0.1           +0.3
tree stage, FF hold           -8.8            +8.2           -32.2 (one end)
routed, SS setup              not routed      -1.3           +0.5
routed, FF hold               not routed      +6.7           +4.7
sign-off, setup / hold        not run         not run        +4.3 / +2.7
============================  ==============  =============  ==============

The one end left at the tree stage was closed by the repair at global route.

Routing
-------

Global routing on M2 to M5, with the kit's 25% reduction of each layer, ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2               48806         10276           21.05%             0 /  0 /  0
    M3               90490         24366           26.93%             0 /  0 /  0
    M4               66997         24407           36.43%             0 /  0 /  0
    M5               63728         12559           19.71%             0 /  0 /  0
    Total           270021         71608           26.52%             0 /  0 /  0

Detailed routing started with 790 markers, 708 of them M2 spacing, and ended with none in its
sixth pass. The final check found none either (``drt::check_drc``: 0 violations), and 40,054 um
of signal wire with 92,658 vias.

Results
-------

================================  =======================================================
figure                            value
================================  =======================================================
cells                             11,387 (RVT 7,446, LVT 3,395, SLVT 546, so 4.8% SLVT)
hold buffers                      1,617 (14% of the cells)
cell area, utilization            1,741 um2, 66% of 2,631.4 um2
func SS, setup                    WNS +0.5, TNS 0
func FF, hold                     +4.7
shift SS, setup / FF, hold        +4,150.6 / +4.7
router markers                    0
scan shift                        4 chains, every bit right at SS and FF delays
================================  =======================================================

Figures from ``check_floorplan`` on the final DEF (every item passed), ``reports/final.txt`` and
``make scan-shift-tile``. The layout picture, ``mseg_tile_layout.png`` in this folder, is made
by ``make picture-tile``.

What was not checked
--------------------

* The hold margin left at sign-off is 2.7 ps on a west input and the setup margin 4.3 ps on
  another. Flat timing at the top, on the real neighbour, was not run.
* The 1,617 hold buffers take about 118 um2, 6.8% of the cell area, almost all of it on the west
  inputs.
* The equivalence proof was not run on the routed netlist; sign-off's own equivalence passed.
