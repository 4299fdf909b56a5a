Top sign-off, third pass
========================

``signoff run signoff/mseg.toml -j 8 --out build/signoff_runs/top_full`` on the routed top of
commit 6ba68e2 (``runs/mseg_route_1.rst``, third pass), with the tile's GDS merged in and the
tile's own passing run as its report. The only change from the second pass
(``runs/mseg_signoff_2.rst``) is the top's M7 strap pitch, 10.8 um in place of 21.6 um. Each whole
run took 40 to 52 minutes, drc the longest part.

Drop at the label macro
-----------------------

In the second pass the label macro dropped 2.95% on VDD. Its current enters from the two M6
straps on either side of the stream's gap, and the report's currents show the M6 segments from
the nearest M7 straps, 10 to 13 um away, carrying 1.3 to 1.8 mA each, while tightening the M5
straps from 5.4 to 1.8 um had removed only 3.8 mV. With M7 every 10.8 um a strap pair stands
beside the macro::

    PASS  ir           2 of 2 items passed, 1272 s
            note: static, with ideal supplies: VDD over its 82 pin shapes on M7; VSS over its 82 pin shapes on M7

====================  ==============  ==============  ==============
worst static drop     first pass      second pass     third pass
====================  ==============  ==============  ==============
M5 / M7 pitch         5.4 / 21.6 um   1.8 / 21.6 um   1.8 / 10.8 um
VDD at u_label_mem    3.50%           2.95%           1.64%
VSS at u_label_mem    3.47%           2.55%           1.10%
====================  ==============  ==============  ==============

The limit is 2.0%, the top's share of the specification's 3%. The power check counts each of the
eight tiles with the 2.513 mW of the tile's own run, and the drop analysis loads every tile with
that current (finding R14): a tile's own pins read 6.8 mV (0.97%) in these runs. The SRAMs count
with their Liberty power plus the specification's 6 and 2 mW, 8.83 and 4.82 mW.

Runs
----

The first run on this layout (with ``--record``) failed only on its pending row, which listed
the drop that it no longer found::

    FAIL  ir           2 of 3 items passed, 1362 s
            fail pending/*: nothing fails under the pending row mseg:ir: remove the row

An earlier start on the same layout lost power, ir and levels because the tile's report folder
was emptied by a rerun of the tile's sign-off while the top's run read it::

    ERROR power        0 of 1 items passed, 818 s
            error run: macro.report: there is no file build/signoff_runs/tile_full/report.json

With the row removed, the run gave::

    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed, 288 s
    PASS  clocks       10 of 10 items passed, 644 s
    PASS  power        3 of 3 items passed, 748 s
    PASS  ir           2 of 2 items passed, 1272 s
    PASS  drc          3 of 3 items passed, 2328 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mseg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

================================  ==========================================
figure                            value
================================  ==========================================
setup slack, func SS              +44.0 ps
hold slack, func and shift FF     +5.7 ps
setup slack, shift SS             +484.4 ps
clock latency, skew (own flops)   346.7 ps, 30.9 ps
clock slew at TT                  30.2 ps (limit 60)
port skew                         12.9 ps
placed cells, cell area           44,202, 7,626.9 um2 (25.9% with macros)
power at the workload             57.8 mW, 51.4 mW of it in macros and tiles
static drop                       1.64% (11.4 mV)
router markers, DRC, LVS          0, 0 beyond the stock rules, passed
================================  ==========================================

What was left out
-----------------

* The drc deck ran on 321 of the die's 1,602 windows, as it does for a die of this size.
* Timing reads the tiles through their Liberty views, and the SRAMs through typical views only,
  so every path into or out of them is an estimate. Flat timing and the flat clock check on this
  layout are in ``runs/mseg_route_1.rst``. The model-to-flat comparison was not run on it.
* The top's scan shift simulation was not run on this layout.
* The worst hold end at FF (+5.7 ps) is the write data of a point macro
  (``u_point_store.point0_wd[8]`` to ``u_point_mem0.u_ram/wd_in[8]``), which rests on the SRAM's
  typical view with its 10% derate. The flow repairs hold to 8 ps, so extraction took about 2 ps.
