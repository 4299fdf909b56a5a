Sign-off after the SRAM pin margins
===================================

The top was laid out again with the repair margins at the SRAM macros' pins (runs: SRAM pin
margins), and ``make signoff`` then ran on the working build, with the design and flow inputs of
commit 72bcb3c (later commits up to the release change only reports, checks, documents and the
hand-off list). The tile was rebuilt to the same database and views (same DEF and Liberty
checksums). The run took 53 min 40 s at 8 threads, and every step passed. The outline goals of
the locked limits now apply at both levels, and the sign-off command judged them::

    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS mseg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 205 s
    PASS  ir           2 of 2 items passed, 1416 s
    PASS  mutants      2 of 2 items passed, 1952 s
    PASS  drc          3 of 3 items passed, 2556 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mseg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals are the die area, 2,631.4 um2 against at most 2,662 for the tile and 156,857.5 um2
against at most 156,860 for the top, and the top's scoring pass of 2,156 cycles and 2,048
points.

==================================  =================  =================
figure                              before (ab11370)   after
==================================  =================  =================
tile setup at SS                    +4.3 ps            +4.3 ps
tile hold at FF                     +2.7 ps            +2.7 ps
top setup at SS, func               +29.4 ps           +31.2 ps
top hold at FF                      +4.5 ps            +10.5 ps
top setup at SS, shift              +487.4 ps          +490.9 ps
top static drop, VDD                1.63%              1.63%
top power at TT                     57.6 mW            57.6 mW
top cell area                       7,623.7 um2        7,656.7 um2
==================================  =================  =================

The worst setup path of the top now runs in the refit lane
(``u_refit.g_lane[0].operand_p[2]`` to ``product[30]``), and the closest hold is the input port
``in_data[40]`` into ``u_stream_in.beat_data[40]`` at FF. No SRAM pin is among the worst paths.

Own checks
----------

``make own-checks`` passed every item:

* SLVT share 4.8% (tile) and 6.9% (top), utilization 66.2% (tile) and 25.2% (top).
* Tile latency 8 cycles for every beat kind and bubble, on the RTL and the routed netlist.
* Four-state runs with no unknown control output after reset.
* Flat timing: 25.1 ps of setup into tile 0, at least 143.6 ps of hold between neighbouring
  tiles, 41.5 ps of hold from tile 7 into the top.
* Model against flat: worst gaps 9.1 ps (setup), 5.8 ps (shift) and 0.5 ps (hold), against 10.
* Top clock: 377.4 ps of insertion and 61.1 ps of skew at SS over the top's and the tiles'
  registers, tile clock pins within 4.6 ps (SS) and 2.9 ps (FF).
* SRAM pins: every input class at least 495.1 ps of setup at SS and 32.9 ps of hold at FF.
* Hand-off constraints: all 24 items read alone and equal the source constraints' slacks. The
  top's reference pin is now ``u_sequencer.record[1][158]$_DFF_P_/CLK`` (mean arrival 346.0 ps
  at SS, 216.1 ps at FF).

The tile's own checks after its run: insertion 168.0 ps and skew 21.4 ps at SS, four chains of
518 to 519 flops shifted at SS and FF, and the 113 pin pairs aligned.
