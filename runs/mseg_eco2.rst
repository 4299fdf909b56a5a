ECO 2: the header's error flags from spare cells
================================================

ECO 2 sets header bit 53 when the frame's detected count is not zero and bit 54 when its packet
error count is not zero. It is made on the routed top of release 3.1's base as a metal-only
change, from the spare islands and with wires alone. The stage is ``make eco-metal`` (the
Makefile's ``eco`` with ``ECO_STAGE=metal``), driven by ``flow/eco_metal.sh``. This record
covers the run that closed it, what changed from the first result on the base, and what was not
run.

The runs
--------

Every run below is on a copy of main's base at commit 56622ac (``build/mseg_tile``,
``build/mseg`` and the tile's sign-off run), whose stamps match that commit's sources, with ECO
2's patch as main held it then (``eco/eco2.patch``, sha256 64080690...). Commit cf2ae26 later
regenerated the patch's ``error_flags`` case for the case ``draws`` (sha256 8886e3e8...), with the
RTL hunk unchanged, so the layout is the same. The command was::

    make eco gds-eco ECO_STAGE=metal ECO_PATCH=eco/eco2.patch ECO_NAME=eco2 ECO_START=build/mseg

with ``-o`` on the base's and the tile's files and on the patched synthesis, so that make could
not rebuild them. The layout tool and the extraction ran on 4 threads. The closing run is at
commit 81cf12e and took 3 min 28 s with the GDS merge (one mapping, one routing round). The
tile's GDS, LEF and Liberty in the ECO's top are the base's (sha256 d8f353bf..., 08638a37...,
ae925900..., 1a7629d1..., b7dbeb73..., as in main's build).

=====================================  =================  ===================  =================
figure                                 first result       first closure        closed
                                       (56622ac)          (53c260d)            (81cf12e)
=====================================  =================  ===================  =================
spares used                            54 in 9 islands    59 in 9 islands      62 in 10 islands
tie-high cells connected               2                  0                    0
nets with new wiring                   113                113                  117
masks with new shapes (stage's count)  M1 to M4, V1, V2,  M2, M3, V1, V2       M2, M3, V1, V2
                                       V3
ECO paths, SS setup (stage)            -34.6 ps           +5.2 ps              +18.0 ps
ECO paths, FF hold (stage)             +84.5 ps           +57.2 ps             +60.3 ps
whole design, SS func WNS (stage)      -34.6 ps           +5.2 ps              +18.0 ps
whole design, FF hold (stage)          +13.4 ps           +13.5 ps             +13.5 ps
slew or capacitance violations         not checked        5                    0
sign-off frozen, cells_added           2                  0                    0
stage run time                         5 min 38 s         2 min 10 s           1 min 50 s
=====================================  =================  ===================  =================

The stage's timing in the first column was read on the layout tool's own extraction and in the
others on OpenROAD's, as below. The closed run's table of spares is at the end.

Cells added
-----------

Sign-off's frozen check read ``cells_added 2`` on the first result, although its components and
netlists held the base's instances. The two tie-high cells that the mapping had connected
(``spare_012_tiehi``, ``spare_021_tiehi``) were the only cells that gained their first
connection. The mapping now ties no pin high, and the frozen check on the first layout mapped
without tie-high pins (at commit d84be15) read ``cells_added 0``, so the figure counts a cell
that gains its first connection. Without tie-high pins an AOI22, OAI22 or AO22 gives only the
functions of its tie-low settings (NAND2, OAI21 and AND2 besides its own), and the nand2 kind is
no longer an inverter.

Timing agreement
----------------

The first result's final session read -34.6 ps where sign-off read +1.4 ps on the same DEF. The
data paths agree to 0.2 ps when the layout tool times sign-off's SPEF (``spare_014_oai22``
163.7 against 163.9 ps), so the gap was in the parasitics. The stage's final session extracted
with the layout tool's own extractor, which read 7 to 11% more capacitance on the ECO's nets
than sign-off's OpenRCX run:

===========  ===================  =======================  =============================
net          layout tool's (pF)   sign-off's SS.spef (pF)  ``flow/eco_extract.tcl`` (pF)
===========  ===================  =======================  =============================
``_14423_``  0.01861              0.01682                  0.01682
``_14263_``  0.01505              0.01369                  0.01369
``_14211_``  0.01296              0.01205                  0.01205
===========  ===================  =======================  =============================

The stage now extracts the final DEF in OpenROAD as sign-off does (the platform's via
resistances on the cut layers, the rules' first corner) and its final session reads that SPEF.
On the first result's DEF this gives sign-off's SPEF net for net, in 27 s. The final session
still times both modes and both corners in one session with the same SDCs and derates. On the
first closure the stage read +5.2 ps and sign-off +5.1 ps on the same worst path, so one corner
a session was not needed.

The join
--------

The first result rebuilt the patched synthesis's header cones, which read 14 of the header
select's late nets (``_14423_`` at 913 ps). The plan is now rewritten by ``eco_join.py`` from
``eco/eco2.join`` before the mapping: each bit's new data net is its old data net OR'd with
(not reset, phase HEADER, a credit left, count not zero). The release loads 0 into both bits as
the header is loaded, so this has the patched next state, and every term is a register output.
``eco_compare.py`` proved both moved pins against the patched synthesis before the layout was
built (2 of 2, 0 of 24,970 register pins differing) and again on each layout.

Layout repair had put two hold buffers (``hold7047``, ``hold8788`` and ``hold7057``,
``hold8802``) between each header register and its logic, 59 ps at SS. The old data net is taken
ahead of them, since the spare gates of the OR give the hold path its delay: hold on the ECO's
paths is +60.3 ps at FF. The buffers stay, driving nothing.

With the first result's mapping the join read -184.5 ps, and the stage's timing rounds took it
to -87.7 and -5.4 ps. Three changes then gave +11.1 ps in the first mapping: the old data net is
taken ahead of the hold buffers, the latest gates choose spares first, so both final ORs sit in
island 024 beside the registers, and wires from release nets weigh four times as much, so the
phase and credit logic sits in island 018 beside its registers instead of loading ``phase[3]``
with 19.2 fF.

Slew
----

The whole sign-off run on the first closure failed its electrical check: five spare inputs were
over the constraints' 320 ps slew limit at SS, each driven by a NOR2xp33 over 55 to 111 um.

::

    FAIL  electrical   9 of 13 items passed, 457 s
            fail slew/func/SS: 5 pins over; worst spare_027_nand2_0/B 0.5555 ns (at most 0.32),
            spare_012_oai22/B1 0.4808 ns (at most 0.32)

The stage had written the same five pins to its own electrical report and gone on. Its final
session now fails on any slew or capacitance violation (it counts 5 on that report), which maps
the logic again. The mapping gives each drive a reach (40 um for xp33 cells, 80 um for xp5 cells,
20 um for a new wire on a release net) and charges each micron past it, weighs a wire by the
drive that feeds it, buffers first the hops that most overreach, and lets a tie-low XOR2 buffer
a weak hop in its own island. The specification's Pitch paragraph estimates that a NOR2xp33
drives about 65 um and a NAND2xp5 about 95 um before the limit. Here a NOR2xp33 broke it at 55 um
of Manhattan distance between the cells, since the routed wire is longer, so the reaches are
set lower. The closed run's first mapping had no violation. Its worst path is
now the old data path of bit 54 (``phase[2]`` through the header select, ``_44637_`` and
``spare_024_nor2_0``, ``spare_024_nand2_0`` and ``spare_024_buf4``, +18.0 ps), and the taps put
11.4 fF on ``phase[2]`` (5.2 fF in the base).

The ECO's paths (through every spare output and into both header registers) in the stage's final
session:

========  ==========  =========
scene     setup (ps)  hold (ps)
========  ==========  =========
func SS   +18.0       +141.4
func FF   +389.9      +60.3
shift SS  +9,185.0    +141.4
shift FF  +9,556.9    +60.3
========  ==========  =========

Masks
-----

The first result routed the tie nets of six islands again in full after design-rule markers,
which redrew their M4 jogs, and counted every VIA12 as an M1 change. Now a spare pin leaves its
tie net by its V1 alone and no held shape is pruned, and a marker beside a used spare puts that
spare on an avoid list and the logic is mapped again. In the first closure, round 1 left three
end-of-line markers on M2 between two new nets at ``spare_010_oai22``, the second mapping left
that spare free, and it routed clean. The closed run routed clean at once. Its 10 tie nets lost
3 to 17 vias and stubs each and kept all their M4.

The stage's splice report now counts a via by its cut and gives M2, M3, V1 and V2. Sign-off's
frozen check counts a via on both its metals as well, and on the layout at commit d84be15 (with
M1 in the held list) it failed M1 with 113 changes, every one a VIA12 at a cell pin
(``_01100_ (VIA12 new at 137.619 84.051)`` and 112 more), and V3 and M4 with the two tie nets
that were still routed again in full there. No pin on M1 can gain or lose a net without a
VIA12, so M1 cannot be held in that check. The specification's Masks paragraph and
``signoff/mseg_eco2.toml`` now say so: the frozen table holds V3 and M4 to M9 and V4 to V8, and
M1 is left out with that reason. No net needed V3 or M4.

Sign-off
--------

On the closed layout the whole run, ``signoff run signoff/mseg_eco2.toml -j 4 --out
build/signoff_runs/eco2_full`` (4 jobs rather than 6, so that with the scan shift's two
simulator threads the work stayed within six threads), was killed by the kernel for memory
after 8 minutes, while two other sign-off runs shared the machine (``Out of memory: Killed
process 8622 (python3)``, 11.6 GB). By then it had passed 9 checks and found 2 not applicable::

    PASS  lock, size, structure, design, equiv, placement, frozen (18 of 18), crossings, grid
    N/A   rebuilt, antenna

A run of ``--only frozen,parasitics,electrical,slack,corners,rtl,routing,drc,lvs,goals -j 3``
(``--out build/signoff_runs/eco2_final``) was killed the same way after frozen had passed again
(18 of 18). A lighter run, ``--only parasitics,electrical,slack -j 2`` (``--out
build/signoff_runs/eco2_slack``), then passed:

::

    PASS  parasitics   3 of 3 items passed, 374 s
    PASS  electrical   13 of 13 items passed, 374 s
    PASS  slack        36 of 36 items passed, 375 s
    figures: period_ns=0.833 setup_slack_ns=0.018372 hold_slack_ns=0.013574

The worst setup path at SS is the ECO's, ``phase[2]`` into ``beat_data[54]`` at +18.4 ps (the
stage read +18.0 ps), then ``beat_data[53]`` at +32.6 ps. Hold at FF is +13.6 ps (stage +13.5
ps). The frozen figures of the closed layout were not printed, since neither run that passed
frozen on it finished, so ``cells_added`` and ``nets_rerouted`` (117 by the stage's count) were
not read from sign-off on it, and the goals check did not run.

On the first closure (53c260d), ``signoff run signoff/mseg_eco2.toml --only
frozen,equiv,rtl,slack -j 4`` (``--out build/signoff_runs/eco2_core``) passed all four checks
(frozen 18 of 18 with ``cells_added 0`` and ``nets_rerouted 113``, setup +5.1 ps and hold
+12.9 ps). The whole run on it was stopped at 22 minutes, once electrical had failed: 22 checks
had passed (among them frozen, equiv, rtl, slack, lvs, bench, coverage, power and macros), and
drc, routing, gatesim, mutants, ir, levels, goals, faults and record had not reported.

Own checks
----------

The spare check (``make check-spares`` with the ECO's ``top_build``, ``spares_used`` and
``spares_base``) passed on the closed layout: 130 islands with every kind, 62 used spares where
they stood in the base, 3,899 spare inputs on their own tie nets and no unused spare driving a
net, reach 27.8 um (limit 30 um) and 2.39% of the cell area.

The top's scan shift (``make scan-shift-top`` with the ECO's ``top_build``) passed on the closed
layout at SS and FF: four chains of 7,092 to 7,101 flops loaded and 256 to 265 bits checked
behind the load, in 1,831 s (1,974 s on the first closure, which also passed).

Spares used
-----------

The stage's table (``build/mseg_eco2/spares_used.txt``) for the closed run: distance is from the
spare to the nearest cell that the cone reads or drives, and slack is the worst through the
spare's output in either mode (setup at SS, hold at FF).

=================  ======  =======  =============  ==========  =========
spare              island  used as  distance (um)  setup (ps)  hold (ps)
=================  ======  =======  =============  ==========  =========
spare_014_aoi22    014     NAND2    17.14          201.2       184.8
spare_009_oai22    009     NAND2    41.82          205.0       196.1
spare_012_nor2_1   012     NOR2     60.51          201.2       184.8
spare_014_oai22    014     NAND2    16.82          211.6       186.6
spare_014_nand2_0  014     NAND2    18.39          176.8       198.7
spare_012_nor2_0   012     NOR2     60.72          176.8       186.6
spare_012_oai22    012     NAND2    59.59          176.8       184.8
spare_020_nand2_0  020     NAND2    36.29          285.3       145.8
spare_014_nand2_1  014     NAND2    18.17          223.0       178.4
spare_020_nor2_0   020     NOR2     35.86          223.0       145.8
spare_017_oai22    017     NAND2    12.72          215.9       165.9
spare_017_aoi22    017     NAND2    12.39          203.8       175.9
spare_020_nor2_1   020     NOR2     35.64          203.8       165.9
spare_020_nand2_1  020     NAND2    36.07          203.8       145.8
spare_014_inv_1    014     INV      17.39          191.2       206.2
spare_018_nor2_1   018     NOR2     4.67           106.1       196.5
spare_026_nand2_0  026     NAND2    57.65          106.1       196.5
spare_017_nand2_1  017     NAND2    11.37          193.5       180.3
spare_017_nand2_0  017     NAND2    11.15          203.8       168.8
spare_018_inv_1    018     INV      4.32           163.4       195.7
spare_021_nor2_0   021     NOR2     19.31          163.4       193.1
spare_020_oai22    020     OAI22    34.72          163.4       168.8
spare_027_nor2_0   027     NOR2     65.64          106.1       168.8
spare_027_oai22    027     OAI22    66.77          106.1       145.8
spare_024_inv_0    024     INV      21.65          32.3        60.9
spare_024_nand2_1  024     NAND2    21.03          32.3        60.9
spare_021_oai22    021     NAND2    20.44          314.8       123.2
spare_021_aoi22    021     NAND2    20.12          304.3       128.9
spare_024_nor2_1   024     NOR2     21.46          304.3       123.2
spare_021_nand2_1  021     NAND2    19.09          363.9       114.7
spare_021_nand2_0  021     NAND2    18.87          359.7       116.3
spare_021_nor2_1   021     NOR2     19.52          359.7       114.7
spare_024_aoi22    024     NAND2    22.06          304.3       114.7
spare_018_nand2_0  018     NAND2    4.29           253.9       154.1
spare_018_nand2_1  018     NAND2    4.51           256.0       158.0
spare_026_nor2_1   026     NOR2     58.29          253.9       154.1
spare_018_aoi22    018     NAND2    4.08           244.0       151.9
spare_018_oai22    018     NAND2    4.35           262.0       148.9
spare_026_nor2_0   026     NOR2     58.08          244.0       148.9
spare_026_nand2_1  026     NAND2    57.86          244.0       148.9
spare_024_oai22    024     OAI22    22.38          155.8       114.7
spare_024_nor2_0   024     INV      21.25          18.0        60.3
spare_024_nand2_0  024     NAND2    20.82          18.0        60.3
spare_018_buf2     018     BUF      4.97           193.5       180.3
spare_018_buf4     018     BUF      5.32           195.3       182.8
spare_014_buf2     014     BUF      15.07          223.0       178.4
spare_026_buf2     026     BUF      60.97          106.1       196.5
spare_012_buf2     012     BUF      57.83          176.8       184.8
spare_021_buf2     021     BUF      22.19          163.4       193.1
spare_021_buf4     021     BUF      22.55          359.7       114.7
spare_018_xor2     018     BUF      5.24           106.1       196.5
spare_027_buf2     027     BUF      68.53          106.1       168.8
spare_014_buf4     014     BUF      14.72          211.6       186.6
spare_009_buf2     009     BUF      40.07          205.0       196.1
spare_017_buf2     017     BUF      12.91          203.8       168.8
spare_017_buf4     017     BUF      12.55          193.5       180.3
spare_026_buf4     026     BUF      61.32          244.0       148.9
spare_027_buf4     027     BUF      68.88          106.1       145.8
spare_020_buf2     020     BUF      32.97          203.8       145.8
spare_020_buf4     020     BUF      32.62          163.4       168.8
spare_024_buf2     024     BUF      24.14          32.3        60.9
spare_024_buf4     024     BUF      24.49          18.0        60.3
=================  ======  =======  =============  ==========  =========

What was not run or checked
---------------------------

* On the closed layout sign-off's rtl, routing, drc, gatesim, mutants, bench, coverage, power,
  ir, corners, clocks, sdc, constrained, exceptions, macros, levels, goals, faults and record
  checks did not run to the end, because the runs were killed for memory. Of these, rtl,
  corners, clocks, sdc, constrained, exceptions, power, lvs, bench, coverage and macros passed
  on the first closure, whose logic is the same join, and drc, routing, gatesim, mutants, ir,
  levels, goals and record have not reported on any ECO 2 layout of this stage.
* The stage was not run again after its last change to the mapping's opening notes (0b5acb8).
  Make hashes the script, so it would run the stage again.
* The own checks other than the spare check and the top's scan shift (flat timing,
  model-to-flat, the four-state simulation and the rest of ``make own-checks-eco``) were not run
  on the ECO layout.
* The ECO's rows of the runs table carry the base's cell area, since the ECO changes no cell.
* Spare flops are not mapped: a patch that adds registers is refused.
* The stage's results depend on the layout tool's thread count, which its stamp holds (4).
* The release flow's final stage still times on the layout tool's extraction, so the base's own
  final reports are likely to read low in the same way. This was measured on the ECO's nets
  only, and that stage was not changed.
* The reaches of the drives are set from the five pins that failed on the first closure and the
  ones that held, not from a characterization of the cells.
