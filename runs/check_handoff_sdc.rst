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
this.
