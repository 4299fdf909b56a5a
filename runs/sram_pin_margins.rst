SRAM pin margins
================

The SRAM macros have a typical view only, with flat setup and hold times of 50 ps, and the 10%
derate of the constraints reaches their delay arcs but not those tables. The specification
(Timing budgets, SRAM macro pins) now asks for at least 20 ps of setup slack at SS and 10 ps of
hold slack at FF at every macro input pin, beyond the clock uncertainty. The signed-off top had
+4.5 ps of hold at ``u_point_mem1`` write data (``wd_in[9]``, from
``u_point_store.point1_wd[9]``), its worst hold path.

Cause
-----

The path is a register, one inverter and a 9 ps wire into the macro pin, and the macro's clock
comes through its own buffer about 8 ps after the register's. The repair steps had padded it to
19.9 ps on the global route's wire estimate, but the estimate put 24.9 ps on the wire into the
pin, against 9.3 ps once extracted. Over the 198 macro input pins the estimate read a pin's hold
slack up to 15.4 ps better than extraction (median 0.5 ps), always at write data pins.

Fix
---

The repair steps after the clock tree and at global route now time the macros' clock pins with
a clock uncertainty of their own, 40 ps for setup and 28 ps for hold in place of 30 and 8
(flow/mseg.tcl, ``sram_pin_uncertainty``). With the repair margins of 10 and 8 ps that asks for
20 ps of setup and 28 ps of hold on estimated wires, which covers the 15.4 ps of estimate error
and the 10 ps margin. The constraints that sign-off reads are unchanged. The top was laid out
again from synthesis (``make gds-top``, 4 min 43 s at 8 threads). The tile did not change
(same DEF and views).

The own check ``make check-sram-pins`` (scripts/check_sram_pins.tcl) reads the routed top with
its extracted wires, one corner a session, and gives the worst slack of each macro and pin
class in both modes. It fails where an input pin class misses the margin. Run on the earlier
database, it failed::

    FAIL hold func u_point_mem1.u_ram write_data at FF: 4.5 ps, margin 10 ps (u_point_mem1.u_ram/wd_in[9])
    FAIL hold shift u_point_mem1.u_ram write_data at FF: 4.5 ps, margin 10 ps (u_point_mem1.u_ram/wd_in[9])

Results
-------

Worst slack of each pin class over the four macros, functional mode (the shift mode gives the
same hold figures, and setup figures 9 ns larger). Read data is the worst path that starts at a
macro's read data pins, for which no extra margin is asked.

============  =====  ====================  ====================  ======
pin class     check  before (commit        after (commit         margin
                     ab11370), ps          72bcb3c), ps
============  =====  ====================  ====================  ======
address       setup  569.9 (label)         530.1 (label)         20
write data    setup  553.6 (label)         495.1 (label)         20
enables       setup  569.7 (label)         524.8 (label)         20
read data     setup  637.8 (point 0)       634.9 (point 1)       none
address       hold   20.3 (point 0)        40.7 (point 0)        10
write data    hold   4.5 (point 1)         32.9 (point 1)        10
enables       hold   20.8 (point 0)        45.8 (point 1)        10
read data     hold   170.2 (point 2)       170.8 (point 2)       none
============  =====  ====================  ====================  ======

The repair added 431 hold buffers (BUFx2, LVT), 490 components in all, and 33 um2 of cell
area (39,523 to 39,556 um2 in the final report). The top's own final report moved from +21.2 to
+24.7 ps of setup at SS and from +4.5 to +9.7 ps of hold at FF. Sign-off's slack check on the
new database (``signoff run signoff/mseg.toml --only slack,electrical``) gave
``setup_slack_ns=0.031189 hold_slack_ns=0.01051``: +31.2 ps of setup (was +29.4) and +10.5 ps of
hold (was +4.5), both with the note that paths touching the macros are estimates.

The hold margin now far exceeds 10 ps at most pins, since the 28 ps applies to the estimate at
both repair steps. A smaller uncertainty would save some of the 431 buffers, which cost about
0.1% of the top's area and nothing in setup at the macros (still 495 ps or more).
