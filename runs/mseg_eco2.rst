ECO 2: the header's error flags from spare cells
================================================

ECO 2 sets header bit 53 when the frame's detected count is not zero and bit 54 when its packet
error count is not zero. It is to be made on the routed top of release 3.1's base as a metal-only
change, from the spare islands and with wires alone. The stage is ``make eco-metal`` (the
Makefile's ``eco`` with ``ECO_STAGE=metal``), driven by ``flow/eco_metal.sh``. This record covers
how the stage was built, what it gave on the base, and why ECO 2 does not close timing on it yet.

The runs
--------

All runs below are on the base of main's build at commit 71b5f39 (the top with 130 islands, copied
with its tile before the runs), with ECO 2's patch as main holds it since commit a95e089 (sha256 64080690...), and
the stage of this branch. The layout tool ran on 4 threads. The command
was ``make eco ECO_STAGE=metal ECO_PATCH=... ECO_NAME=eco2 ECO_START=...``, with ``-o`` on the
tile's files, because the base's stamps did not match the sources (see below).

The plan. Synthesis of the patched RTL and ``eco_cones.py`` found the two header registers
changed and 16 new cells: four AND4 and four AND5 on the count registers' outputs (the two
16-bit OR trees), two AO21, OA331, OA332 and an inverter for each bit. The solver proved 8 of the
matches by random values and refuted 4.

The mapping. ``eco_spares.py`` rebuilt the cone as one and-inverter graph (50 AND nodes, 46
release nets in) and mapped it onto 54 spares in 9 islands: 16 NAND2, 12 NOR2, 6 AND2 (AO22 with a
pair low), 4 OAI22 and AOI22 functions, and 14 buffers, of which 3 isolate release nets and 11
drive hops over 15 um. Every moved pin is checked by simulation against the plan before routing.

The route. Nets that lose pins are pruned, or routed again in full where their wiring lies on M3
and below. The new nets and the taps on the 46 release nets are routed on M2 and M3 with every
other net held as special wiring, and the result is spliced into the base's DEF. The first round
left 9 design-rule markers beside the islands, so the tie nets of 6 islands and 3 taps were
routed again, and the second round was clean (0 markers from the router's check of the final
database).

==============================  ===========================================================
figure                          ECO 2 on the base
==============================  ===========================================================
cells added, removed, moved     none (sign-off's frozen check)
spares used                     54 (``build/mseg_eco2/spares_used.txt``)
nets with new wiring            113: 56 new, 46 tapped, 11 pruned or routed again
layers changed                  M1, M2, M3, M4, V1, V2, V3
design-rule markers             0
equivalence before sign-off     0 of 24,970 register pins differ, 2 of 2 moved pins proved
ECO paths, SS                   setup -34.6 ps, hold +84.5 ps
whole design, SS func           WNS -34.6 ps (base +34.9 ps), TNS -85.3 ps
whole design, FF func           hold +13.4 ps (base +13.4 ps)
sign-off's slack check          setup +1.4 ps at SS, hold +12.9 ps at FF, PASS
stage run time                  5 min 38 s for three mappings
==============================  ===========================================================

The new wires stay on M2 and M3. M1 and M4 change where nets were routed again in full: the tie
nets of six islands after markers, which carried M1 wires between the spare pins and M4 jogs over
the spare flops' inputs, and the header registers' two old data nets (``net8422``, ``net8436``),
which lay on M3 and below. The tie nets of three other islands were pruned and keep their
metal. The specification's Spare cells section expects M1 and M4 to be held, so this is a
departure, and the frozen table holds M5 up only.

Timing
------

The new logic reads 14 control nets of the sequencer's header select, and they arrive late:
``_14423_`` at 913 ps, ``_14384_`` and ``_14379_`` at 850 ps at SS, against about 1,080 ps
required at the header registers. The islands nearest those registers lie 23, 33, 37 and 37 um
away (``spare_024`` to ``spare_020``), so every late net crosses at least one island hop on the
smallest drives. Three timing rounds mapped the logic again with the measured arrivals, moving
late nets nearer the registers and weighting late wires in the assignment:

=====================================================  =============  ===============
configuration (same base and patch)                    ECO paths      whole design
=====================================================  =============  ===============
M2 and M3, without buffers                             -63.9 ps       not measured
M2 and M3, buffers on hops over 25 um                  -14.1 ps       not measured
M2 and M3, hops over 15 um, late wires weighted 10x    +3.1 ps        -27.7 ps
M2 to M4, the same, far release nets isolated          +21.3 ps       -32.6 ps
M2 and M3, the same                                    -34.6 ps       -34.6 ps
=====================================================  =============  ===============

The last row is what the committed stage gives. Where the ECO's own paths met, the header's
other bits failed through the taps on the select's nets: ``_14423_``, which an INVx1 drives to
three loads, carries 20.3 fF with its tap and takes 151.7 ps, and in the last row
``beat_data[45]``, ``[44]`` and ``[55]`` end at -19.7, -19.6 and -11.3 ps (at -32.6 ps in the
fourth). A spare
buffer beside that net would keep the load off it, but the nearest free one lies farther than
the 10 um that the stage allows for it, and the three isolating buffers that were placed add
their own delay to the late paths.

By the stage's own timing, then, the islands as the base places them do not carry ECO 2 at
833 ps. What is
missing is a spare buffer within a few microns of the header select's nets, or fewer taps on
them. The base is not changed to suit the ECO. The most promising next step is in the stage, not
the base: build the new value as the old data net OR'd with the header load and the count flag
(``D = D_old + load & flag``), so that only one late net is tapped and the count trees, which
start at about 520 ps, carry the rest.

Sign-off
--------

``signoff run`` with ``--only frozen,equiv,rtl,slack`` on the last row's layout, with a copy of
``signoff/mseg_eco2.toml`` whose ``start`` names the copied base (``--out`` in the build folder):

::

    PASS  frozen       16 of 16 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 155 s
    PASS  slack        36 of 36 items passed, 288 s
    PASS  rtl          7 of 7 items passed, 448 s
            note: not a full proof: 141 of 36581 compare points rest on 20000 random cycles
            (u_point_store.corrected_words[0], ... and 138 more)
    figures: period_ns=0.833 setup_slack_ns=0.001373 hold_slack_ns=0.01286
    SIGNOFF PARTIAL mseg_eco2_local (not signed off): 4 passed

with the frozen figures ``cells_added 2``, ``cells_removed 0``, ``cells_resized 0``,
``cells_moved 0`` and ``nets_rerouted 113``. Sign-off's timing reads the layout better than the
stage's final session: setup +1.4 ps at ``beat_data[45]`` and +4.5 ps at ``beat_data[53]`` (SS,
func), where the session read -19.7 and -34.6 ps on the same DEF. The cause of the 36 ps gap was
not found. The stage keeps its own reading and stops, so the layout passes sign-off's timing by
1.4 ps while the stage calls it a miss.

``cells_added 2`` does not match the DEF: its components and both netlists' instances equal the
base's, and base_layers reads 0 changes. Two cells, the tie-high cells of islands 012 and 021,
drive a net only after the ECO, which may be what the figure counts; this was not confirmed. The
goal in ``signoff/mseg_eco2.toml`` stays at 0, as the change allows no added cell, so the goals
check will fail on this layout until that is settled.

How the stage was built
-----------------------

Before the base existed the stage was developed on release 3.0's routed top with 105 islands
of the same cells put into its fill by a script that is not kept, and a patch of the same
function written for the purpose. Three faults came out of those runs, each now handled:

* ``eco_cones.py`` matched release nets by name, and layout repair had left ``_14570_`` holding
  other logic. Sign-off's equivalence failed at both header registers. Nets are now matched
  against the routed netlist.
* Matching by 4,096 random values then took a net that differs only when the header is loaded:
  the patched header bit depended on the counts in 6 of the 4,096 vectors. Equivalence failed again, though the new
  register-by-register simulation (``eco_compare.py``) passed. Every match is now proved by the
  solver, and ``eco_compare.py`` proves the moved pins (it fails on that layout).
* The router moves neighbours and ignores wire type FIXED, so every held net becomes special
  wiring in the scratch session. A tap is the middle of one held segment, given to a scratch net
  as a pin, since marks against the held ends otherwise stayed at the tap.

The spare mapping's own check, which simulates the edited spares against the plan, failed on two
hand-edited edit lists (an OAI22's A1 and B1 swapped, a register moved to the wrong gate).

What was not run or checked
---------------------------

* The stage's timing does not close, as above, so ``make eco`` stops at its final session and leaves
  the DEF, netlist and parasitics of its last round; the GDS was merged by hand with the rule's
  command for the sign-off run. The tile's GDS, LEF and Liberty in it are the base's files
  (sha256 d8f353bf..., 08638a37..., b7dbeb73..., ae925900..., 1a7629d1...).
* The full sign-off, the own checks (``make own-checks-eco``, the spare check and scan shift)
  and power were not run on the ECO layout.
* The base's stamps did not match the sources: make would have rebuilt the tile and, for the
  top, failed in the route stage on ``all_fanout``, which the layout tool lacks. The runs were
  kept off those stages with ``-o``.
* Spare flops are not mapped: a patch that adds registers is refused.
* The stage's results depend on the layout tool's thread count, which its stamp holds (4).
