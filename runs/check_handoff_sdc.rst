Stand-alone hand-off constraints
================================

The constraints in ``constraints/LEVEL/`` source an SDC procedure file of the sign-off installation and set
the port delays against its ``at_mean_arrival clk``, so a timing tool without that file can't
read them. ``make handoff`` now also writes ``build/LEVEL/handoff/LEVEL_MODE.sdc`` for both
levels and both modes (``flow/handoff_sdc.tcl``). The script loads the routed database at SS and
FF, reads ``6_final.spef``, reads the level's constraints as the flow does, and writes each mode
out as one file. The project's sourced files are inlined, the variables and port lists are
written out, the clock is propagated, every comment is kept, and the procedure's words become
``-clock clk -reference_pin`` with the pin that the constraints resolved in that session. A
comment above the port delays gives the mean arrival and the pin's own.

=========  ===============================================================  ==================  ===============
level      reference pin, both modes                                        mean arrival SS/FF  pin SS/FF
=========  ===============================================================  ==================  ===============
mseg_tile  ``rotate_hypothesis[6]$_DFF_P_/CLK``                             160.0 / 91.0 ps     160.0 / 90.9 ps
mseg       ``u_triad_solver.u_multiply_accumulate.held_a[16]$_DFF_P_/CLK``  345.3 / 215.7 ps    345.3 / 215.7 ps
=========  ===============================================================  ==================  ===============

The routed layouts were those of commit a92c46f, copied into a separate build folder. The top
was then laid out again for the SRAM pin margins (runs: SRAM pin margins), and on that layout
the check passed again inside ``make own-checks`` (runs: sign-off after the SRAM pin margins),
with the top's reference pin now ``u_sequencer.record[1][158]$_DFF_P_/CLK`` (mean arrival 346.0
ps at SS, 216.1 ps at FF, the pin 346.0 and 216.0 ps). The lines below are those of the first
layout.

The check
---------

``make check-handoff``, which ``make own-checks`` now runs, first reads each level's source
constraints on its routed database at SS and FF with ``6_final.spef``, in a session of its own,
and keeps their worst slacks and the constraints as the layout tool writes them back. It then
reads every hand-off file at SS and at FF in a fresh session with the level's ``6_final.v``,
``6_final.spef`` and the standard cells' Liberty of all three flavours, and for the top also
``build/mseg_tile/mseg_tile_{SS,FF}.lib`` and the two SRAM views. Before and after each read it
asserts that ``at_mean_arrival``, ``mean_clock_arrival`` and the procedures' namespace do not
exist. ``source`` is refused in that session, and so is opening any file under
``/opt/signoff``. A missing file, a warning or an error of the reader (a query that matches
nothing warns), or a file that names that file fails. The constraints written back must then
equal the source constraints command for command (only the library of the driving cell is left
out, since a session with one corner names none), and the worst setup and hold slack, overall,
from inputs and to outputs, must be within 0.1 ps of the source constraints'.

Every file passed (log in ``build/own_checks/logs/check_handoff_sdc.log``)::

    pass mseg_tile func SS      read mseg_tile_func.sdc with 6_final.v and 6_final.spef, no warning
    pass mseg_tile func SS      same 687 commands as the source constraints, written back
    pass mseg_tile func SS      setup +2.9 (in +2.9, out +113.3), hold +24.7 (in +100.7, out +166.7) ps, within 0.000 ps of the source constraints
    pass mseg_tile func FF      setup +179.2 (in +179.2, out +236.8), hold +3.4 (in +3.4, out +125.9) ps, within 0.000 ps of the source constraints
    pass mseg_tile shift SS     setup +4149.6 (in +9002.9, out +4149.6), hold +24.7 (in +100.7, out +166.7) ps, within 0.000 ps of the source constraints
    pass mseg_tile shift FF     setup +4269.8 (in +9179.2, out +4269.8), hold +3.4 (in +3.4, out +125.9) ps, within 0.000 ps of the source constraints
    pass mseg func SS           read mseg_func.sdc with 6_final.v and 6_final.spef, no warning
    pass mseg func SS           same 671 commands as the source constraints, written back
    pass mseg func SS           setup +21.2 (in +37.2, out +179.4), hold +39.9 (in +42.8, out +67.7) ps, within 0.000 ps of the source constraints
    pass mseg func FF           setup +244.7 (in +244.7, out +342.8), hold +4.5 (in +16.7, out +29.4) ps, within 0.000 ps of the source constraints
    pass mseg shift SS          same 639 commands as the source constraints, written back
    pass mseg shift SS          setup +473.1 (in +473.1, out +9179.4), hold +39.9 (in +42.8, out +67.7) ps, within 0.000 ps of the source constraints
    pass mseg shift FF          setup +693.6 (in +693.6, out +9342.8), hold +4.5 (in +16.7, out +29.4) ps, within 0.000 ps of the source constraints
    check_handoff_sdc: all passed

The read and write-back lines of the other sessions are alike and are left out here. The whole
target takes about 20 s, and each generator run 5 s for the tile and 22 s for the top.

Bad inputs
----------

Four damaged copies went into ``build/own_checks/handoff_bad``, one fault each:

=====================  ===========================================================================
file                   fault
=====================  ===========================================================================
mseg_tile_func.sdc     the reference pin replaced by ``reset_n$_DFF_P_/CLK``, a real register
                       clocked later than the mean
mseg_tile_shift.sdc    the reference pin misspelt (``rotate_hypothesys[6]``)
mseg_func.sdc          ``source /opt/signoff/sdc.tcl`` put back above the port environment
mseg_shift.sdc         ``set_false_path -hold -from [get_ports rst_n]`` left out
=====================  ===========================================================================

``HANDOFF_SDC_DIR=build/own_checks/handoff_bad make check-handoff`` exited 2 with 12 failures::

    pass mseg_tile func SS      read mseg_tile_func.sdc with 6_final.v and 6_final.spef, no warning
    FAIL mseg_tile func SS      written back, commands of the source constraints missing: 452, others: 452 (handoff_mseg_tile_func_SS.sdc against reference_mseg_tile_func.sdc)
    FAIL mseg_tile func SS      setup -1.8 (in -1.8, out +142.4), hold +24.7 (in +111.9, out +161.9) ps; off the source constraints: setup -1.83 against 2.92, setup_inputs -1.83 against 2.92, setup_outputs 142.41 against 113.32, hold_inputs 111.86 against 100.65, hold_outputs 161.93 against 166.68
    FAIL mseg_tile func FF      setup +173.2 (in +173.2, out +255.0), hold +6.6 (in +11.4, out +119.8) ps; off the source constraints: setup 173.17 against 179.22, setup_inputs 173.17 against 179.22, setup_outputs 255.00 against 236.78, hold 6.64 against 3.37, hold_inputs 11.43 against 3.37, hold_outputs 119.82 against 125.87
    FAIL mseg_tile shift SS     mseg_tile_shift.sdc does not read cleanly: messages of the reader: 3
    FAIL mseg func SS           build/own_checks/handoff_bad/mseg_func.sdc names /opt/signoff
    FAIL mseg func SS           mseg_func.sdc does not read cleanly: messages of the reader: 1, sources /opt/signoff/sdc.tcl
    pass mseg shift SS          read mseg_shift.sdc with 6_final.v and 6_final.spef, no warning
    FAIL mseg shift SS          written back, commands of the source constraints missing: 1, others: 0 (handoff_mseg_shift_SS.sdc against reference_mseg_shift.sdc)
    pass mseg shift SS          setup +473.1 (in +473.1, out +9179.4), hold +39.9 (in +42.8, out +67.7) ps, within 0.000 ps of the source constraints
    check_handoff_sdc: 12 failed

The FF lines repeat the SS ones. Under the misspelt pin the log lists the reader's warning that
the pin is not found and its error that the reference pin names nothing. The missing false path
changes none of the six slacks, so only the written-back constraints catch it. With
``HANDOFF_SDC_DIR`` at an empty folder every session failed::

    FAIL mseg_tile func SS      missing build/own_checks/handoff_none/mseg_tile_func.sdc
    ...
    FAIL mseg shift FF          missing build/own_checks/handoff_none/mseg_shift.sdc
    check_handoff_sdc: 8 failed

Notes
-----

The flow's own ``build/LEVEL/6_final_MODE.sdc`` from the final stage names other registers
(``shadow_high[11]$_DFF_P_/CLK`` in the tile, ``u_triad_solver.reciprocal[0]$_DFF_P_/CLK`` at
the top), because that stage reads the constraints before the extraction, so the procedure chooses
without wire parasitics. With it the tile's worst setup at SS is 0.5 ps in its
``reports/final.txt``,
against 2.9 ps here. The hand-off files and the check read the SPEF first, as the sign-off does.
The sign-off itself resolves the pin at each corner alone and extracts afresh, so its figures
(tile +4.3 ps at SS) are not the same either.

TT was not read. The files were also read once in every mode and at both corners with
OpenSTA 3.1.0, which has no such procedures. All eight sessions read without a message, and in
functional mode the worst slacks came within 0.12 ps of those above (tile at SS +2.98 and
+24.71 ps, top at FF +244.61 and +4.40 ps). In shift mode OpenSTA does not time the ports. With
``scan_en`` held at 1 only 27 of the tile's 2,073 registers see a rising clock, and the others
see the falling edge alone behind their clock gates. The likely cause is the kit's ICG view,
whose falling GCLK arcs are conditional and one of them holds whenever SE is high, while the
rising arc has no condition and is then left out. Both reference pins are behind clock gates, so
the port delays have no rising reference there, and the tile showed 3,999 unconstrained
endpoints and the top no path to an output. OpenROAD 26Q2 gave the same on the tile's shift file.
The layout tool times the rising edge through the gates in both modes, so the check can't see
this (see OpenSTA and the shift mode below).

OpenSTA and the shift mode
--------------------------

OpenSTA 3.1.0 (``sta``) read the shift files of release 1.0 and found most registers without a
rising clock edge. ``report_disabled_edges`` in the tile names the cause at every clock gate::

    u_gate_rotate.u_icg CLK GCLK constant SE=1
    u_gate_rotate.u_icg CLK GCLK when: !ENA*!SE constant SE=1

The first line is the kit's rising CLK to GCLK arc, which has no condition. OpenSTA drops such an
arc when the condition of another arc between the same pins is true under the constants, and the
falling arc with ``when: (ENA) + (!ENA * SE)`` is true as soon as SE is 1. Only the falling edge
then reaches the 2,046 registers behind the twelve gates, such as ``(clk v) r ---:--- f
5141.97:5173.05`` at a register of ``g_row[0].g_col[1]``. In functional mode SE is 0, both
conditions depend on ENA, and the arc stays.

``flow/handoff_sdc.tcl`` now writes a port that a mode holds at 1 and whose tree reaches a clock
gate's SE pin as a false path from the port and case analysis on every load past its buffers and
inverters, at the level that the port gives it, leaving out the gates' SE pins. That changes the
two shift files alone: 2,077 pins in the tile (2,073 scan flops and four scan-out AND gates) and
11,685 at the top (11,676 scan flops, the eight pins of the four scan-out selects, four of them
at 0, and ``u_tile0/west_scan_en``, which the source constraints hold already).

``make check-handoff`` has two new parts. The layout tool's session compares the arcs that
constants switch off (``report_disabled_edges``, cell arcs alone, the constant pins sorted) with
those of the source constraints, and allows only the clock gates' and the buffers' arcs to be
missing. The written-back commands may then differ only by a port case that became a false path
and pin cases. ``scripts/check_handoff_opensta.tcl`` then reads each file in ``sta``, one session
a level, mode and corner, and fails when an edge-triggered register clock pin has no rising
arrival, when a port budget has no timed path, or on any message of ``read_sdc`` or
``read_spef``.

With the old files, ``HANDOFF_SDC_DIR=build/own_checks/handoff_old make check-handoff`` passed
the layout tool's part and failed in OpenSTA::

    FAIL mseg_tile shift SS     2046 of 2073 register clock pins have no rising clock edge, such as compare_enable$_DFF_P_/CLK
    FAIL mseg_tile shift SS     port budgets untimed (setup in, setup out, hold in, hold out): setup in none, out none, hold in none, out none ps
    FAIL mseg shift SS          9501 of 11694 register clock pins have no rising clock edge, such as u_refit.g_lane[0].operand_group[0]$_DFFE_PP_/CLK
    FAIL mseg shift SS          port budgets untimed (setup out, hold in, hold out): setup in +476.7, out none, hold in none, out none ps

The FF lines repeat these, and the four functional sessions passed. With the new files every item
passed::

    pass mseg_tile shift SS     same 687 commands as the source constraints, written back, but west_scan_en held at 2077 loads
    pass mseg_tile shift SS     same 10381 arcs off by a constant as the source constraints, but for clock gates and buffers
    pass mseg_tile shift SS     setup +4149.6 (in +9002.9, out +4149.6), hold +24.7 (in +100.7, out +166.7) ps, within 0.000 ps of the source constraints
    ...
    check_handoff_sdc: all passed
    pass mseg_tile shift SS     every one of 2073 register clock pins has its rising clock edge
    pass mseg_tile shift SS     port budgets timed: setup in +9003.0, out +4177.1, hold in +100.7, out +191.0 ps

=========  =====  ======  ============  ==================  ==================  =================
level      mode   corner  files         clock pins without  setup in / out      hold in / out
                                        a rising edge       (ps)                (ps)
=========  =====  ======  ============  ==================  ==================  =================
mseg_tile  shift  SS      old           2,046 of 2,073      none / none         none / none
mseg_tile  shift  SS      new           0                   +9003.0 / +4177.1   +100.7 / +191.0
mseg_tile  shift  FF      old           2,046               none / none         none / none
mseg_tile  shift  FF      new           0                   +9179.2 / +4283.0   +3.4 / +138.0
mseg       shift  SS      old           9,501 of 11,694     +476.7 / none       none / none
mseg       shift  SS      new           0                   +476.7 / +9202.4    +36.9 / +115.4
mseg       shift  FF      old           9,501               +696.5 / none       none / none
mseg       shift  FF      new           0                   +696.5 / +9359.1    +9.5 / +59.0
=========  =====  ======  ============  ==================  ==================  =================

The script was also run by hand in OpenROAD 26Q2 on the tile's shift files at SS and FF and the
top's at SS and FF, old and new, and gave the same lines. The layout tool's slacks of the shift
files are those of the source constraints, 0.000 ps apart, before and after, and the functional
files did not change. The sign-off reads the source constraints, which did not change, so it was
not run again.

A copy of the new files with ``scan_out_gate_0/B`` left out of the tile's case list
(``build/own_checks/handoff_bad_loads``) failed in the layout tool's part alone, since no clock
or port path depends on that pin::

    FAIL mseg_tile shift SS     arcs off by a constant, of the source constraints missing: 1, others: 0, such as scan_out_gate_0 B Y constant B=1

Run by hand on a copy of the tile's shift file with a misspelt reference pin, the OpenSTA script
failed with the reader's three messages (``Warning 363`` twice and ``Error 130``). The four
damaged copies of the first record were not read again.

``flow/handoff_sdc.tcl`` and both check scripts take ``LEVEL_BUILD`` for the folder of a level's
routed files, so ``make check-handoff-eco1`` checks ``build/mseg_eco1/handoff/mseg_*.sdc``, written
from the ECO top's layout with the top's constraints. On a copy of the release 1.0 top in
``build/mseg_eco1`` it passed every item with the figures of ``build/mseg``, and the files differ
from those only in their first line. That target is not part of ``make own-checks`` until the
ECO top is routed.

The whole ``make check-handoff`` took about 3 min 40 s, most of it in the eight OpenSTA sessions
of the top (about 26 s each). TT was not read. OpenSTA puts the worst output paths about 24 ps
above the layout tool in the tile and 30 to 52 ps above it at the top, in both modes and in the
unchanged functional files too. The cause is given in the next section.

OpenSTA and the output budgets
------------------------------

The gap comes from the clock edge that each tool takes at the reference pin. Every file was read
again at SS and FF in the layout tool and in OpenSTA 3.1.0 with the routed netlist,
``6_final.spef`` and the Liberty of the check, and the worst path to an output was reported in
both with ``report_checks -to [all_outputs] -format full_clock_expanded -fields {slew cap
input_pins fanout}``. The tile's functional file and shift file at SS were also read in OpenROAD
26Q2, which gave OpenSTA's figures. The two tools pick the same worst endpoints, and their data
arrivals agree to within 0.3 ps, so the port load, the driving cell, the output pin capacitance
and the wire parasitics of the output nets are not the cause (the last buffer of ``east_rst_n``
drives 5.66 fF in both). Neither file sets a clock latency, and both tools propagate the clock
through the same tree. Only the required time differs.

In an output check the reference pin's clock stands in for the clock of the external register,
so it is the capture clock. For setup the layout tool takes its early arrival, as for any
capture clock, and then gives back the pessimism of the part of the tree that it shares with
the launching register. OpenSTA takes the late arrival, the same side as the data path, and
then has nothing to give back because both clock paths are late. For hold the sides swap. The
end of the tile's worst setup path, functional file at SS, in each tool::

    layout tool
                 26.39    1.62 1144.29 ^ rotate_hypothesis[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        -30.00 1114.29   clock uncertainty
                          7.06 1121.35   clock reconvergence pessimism
                       -600.00  521.35   output external delay
                               -408.03   data arrival time
                                113.32   slack (MET)

    OpenSTA
                 31.06    2.19 1175.70 ^ rotate_hypothesis[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        -30.00 1145.70   clock uncertainty
                          0.00 1145.70   clock reconvergence pessimism
                       -600.00  545.70   output external delay
                               -408.03   data arrival time
                                137.66   slack (MET)

The clock reaches the pin at 144.3 ps early and at 175.7 ps late. The derates of 0.95 and 1.05
make part of that 31.4 ps spread, and the cells' pin capacitance ranges in the Liberty the rest,
since the early path sees the low end (1.72 fF against 2.26 fF at a ``BUFx12f`` input, for
example). Less the layout tool's credit of 7.1 ps, that is the 24.3 ps gap. The hold path to
``east_payload[80]`` is the mirror image, with the pin at 175.69 ps and a credit of -7.06 ps in
the layout tool against 144.35 and 0.00 ps in OpenSTA. The input paths agree because there the
reference pin launches the data, and a launch clock is late for setup and early for hold in both
tools. Neither tool gives a credit on the inputs.

Every worst output path follows the same sum, the spread at the reference pin less the layout
tool's credit for that path (the shift mode's hold paths are those of the functional mode):

=========  =====  ======  =====  ====================  ====================  ======  ======  ======
level      mode   corner  check  endpoint              slack, layout tool /  gap     spread  credit
                                                       OpenSTA (ps)          (ps)    (ps)    (ps)
=========  =====  ======  =====  ====================  ====================  ======  ======  ======
mseg_tile  func   SS      setup  ``east_rst_n``        +113.3 / +137.7       24.3    31.4    7.1
mseg_tile  func   SS      hold   ``east_payload[80]``  +166.7 / +191.0       24.3    31.4    7.1
mseg_tile  func   FF      setup  ``east_rst_n``        +236.8 / +248.9       12.1    15.5    3.3
mseg_tile  func   FF      hold   ``east_payload[80]``  +125.9 / +138.0       12.2    15.5    3.3
mseg_tile  shift  SS      setup  ``east_scan_out[3]``  +4149.6 / +4177.1     27.6    31.4    3.8
mseg_tile  shift  FF      setup  ``east_scan_out[3]``  +4269.8 / +4283.0     13.2    15.5    2.0
mseg       func   SS      setup  ``in_ready``          +170.2 / +202.4       32.2    56.9    24.8
mseg       func   SS      hold   ``scan_out[1]``       +63.6 / +115.4        51.8    56.9    5.0
mseg       func   FF      setup  ``in_ready``          +342.4 / +359.2       16.8    32.5    15.7
mseg       func   FF      hold   ``out_data[19]``      +28.7 / +59.0         30.3    32.5    2.3
mseg       shift  SS      setup  ``in_ready``          +9170.2 / +9202.4     32.2    56.9    24.8
mseg       shift  FF      setup  ``in_ready``          +9342.4 / +9359.2     16.8    32.5    15.7
=========  =====  ======  =====  ====================  ====================  ======  ======  ======

The top's figures are those of the layout after the SRAM pin margins, with its reference pin
``u_sequencer.record[1][158]$_DFF_P_/CLK``. The files were written afresh from copies of the
routed tile and top in a scratch folder, because the shift files in the build folder were
still of the old form, with the port held at 1. The functional files written there equal those
of the build folder but for the first line.

The layout tool's reading is the right one. An output delay with ``-reference_pin`` is counted
from the clock's arrival at that pin, which then plays the external register's clock, and a
capture clock is taken early for setup and late for hold, with the shared part of the tree given
back. The check found the layout tool's slacks equal to those of the source constraints, 0.000
ps apart. OpenSTA pairs the pin's arrival with the data path's own side, which suits an input
delay but not an output delay. Its output slacks are therefore optimistic, by 12 to 28 ps in the
tile and 17 to 52 ps at the top, for setup and hold alike. Its input slacks can be used as they
are.

Until the files changed (Output delays from the ideal edge, below), an integrator who read them
in OpenSTA had to take the output slacks from the layout tool's figures above, or subtract the reference pin's spread (``arrival_max_rise`` less
``arrival_min_rise`` of the pin, from ``get_property``) from OpenSTA's. In OpenSTA that spread
is 31.4 ps at SS and 15.5 ps at FF in the tile, and 57.0 and 32.5 ps at the top. The result
stays below the layout tool's figure by the credit, 2 to 25 ps. In OpenSTA 3.1.0 the pin's
arrival must be asked for after a report, because the query crashed the tool while the timing
was not yet updated.

In the shift files OpenSTA's ``check_setup -unconstrained_endpoints`` lists 13 endpoints in the
tile, ``east_scan_en`` and the SE pins of the 12 clock gates. Each of them has the scan enable
port as its only startpoint (``get_fanin -startpoints_only``), and the false path from that port
leaves them without a path. The source constraints hold the same pins at 1, so nothing is timed
to them there either. In the layout tool the tile's source constraints gave no unconstrained
endpoint and no path to any of the 13, and the hand-off shift file gave the same 13 as OpenSTA.
The clock gates' enable checks are timed with the hand-off file in OpenSTA, at the layout tool's
slacks with the source constraints to within 1 ps. The hand-off file therefore leaves
untimed nothing that the source constraints time. At the top OpenSTA lists 88, the SE pins of
the top's 85 clock gates, which also start at ``scan_en`` alone, and the first stages of the
three reset synchronizers. The layout tool leaves those three unconstrained with the source
constraints too, along with five unconnected bits of ``in_data`` (119 to 123).

TT was not read, and the endpoints were listed at SS alone.

Output delays from the ideal edge
---------------------------------

A delivered file should need no correction by hand, so the output delays no longer name the
reference pin. ``flow/handoff_sdc.tcl`` now writes one file for each level, mode and corner
(``build/LEVEL/handoff/LEVEL_MODE_CORNER.sdc``, SS and FF), and every output delay counts from
the ideal clock edge with the pin's clock latency at that corner taken off the budget. The
latency is the one that the layout tool uses when the pin captures an output: for ``-max`` the
early arrival plus the credit for the tree that the pin shares with the port's register, for
``-min`` the late arrival less that credit. The script reads it from the layout tool's path ends
(``target_clk_delay`` plus ``check_crpr``) on the source constraints, the routed database and its
parasitics, keeps the least value of a port's paths for ``-max`` and the greatest for ``-min``,
and writes one command for each value. The input delays keep the reference pin, since there it
launches the data and both tools take its clock alike. The sign-off's constraints are unchanged.

=========  ======  ====================================  ===============  ===============
level      corner  ports                                 ``-max`` (ps)    ``-min`` (ps)
=========  ======  ====================================  ===============  ===============
mseg_tile  SS      ``east_*``                            151.353          168.627
mseg_tile  SS      ``east_scan_out[*]``, shift files     148.075          171.905
mseg_tile  FF      ``east_*``                            86.519           95.368
mseg_tile  FF      ``east_scan_out[*]``, shift files     85.251           96.636
mseg       SS      ``out_valid``, ``out_data``,          322.669          369.638
                   ``scan_out``
mseg       SS      ``in_ready``                          342.529          349.777
mseg       FF      ``out_valid``, ``out_data``,          202.076          230.034
                   ``scan_out``
mseg       FF      ``in_ready``                          215.467          216.644
=========  ======  ====================================  ===============  ===============

The tile's functional file at SS, for example, now has::

    set_output_delay -clock clk -max 448.647 [get_ports east_*]
    set_output_delay -clock clk -min -73.627 [get_ports east_*]

The scan outputs of the tile leave through lockup latches, whose clock shares less of the tree
with the pin, so the shift files give them commands of their own. Values are written to 1 fs,
and the top's shift files differ from its functional files by that last digit in two places.

``make check-handoff`` now reads the per-corner files, and its OpenSTA part compares the worst
setup and hold slack of every port with the layout tool's on the source constraints, which the
reference session writes to ``ports_LEVEL_MODE_CORNER.txt``. It fails where an output reads more
than 1 ps better in OpenSTA, or where a port that the layout tool times goes untimed. The layout
tool's part compares the written-back output delays without their value and reference pin,
since the slacks hold those. Inputs that read more than 1 ps better are listed in a ``note``
line.

The release 1.1 databases were copied into a build folder (the tile as ``build/mseg_tile``, the
ECO 1 top as ``build/mseg``). With the release's files, copied once for each corner into
``build/own_checks/handoff_rel11``, ``HANDOFF_SDC_DIR=build/own_checks/handoff_rel11 make
check-handoff`` at commit 570d66a passed the layout tool's part and exited 2 in OpenSTA's::

    FAIL mseg_tile func SS      216 output checks read more than 1.0 ps better than in the layout tool; largest gains: setup out +24.4 ps (east_inlier[0]), hold out +24.3 ps (east_rst_n), setup in +0.1 ps (west_payload[21]), hold in +0.1 ps (west_payload[57])
         east_inlier[0] setup +194.0 against +169.7 ps
    FAIL mseg func SS           140 output checks read more than 1.0 ps better than in the layout tool; largest gains: setup out +52.2 ps (out_valid), hold out +51.9 ps (scan_out[3]), setup in +0.3 ps (in_data[125]), hold in +9.9 ps (in_data[7])
         out_valid setup +383.0 against +330.8 ps

Every one of the eight level, mode and corner sessions failed the same way. With the files that
the generator wrote from the same databases, ``make check-handoff`` at the same commit passed::

    pass mseg_tile func SS      same 687 commands as the source constraints, written back
    pass mseg_tile func SS      setup +2.9 (in +2.9, out +113.3), hold +24.7 (in +100.7, out +166.7) ps, within 0.000 ps of the source constraints
    ...
    check_handoff_sdc: all passed
    pass mseg_tile func SS      of 438 port checks, no output reads more than 1.0 ps better than in the layout tool; largest gains: setup out +0.0 ps (east_inlier[0]), hold out +0.0 ps (east_rst_n), setup in +0.1 ps (west_payload[21]), hold in +0.1 ps (west_payload[57])
    pass mseg func SS           of 409 port checks, no output reads more than 1.0 ps better than in the layout tool; largest gains: setup out +0.2 ps (out_valid), hold out -0.1 ps (scan_out[3]), setup in +0.3 ps (in_data[125]), hold in +9.9 ps (in_data[7])
    note mseg func SS           3 input checks read more than 1.0 ps better than in the layout tool
         in_data[7] hold +68.6 against +58.7 ps

Worst output slack, setup and hold, in each reader (ps). The layout tool read the old and the
new files alike, within 0.000 ps of the source constraints.

=========  =====  ======  =====================  =====================  =====================
level      mode   corner  layout tool            OpenSTA, old files     OpenSTA, new files
=========  =====  ======  =====================  =====================  =====================
mseg_tile  func   SS      +113.3 / +166.7        +137.7 / +191.0        +113.3 / +166.7
mseg_tile  func   FF      +236.8 / +125.9        +248.9 / +138.0        +236.7 / +125.9
mseg_tile  shift  SS      +4149.6 / +166.7       +4177.1 / +191.0       +4149.5 / +166.7
mseg_tile  shift  FF      +4269.8 / +125.9       +4283.0 / +138.0       +4269.6 / +125.9
mseg       func   SS      +170.2 / +63.5         +202.4 / +115.3        +170.3 / +63.3
mseg       func   FF      +342.3 / +28.7         +359.1 / +59.0         +342.3 / +28.7
mseg       shift  SS      +9170.2 / +63.5        +9202.4 / +115.3       +9170.3 / +63.3
mseg       shift  FF      +9342.3 / +28.7        +9359.1 / +59.0        +9342.3 / +28.7
=========  =====  ======  =====================  =====================  =====================

Three inputs of the top, ``in_data[3]``, ``[7]`` and ``[8]``, read hold 4.3 to 9.9 ps better in
OpenSTA with the old files and the new alike. Their paths end in an ``AO332x1_ASAP7_75t_SL``,
whose A2 to Y arcs depend on the other inputs' states, and the two tools take different arcs
(16.8 ps in the layout tool, 25.0 ps in OpenSTA for ``in_data[7]`` at SS, with a library hold
time of 11.9 against 10.3 ps). The launch edge and the input delay were the same in both tools,
so the constraints are not the cause, and the layout tool's figure is the one to use. Every
other input was within 0.3 ps.

The whole target took about 5 min 35 s with the layout tool on four threads. TT was not read,
and the files were not read in OpenROAD or by the sign-off, whose constraints did not change.
``make check-handoff-eco1`` was not run.

