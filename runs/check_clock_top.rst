Top clock insertion and skew
============================

``make check-clock-top`` reads the flat run's netlist and parasitics of the top, with every tile's
routed netlist, and measures the rising edge from the ``clk`` port to every flop and latch of the
top and of the eight tiles, midway between the early and the late derate, at SS and FF. It also
measures the eight tile clock pins (at each tile's first tree buffer) against each other. The
limits are the specification's: 595 ps of insertion, 100 ps of skew, and 10 ps between tile pins.
The SRAMs' clock pins are reported beside them.

Before the tree
---------------

On the stitched top (``3_3_scan_stitch``) the check failed as it must::

    check_clock_top: FAIL, the top has no clock tree yet: the flat run read build/mseg/3_3_scan_stitch, before the tree stage (4_1_cts)

A copy of the script without that guard and without the test that ``clk`` drives few pins read the
same top with the clock propagated through its single unbuffered net::

    FAIL insertion_SS         6659.2 ps at u_svd.z[3][9]$_DFFE_PP_/CLK, limit 595
    FAIL skew_SS              4838.3 ps (1820.8 to 6659.2, earliest u_collector.half_count0[0]$_DFF_P_/CLK), limit 100

Top with its tree
-----------------

On the top's tree stage (``4_1_cts``, commit 4165acd), with wires estimated from the placement::

    check_clock_top: SS, 28302 registers (16616 in the tiles), top 4_1_cts
    pass insertion_SS         407.5 ps at u_stream_in.beat_data[7]$_DFF_P_/CLK, limit 595
    pass skew_SS              36.4 ps (371.2 to 407.5, earliest scan_lockup_2/CLK), limit 100
    note sram_SS              397.8 to 415.4 ps at 4 SRAM clock pins
    pass tile_pins_SS         0.4 ps (235.9 at u_tile7 to 236.3 at u_tile0), 8 pins, limit 10
    check_clock_top: FF, 28302 registers (16616 in the tiles), top 4_1_cts
    pass insertion_FF         257.6 ps at u_point_store.point0_wd[8]$_DFF_P_/CLK, limit 595
    pass skew_FF              38.7 ps (218.9 to 257.6, earliest u_tile7/scan_lockup_2/CLK), limit 100
    note sram_FF              260.6 to 267.6 ps at 4 SRAM clock pins
    pass tile_pins_FF         0.4 ps (138.6 at u_tile7 to 139.0 at u_tile0), 8 pins, limit 10
    check_clock_top: all passed

The earliest sinks are the lockup latches.

Routed top
----------

On the routed top (``5_2_route``, commit 1b88d02), with extracted wires::

    check_clock_top: SS, 28302 registers (16616 in the tiles), top 5_2_route
    pass insertion_SS         375.6 ps at u_tile4/reset_n$_DFF_P_/CLK, limit 595
    pass skew_SS              61.5 ps (314.0 to 375.6, earliest u_collector.pair_count[3][7]$_DFF_P_/CLK), limit 100
    note sram_SS              349.3 to 369.9 ps at 4 SRAM clock pins
    pass tile_pins_SS         0.5 ps (218.4 at u_tile7 to 218.9 at u_tile4), 8 pins, limit 10
    pass insertion_FF         226.6 ps at u_stream_in.beat_data[7]$_DFF_P_/CLK, limit 595
    pass skew_FF              28.9 ps (197.8 to 226.6, earliest u_sequencer.g_hypothesis[5].value[33]$_DFF_P_/CLK), limit 100
    pass tile_pins_FF         0.5 ps (132.1 at u_tile7 to 132.6 at u_tile4), 8 pins, limit 10
    check_clock_top: all passed

=====================  ===========  ===========
figure (ps)            top tree     routed top
=====================  ===========  ===========
insertion, SS          407.5        375.6
skew, SS               36.4         61.5
tile clock pins, SS    0.4          0.5
insertion, FF          257.6        226.6
skew, FF               38.7         28.9
=====================  ===========  ===========

The tile flops now set the latest arrival at SS, since the tiles' trees are extracted in both runs
while the top's own wires went from estimate to extraction.
