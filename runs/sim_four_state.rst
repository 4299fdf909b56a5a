Four-state simulation
=====================

``make sim-four-state`` runs ``tb/mseg_xcheck_tb.sv`` in four states with no random start: the
top level's RTL with three seeds, and the routed tile netlist with the slow-corner and the
fast-corner delays. Every register starts unknown. ``rst_n`` (the tile's ``west_rst_n``) is low
from power-up for the minimum 16 cycles, and again for 16 cycles at a random point in mid-traffic.
From the cycle after the second edge of the first reset on, every cycle is checked:

* top: ``in_ready`` and ``out_valid`` known, and both 0 while the reset holds them (the third edge
  with ``rst_n`` low and after it),
* tile: ``east_rst_n`` and ``east_valid`` known, ``east_kind`` known whenever ``east_valid`` is
  high, and ``east_rst_n`` and ``east_valid`` 0 in reset.

The top bench offers frames of 1 to 64 points, half of them moved by one translation so that
objects are found, with random rounds, object limits, minimums, seeds (0 among them) and error
injection, and packets of wrong types between frames. ``out_ready`` falls at random and for long
stretches. The tile bench sends random beats of every kind with a quarter of the cycles empty.

Results on commit 4165acd::

    top_rtl_1 xcheck: after the first edge in_ready x out_valid x
    top_rtl_1 xcheck: 49998 cycles checked, 29 frames offered, 6 objects found, 137 output beats, reset again at cycle 22758
    top_rtl_1 xcheck: in_ready or out_valid unknown in 0 cycles
    top_rtl_1 xcheck: 0 output beats taken with unknown data bits
    top_rtl_1 xcheck: PASS
    top_rtl_2 xcheck: 49998 cycles checked, 15 frames offered, 6 objects found, 73 output beats, reset again at cycle 29561
    top_rtl_3 xcheck: 49998 cycles checked, 21 frames offered, 5 objects found, 108 output beats, reset again at cycle 25262
    tile_netlist_SS xcheck: after the first edge east_rst_n 0 east_valid x east_kind xx
    tile_netlist_SS xcheck: 3998 cycles checked, 2981 beats out, reset again at cycle 1820
    tile_netlist_SS xcheck: east_rst_n, east_valid, or east_kind of a valid beat unknown in 0 cycles
    tile_netlist_SS xcheck: east_kind unknown in 7 cycles with east_valid low
    tile_netlist_SS xcheck: PASS
    tile_netlist_FF xcheck: PASS

All five runs passed, and no output beat carried an unknown data bit. The first lines show that
the runs did start unknown.

``east_kind`` is unknown for the first 7 cycles after reset, until the first beat reaches the east
pins, because the stage registers behind it have no reset. The specification gives the east
outputs no meaning while ``east_valid`` is low, so the bench checks ``east_kind`` on valid beats
only and counts the other cycles. If ``east_kind`` must be known in every cycle, the last kind
register needs a reset, or the specification must say so.

Bad input
---------

A copy of ``mseg_stream_out.v`` without the reset of the register behind ``out_valid`` made every
top run fail::

    top_rtl_1 xcheck: cycle 18 in_ready 0 out_valid x
    top_rtl_1 xcheck: in_ready or out_valid unknown in 1 cycles
    top_rtl_1 FATAL: tb/mseg_xcheck_tb.sv:213: xcheck: FAIL, 1 faults

The script exited 1, while both tile runs still passed.

A copy of ``mseg_clock_gate.v`` that no longer forces the gate open during reset (the fault of
finding R4) passed all five runs. ``out_valid`` and the other valid bits sit on the free-running
clock, and every register behind a gate is written before the ports depend on it, so that fault
does not reach the ports in these runs. It stays for the gate-level runs and the control-logic
mutants to catch.
