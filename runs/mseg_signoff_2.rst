Top sign-off, second pass
=========================

``signoff run signoff/mseg.toml -j 8 --out build/signoff_runs/top_full`` on the routed top of
commit 68d3fda (``runs/mseg_route_1.rst``), with the tile's GDS merged in and the tile's views
from its own passing run (``runs/mseg_tile_signoff_2.rst``). It took 52 minutes; drc was the
longest check (about 7 minutes of its own at the end).

::

    PASS  equiv        6 of 6 items passed, 134 s
    PASS  slack        36 of 36 items passed, 255 s
    PASS  rtl          7 of 7 items passed, 784 s
    PASS  clocks       10 of 10 items passed, 864 s
    PASS  power        3 of 3 items passed, 1029 s
    FAIL  ir           0 of 2 items passed, 1771 s
            fail drop/VDD: 2.9537 % (at most 2), 20.7 mV at u_label_mem.u_ram (119.524, 88.752)
            fail drop/VSS: 2.5484 % (at most 2), 17.8 mV at u_label_mem.u_ram (119.524, 88.368)
    PASS  drc          3 of 3 items passed, 3085 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL mseg (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

=======================================  ===============  ===============
figure                                   first pass       second pass
=======================================  ===============  ===============
commit of the layout                     d84468e          68d3fda
checks passed / failed                   24 / 6           28 / 1
setup slack, func SS                     +38.0 ps         +42.3 ps
hold slack, func FF                      +5.3 ps          +9.3 ps
clock slew at TT (limit 60 ps)           64.4 ps          30.9 ps
static drop, VDD                         3.50%            2.95%
placed cells (top)                       53,638           43,855
power at the workload                    57.8 mW          57.7 mW
=======================================  ===============  ===============

The first pass failed structure (five configuration bits that no packet reads, now listed under
``[[allow]]`` with the specification's rule), clocks (the SRAM clock pin on a shared leaf), equiv
and rtl (``u_tile0/west_scan_in`` driven by the lockup latch alone), ir and record. The second
pass leaves ir.

Drop and the tiles' current
---------------------------

The power check gives 51.4 mW to the macros: 20.1 mW for the eight tiles, 2.513 mW each from
the tile's own run, and 31.3 mW for the four SRAMs (8.83 mW for each point macro and 4.82 mW for
the label macro, the specification's 6 and 2 mW added to what their Liberty gives). The drop
analysis loads every tile with that current (finding R14). The worst drop is not at a tile but
at the label macro, which sits in the M6 gap kept over the macros for the stream pins: its 4.8 mW
comes down the M6 straps on either side of the gap and along M5. Tightening the M5 straps from
5.4 to 1.8 um brought the drop from 3.50% to 2.95%. Most of what is left lies on the M6 run from
the nearest M7 strap, 21.6 um apart, so M7 straps every 10.8 um are the next step. That needs the
top routed again and was not done in this pass. The miss stands in ``signoff/pending``.

What was not run
----------------

``make signoff`` was not run as one command; this run and the tile's were started by their own
targets. The top's ECO stage was not needed for timing and was not written.
