Sign-off from a clean checkout
==============================

``make signoff`` rebuilds both levels from the RTL into an empty ``build/``, runs the sign-off
command on the tile and then on the top (``-j 8``), and then the project's own checks. It ran
in a fresh clone of commit 02881f4, with the layout of the fourth pass
(``runs/mseg_route_2.rst``), and took 61 minutes. Every step passed and the command exited 0.

Tile
----

The tile's database and figures equal those of ``runs/mseg_tile_signoff_2.rst``::

    PASS  slack        ...
    PASS  ir           2 of 2 items passed, 324 s
    PASS  drc          3 of 3 items passed, 344 s
    PASS  mutants      2 of 2 items passed, 490 s
    SIGNOFF PASS mseg_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Setup +4.3 ps at SS, hold +2.7 ps at FF, shift setup +4,176.7 ps, 0.15% of static drop,
2.51 mW, 100% of lines and branches. Its own checks after the run: insertion 168.0 ps and
skew 21.4 ps at SS (``check_clock``), the four chains of 518 to 519 flops shifted at SS and FF
(``scan_shift``), and the 113 west and east pin pairs aligned in the routed LEF (``check_pins``).

Top
---

::

    PASS  slack        36 of 36 items passed, 352 s
            note: timed by the project's Liberty views as given, not flat: mseg_tile
    PASS  clocks       10 of 10 items passed, 655 s
    PASS  power        3 of 3 items passed, 765 s
    PASS  ir           2 of 2 items passed, 1486 s
    PASS  routing      6 of 6 items passed, 2142 s
    PASS  mutants      2 of 2 items passed, 2143 s
    PASS  drc          3 of 3 items passed, 2751 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS mseg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

================================  ==============  ==============
figure                            third pass      fourth pass
================================  ==============  ==============
setup at SS, func                 +44.0 ps        +29.4 ps
hold at FF                        +5.7 ps         +4.5 ps
setup at SS, shift                +484.4 ps       +487.4 ps
static drop, VDD                  1.64%           1.63%
power                             57.8 mW         57.6 mW
cells placed                      44,202          44,686
================================  ==============  ==============

The worst setup path runs inside the triad solver (``point_p1[32]`` to ``difference_up[48]``).
The tile's west inputs no longer bind: their check arcs now hold the tile's own derates, and the
path from ``scan_in[2]`` to ``u_tile0/west_scan_in[2]`` is the worst at TT and FF only. The
closest hold is the write data of ``u_point_mem1`` at FF, from ``u_point_store.point1_wd[9]``.

Own checks
----------

``make own-checks`` then passed every item: SLVT share 4.8% (tile) and 6.5% (top), the tile's
latency of 8 cycles for every beat kind and bubble on the RTL and the routed netlist at SS and
FF, the four-state runs with no unknown control output after reset, flat timing with 27.8 ps of
setup into tile 0 and 143.7 ps of abutment hold, model against flat within 9.2 ps
(``runs/model_to_flat.rst``), and 377.6 ps of insertion with 60.8 ps of skew at SS over the top's
and the tiles' registers, the tile pins within 4.8 ps.

Second run, with the edge runs
------------------------------

The ``thresholds`` and ``saturation`` runs then joined the testbench (``runs/mseg_tile_mutants.rst``).
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit eaa565d rebuilt the same
layout (the same figures at both levels) and passed again, and its figures are those now in
``runs/signoff.csv``::

    PASS  mutants      2 of 2 items passed, 460 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS mseg_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    PASS  gatesim      24 of 24 items passed, 1074 s
    PASS  drc          3 of 3 items passed, 3128 s
    SIGNOFF PASS mseg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's mutants stayed at 27 of 30 and 19 of 20, its coverage at 99.9% of lines and 99.5% of
branches. A first try with ``--release --record`` together stopped at once, since a release
compares its figures with the record and the record is written in a run of its own::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Release
-------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ab11370 rebuilt the same
layout and passed under the release bars, where only each level's own bench counts for its
mutants and the figures are compared with ``runs/signoff.csv``. Every own check passed after
it. The whole command took 69 minutes::

    PASS  mutants      2 of 2 items passed, 495 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mseg_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    PASS  mutants      2 of 2 items passed, 2409 s
    PASS  drc          3 of 3 items passed, 3130 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mseg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true``, with the same slacks as above (tile +4.3 and +2.7 ps,
top +29.4 and +4.5 ps).

Not run
-------

The SRAM macros have typical views only. Slacks on paths that touch them rest on those views
with a 10% derate, and power and drop on their stated power, so these figures are estimates.
