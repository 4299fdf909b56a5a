ECO 2: the header's error flags from spare cells
================================================

ECO 2 sets header bit 53 when the frame's detected count is not zero and bit 54 when its packet
error count is not zero. It is made on the routed top of release 3.1's base as a metal-only change,
from the spare islands and with wires alone. The stage is ``make eco-metal`` (the Makefile's
``eco`` with ``ECO_STAGE=metal``), driven by ``flow/eco_metal.sh``. This record covers the run that
closed it, what changed from the first result on the base, and what was not run.

The runs
--------

Every run below is on a copy of main's base at commit 56622ac (``build/mseg_tile``,
``build/mseg`` and the tile's sign-off run), whose stamps match that commit's sources, with ECO
2's patch as main holds it (``eco/eco2.patch``, sha256 64080690...). The command was::

    make eco ECO_STAGE=metal ECO_PATCH=eco/eco2.patch ECO_NAME=eco2 ECO_START=build/mseg

with ``-o`` on the base's and the tile's files and on the patched synthesis, so that make could not
rebuild them. The layout tool and the extraction ran on 4 threads. The closing run is at commit
53c260d and took 2 min 10 s (two mappings, one after a design-rule marker). The GDS was merged with
``make gds-eco``. The tile's GDS, LEF and Liberty in it are the base's (sha256 d8f353bf...,
08638a37..., ae925900..., 1a7629d1..., b7dbeb73..., as in main's build).

=========================================  ======================  ======================
figure                                     first result (56622ac)  closed (53c260d)
=========================================  ======================  ======================
spares used                                54 in 9 islands         59 in 9 islands
tie-high cells connected                   2                       0
nets with new wiring                       113                     113
masks with new shapes (stage's count)      M1 to M4, V1 to V3      M2, M3, V1, V2
design-rule markers                        0                       0
ECO paths, SS setup (stage)                -34.6 ps                +5.2 ps
ECO paths, FF hold (stage)                 +84.5 ps                +57.2 ps
whole design, SS func WNS (stage)          -34.6 ps                +5.2 ps
whole design, FF hold (stage)              +13.4 ps                +13.5 ps
sign-off frozen, cells_added               2                       0
stage run time                             5 min 38 s              2 min 10 s
=========================================  ======================  ======================

The stage's timing in the first column was read on the layout tool's own extraction and in the
second on OpenROAD's, as below. The closed run's table of spares is at the end.

Cells added
-----------

Sign-off's frozen check read ``cells_added 2`` on the first result, although its components and
netlists held the base's instances. The two tie-high cells that the mapping had connected
(``spare_012_tiehi``, ``spare_021_tiehi``) were the only cells that gained their first connection.
The mapping now ties no pin high, and the frozen check on the first layout mapped without tie-high
pins (at commit d84be15, with setup +11.1 ps) read ``cells_added 0``, so the figure counts a cell
that gains its first connection. Without tie-high pins an AOI22, OAI22 or AO22 gives only the
functions of its tie-low settings (NAND2, OAI21 and AND2 besides its own), and the nand2 kind is no
longer an inverter.

Timing agreement
----------------

The first result's final session read -34.6 ps where sign-off read +1.4 ps on the same DEF. The
data paths agree to 0.2 ps when the layout tool times sign-off's SPEF (``spare_014_oai22`` 163.7
against 163.9 ps), so the gap was in the parasitics. The stage's final session extracted with the
layout tool's own extractor, which read 7 to 11% more capacitance on the ECO's nets than sign-off's
OpenRCX run:

==============  =====================  =========================  ===========================
net             layout tool's (pF)     sign-off's SS.spef (pF)    ``flow/eco_extract.tcl`` (pF)
==============  =====================  =========================  ===========================
``_14423_``     0.01861                0.01682                    0.01682
``_14263_``     0.01505                0.01369                    0.01369
``_14211_``     0.01296                0.01205                    0.01205
==============  =====================  =========================  ===========================

The stage now extracts the final DEF in OpenROAD as sign-off does (the platform's via resistances
on the cut layers, the rules' first corner) and its final session reads that SPEF. On the first
result's DEF this gives sign-off's SPEF net for net, in 27 s. The final session still times both
modes and corners in one session with the same SDCs and derates, and the closed layout's worst path
reads +5.2 ps in the stage and +5.1 ps in sign-off (below).

The join
--------

The first result rebuilt the patched synthesis's header cones, which read 14 of the header select's
late nets (``_14423_`` at 913 ps). The plan is now rewritten by ``eco_join.py`` from
``eco/eco2.join`` before the mapping: each bit's new data net is its old data net OR'd with (not
reset, phase HEADER, a credit left, count not zero). The release loads 0 into both bits as the
header is loaded, so this has the patched next state, and every term is a register output.
``eco_compare.py`` proved both moved pins against the patched synthesis before the layout was built
(2 of 2, 0 of 24,970 register pins differing) and again on the layout.

Layout repair had put two hold buffers (``hold7047``, ``hold8788`` and ``hold7057``, ``hold8802``)
between each header register and its logic, 59 ps at SS. The old data net is taken ahead of them,
since the spare gates of the OR give the hold path its delay: hold on the ECO's paths is +57.2 ps
at FF. The buffers stay, driving nothing.

With the first result's mapping the join read -184.5 ps, and the stage's timing rounds took it to
-87.7 and -5.4 ps. Three changes then gave +11.1 ps in the first mapping: the old data net is taken
ahead of the hold buffers, the latest gates choose spares first, so both final ORs sit in island
024 beside the registers, and wires from release nets weigh four times as much, so the phase and
credit logic sits in island 018 beside its registers instead of loading ``phase[3]`` with 19.2 fF.
The closed layout's worst path runs from ``phase[2]`` through ``spare_018_nor2_0``, which drives
13.3 fF to island 012 in 215 ps, and on through islands 027 and 024, so the term's wiring, not the
old data path, now sets the margin.

The ECO's paths (through every spare output and into both header registers) in the stage's final
session:

========  ==========  =========
scene     setup (ps)  hold (ps)
========  ==========  =========
func SS   +5.2        +136.9
func FF   +387.7      +57.2
shift SS  +9,172.2    +136.9
shift FF  +9,554.7    +57.2
========  ==========  =========

Masks
-----

The first result routed the tie nets of six islands again in full after design-rule markers, which
redrew their M4 jogs, and counted every VIA12 as an M1 change. Now a spare pin leaves its tie net
by its V1 alone and no held shape is pruned, and a marker beside a used spare puts that spare on an
avoid list and the logic is mapped again. In the closed run round 1 left three markers (end-of-line
spacing on M2 between two new nets at ``spare_010_oai22``), the second mapping left that spare
free, and it routed clean. The 9 tie nets lost 4 to 15 vias and stubs each and kept all their M4.

The stage's splice report now counts a via by its cut and gives M2, M3, V1 and V2. Sign-off's
frozen check counts a via on both its metals as well, and on the layout at commit d84be15 (with M1
in the held list) it failed M1 with 113 changes, every one a VIA12 at a cell pin (``_01100_ (VIA12
new at 137.619 84.051)`` and 112 more), and V3 and M4 with the two tie nets that were routed again
in full. No pin on M1 can gain or lose a net without a VIA12, so M1 cannot be held in that check.
The specification's Masks paragraph and ``signoff/mseg_eco2.toml`` now say so: the frozen table
holds V3 and M4 to M9 and V4 to V8, and M1 is left out with that reason. No net needed V3 or M4.

Sign-off
--------

``signoff run signoff/mseg_eco2.toml --only frozen,equiv,rtl,slack -j 4 --out
build/signoff_runs/eco2_core`` on the closed layout:

::

    PASS  frozen       18 of 18 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  slack        36 of 36 items passed, 288 s
    PASS  rtl          7 of 7 items passed, 416 s
            note: not a full proof: 135 of 36581 compare points rest on 20000 random cycles
    figures: period_ns=0.833 setup_slack_ns=0.005053 hold_slack_ns=0.01286

The frozen figures are ``cells_added 0``, ``cells_removed 0``, ``cells_resized 0``, ``cells_moved
0`` and ``nets_rerouted 113`` (goal at most 120, from the plan's nets: 59 spare outputs, 43 tapped
release nets, 9 tie nets and the two hold buffers' nets). The worst setup path at SS is the ECO's
(``phase[2]`` to ``beat_data[53]``, +5.1 ps), where the stage read +5.2 ps. The next path is the
base's worst, ``out_ready`` into ``u_stream_out.fill[0]``, at +41.2 ps (+42.4 ps in the base's
sign-off). Hold at FF is +12.9 ps.

The whole run, ``signoff run signoff/mseg_eco2.toml -j 4 --out build/signoff_runs/eco2_full``,
was started on the same layout. It ran on 4 jobs rather than 6, so that with the
scan shift's two simulator threads the work stayed within six threads. FULL_STATE

The spare check of the own checks passed on the ECO layout with the used table (``make
check-spares`` with the ECO's ``top_build``, ``spares_used`` and ``spares_base``): 130 islands with
every kind, 59 used spares where they stood in the base, ties and outputs of the other 2,021 spares
as the base has them, reach 27.8 um (limit 30 um) and 2.39% of the cell area.

SCAN_SHIFT

Spares used
-----------

The stage's table (``build/mseg_eco2/spares_used.txt``) for the closed run: distance is from the
spare to the nearest cell that the cone reads or drives, and slack is the worst through the spare's
output in either mode (setup at SS, hold at FF).

=================  ======  =======  =============  ==========  =========
spare              island  used as  distance (um)  setup (ps)  hold (ps)
=================  ======  =======  =============  ==========  =========
spare_009_aoi22    009     NAND2    42.15          213.5       202.6
spare_009_oai22    009     NAND2    41.82          209.4       205.1
spare_009_nor2_1   009     NOR2     42.74          209.4       202.6
spare_014_nand2_0  014     NAND2    18.39          181.2       214.3
spare_014_nand2_1  014     NAND2    18.17          180.9       215.2
spare_014_nor2_0   014     NOR2     17.95          180.9       214.3
spare_009_nand2_1  009     NAND2    43.17          180.9       202.6
spare_017_aoi22    017     NAND2    12.39          250.0       153.7
spare_017_oai22    017     NAND2    12.72          266.5       154.1
spare_024_nor2_0   024     NOR2     21.25          250.0       153.7
spare_017_nand2_1  017     NAND2    11.37          152.9       192.5
spare_017_nand2_0  017     NAND2    11.15          140.5       202.5
spare_017_nor2_1   017     NOR2     11.80          140.5       192.5
spare_027_nand2_0  027     NAND2    65.20          140.5       153.7
spare_014_xnor2    014     INV      15.44          228.1       190.7
spare_018_nor2_1   018     NOR2     4.67           102.9       215.1
spare_026_nand2_0  026     NAND2    57.65          102.9       190.7
spare_014_aoi22    014     NAND2    17.14          94.5        201.7
spare_014_oai22    014     NAND2    16.82          129.5       201.5
spare_018_inv_1    018     INV      4.32           14.8        257.2
spare_018_nor2_0   018     NOR2     4.73           5.2         257.2
spare_012_oai22    012     OAI22    59.59          5.2         201.5
spare_027_nor2_0   027     NOR2     65.64          5.2         190.7
spare_027_oai22    027     OAI22    66.77          5.2         153.7
spare_024_inv_0    024     INV      21.65          73.6        57.6
spare_024_nand2_1  024     NAND2    21.03          5.2         57.6
spare_021_oai22    021     NAND2    20.44          300.5       139.4
spare_021_aoi22    021     NAND2    20.12          306.0       140.1
spare_021_nor2_1   021     NOR2     19.52          300.5       139.4
spare_021_nand2_1  021     NAND2    19.09          316.4       135.0
spare_021_nand2_0  021     NAND2    18.87          315.6       135.5
spare_021_nor2_0   021     NOR2     19.31          315.6       135.0
spare_026_nand2_1  026     NAND2    57.86          300.5       135.0
spare_018_nand2_0  018     NAND2    4.29           158.8       191.0
spare_018_nand2_1  018     NAND2    4.51           170.6       191.0
spare_017_nor2_0   017     NOR2     11.58          158.8       191.0
spare_018_aoi22    018     NAND2    4.08           116.5       204.6
spare_018_oai22    018     NAND2    4.35           135.0       205.0
spare_026_nor2_0   026     NOR2     58.08          116.5       204.6
spare_024_aoi22    024     NAND2    22.06          116.5       191.0
spare_024_oai22    024     OAI22    22.38          53.9        135.0
spare_024_nor2_1   024     INV      21.46          51.9        57.2
spare_024_nand2_0  024     NAND2    20.82          51.9        57.2
spare_018_buf2     018     BUF      4.97           94.5        220.2
spare_018_buf4     018     BUF      5.32           136.0       202.8
spare_014_buf2     014     BUF      15.07          180.9       214.3
spare_009_buf2     009     BUF      40.07          180.9       202.6
spare_017_buf2     017     BUF      12.91          250.0       153.7
spare_017_buf4     017     BUF      12.55          266.5       154.1
spare_024_buf2     024     BUF      24.14          250.0       153.7
spare_014_buf4     014     BUF      14.72          228.1       190.7
spare_026_buf2     026     BUF      60.97          102.9       190.7
spare_012_buf2     012     BUF      57.83          5.2         201.5
spare_027_buf2     027     BUF      68.53          5.2         190.7
spare_027_buf4     027     BUF      68.88          5.2         153.7
spare_024_buf4     024     BUF      24.49          5.2         57.6
spare_021_buf2     021     BUF      22.19          300.5       139.4
spare_021_buf4     021     BUF      22.55          315.6       135.0
spare_026_buf4     026     BUF      61.32          300.5       135.0
=================  ======  =======  =============  ==========  =========

What was not run or checked
---------------------------

* The full sign-off run is reported above as far as it had gone. The own checks other than the
  spare check and the top's scan shift (flat timing, model-to-flat, the four-state simulation
  and the rest of ``make own-checks-eco``) were not run on the ECO layout, and neither was power.
* The ECO's rows of the runs table carry the base's cell area, since the ECO changes no cell.
* Spare flops are not mapped: a patch that adds registers is refused.
* The stage's results depend on the layout tool's thread count, which its stamp holds (4).
* The release flow's final stage still times on the layout tool's extraction, so the base's own
  final reports are likely to read low in the same way. This was measured on the ECO's nets
  only, and that stage was not changed.
* The stage was not run again at the branch's last commit. After the closing run (53c260d) it
  gained only the copy of the base's scan chain report (6b4c8f6), which was made by hand for
  the closing run with the same command, and a number of its own for each round's design-rule
  report (3ec3b65).
