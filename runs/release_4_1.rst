Release 4.1 layout and sign-off
===============================

Release 4.1 takes the two RTL mends (runs/svd_normalization.rst, runs/reset_port_close.rst)
into both tops. The tile's RTL did not change, and its layout rebuilt from an empty folder has
release 4.0's DEF checksum.

First layout of the new RTL
---------------------------

Both tops were built from the RTL of commit c7d5ace with the flow of release 4.0, and the
timing groups of sign-off (``--only timing,crossings``) passed on both:

==========================  ===================  ===================
figure                      5:1 top              compact top
==========================  ===================  ===================
setup at SS / hold at FF    +63.8 / +12.1 ps     +6.8 / +10.3 ps
clock latency / skew, SS    379.3 / 49.9 ps      268.6 / 27.4 ps
port skew                   34.5 ps              10.1 ps
crossings                   3 of 3               3 of 3
==========================  ===================  ===================

The compact's worst setup path was ``in_data[92]`` into ``u_stream_in.beat_data[92]``. That
register stands at (115, 171) um, about 90 um north of its pin at (0, 92) um and beyond the
point macros, and the wire runs around them through eight buffers (250 ps at SS), as on release
4.0's layout, where the register stood at (113, 163) um.

The 5:1 top's floorplan check (``make check-top``, also a step of CI) failed on the placed
database::

    FAIL bays  11889 named cells, furthest 31.7 um out of its bay, 1 beyond 22 um or without a region
               {u_stream_out.u_port_reset_sync.first_stage$_DFF_P_ 31.7 um out of output}

With the stream input closed by the central synchronizer, ``rst_n`` has one first stage at each
end of the die. After global placement the east first stage stood in the output bay at
x = 851.0 um, and on the placement's estimate its wire read -210.6 ps against the 833 ps bound
(ten slew buffers, 1,002 ps). Setup repair then moved the flop to x = 819.3 um instead of
buffering the wire, although the routed wire keeps over 400 ps of slack. Release 4.0 had three
first stages on the net, and repair left the east one in its bay.

Fix
---

Commit cae01cf holds the output port's reset synchronizer FIRM through setup repair, as the
long-wire stages already were (``held_registers`` in the top's settings, which the compact
sources). Both floorplan checks then passed, and the flow's final timing read:

==========================================  ===================  ===================
figure                                      5:1 top              compact top
==========================================  ===================  ===================
setup at SS / hold at FF, func              +60.6 / +9.6 ps      +23.2 / +10.9 ps
shift setup at SS                           +421.5 ps            +395.8 ps
``rst_n`` to the east first stage           +421.5 ps            +395.8 ps
DRC markers, antenna violations, overflow   0, 0, 0              0, 0, 0
==========================================  ===================  ===================

The compact's layout changed with the hold as well, and its worst setup is +26.6 ps at
sign-off (below), with the stream input registers where they were. Nothing was changed for the
input paths themselves.

Record
------

``make record`` first failed on the empty build: the tops' power reads the tile's whole sign-off
report (``build/signoff_runs/tile_full/report.json``), which only ``make signoff`` had written::

    ERROR power        0 of 1 items passed, 358 s
            error run: macro.report: there is no file build/signoff_runs/tile_full/report.json

Commit cc70595 makes ``make record`` run the tile's whole sign-off into that folder. The records
were then taken on the working build of commit cae01cf (the tile's whole sign-off: SIGNOFF PASS,
27 passed), and runs/signoff_layouts.sha256 holds the three DEF checksums:

=====================  ===================  ===================  ===================
figure                 tile                 5:1 top              compact top
=====================  ===================  ===================  ===================
setup / hold           +52.7 / +7.8 ps      +67.5 / +9.1 ps      +26.6 / +10.9 ps
power at TT            2.906 mW             57.42 mW             56.09 mW
routed cell area       1,751.5 um2          8,266.5 um2          8,943.3 um2
wire                   41,563 um            475,497 um           419,448 um
synthesized cells      9,745                40,844               40,844
=====================  ===================  ===================  ===================

The tile's wire is 41,563 um in this sign-off command (1.6d) and 41,399 um in release 4.0's
record, on the same DEF.

The own checks of both tops on that build passed (159 and 149 ``pass`` lines, no ``FAIL``):
insertion and skew at SS 383.1 / 37.0 ps (5:1) and 297.6 / 52.8 ps (compact), SLVT 7.2% and
7.6%, model against flat within 7.6 and 7.8 ps, SRAM pins at least 329.2 / 35.0 ps and
199.6 / 30.3 ps, scan shift at SS and FF on every chain.

The 5:1 top's tree is deeper than release 4.0's. At the tree step it has 806 buffers against 791,
37,466 um of clock wire against 35,480, and a latency of 419.7 to 439.4 ps against 373.4 to
395.3 ps, and the routed insertion at SS is 383.1 ps against 350.2 ps. Power rose by 0.48 mW.
The compact's tree is much as before (281.3 to 301.5 ps at the tree step). The cause was not
traced further.

Mutant survivors
----------------

The release run's mutant check on the 5:1 top left the same six survivors as release 4.0's (6,
24 and 30 of the first draw, 90, 94 and 103 of the control draw). ``make mutant-proofs`` on
commit 17cdcd0's RTL proved 24, 30, 90, 94 and 103 again (21.3, 31.5, 2.8, 38.2 and 736.6 s),
and survivor 6 stays open (runs/mutant_survivors.rst).

Release run
-----------

Release 4.1 was built once from a fresh clone of commit 6d21c73 into an empty build folder
(``build`` a link to a new folder, ``HOME`` a new empty folder), at 8 threads:

===================================================  =================  ======================
command                                              time               result
===================================================  =================  ======================
``make signoff SIGNOFF_FLAGS=--release``             3 h 0 min 1 s      exit 0
``make handoff``                                     1 min 42 s         exit 0
===================================================  =================  ======================

The compact's GDS was built by ``make gds-compact`` in the same clone while the 5:1 top's sign-off
ran, so ``make signoff`` found it up to date, and ``make handoff`` ran before the last own checks
ended (it built the compact's hand-off constraints, which those checks read as well)::

    SIGNOFF PASS mseg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mseg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mseg_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SS scan_shift: PASS
    FF scan_shift: PASS
    check_periods: PASS, 0 mismatches
    check_spares mseg_tile: build/mseg_tile/6_final.def, reach 15 um
    check_spares mseg_tile: PASS, 0 failures
    check_spares mseg: build/mseg/6_final.def, reach 30 um
    check_spares mseg: PASS, 0 failures
    check_vt_share: all passed
    top_rtl_1 xcheck: PASS
    top_rtl_2 xcheck: PASS
    top_rtl_3 xcheck: PASS
    tile_netlist_SS xcheck: PASS
    tile_netlist_FF xcheck: PASS
    flat_timing: top 6_final, parasitics at the top extracted from 6_final, in the tiles extracted (build/mseg_tile/6_final.spef)
    flat_timing: clock propagated through the top's tree
    flat_timing: all passed
    model_to_flat: top 6_final with the flat run's netlist and parasitics (build/own_checks/flat_timing), views build/mseg_tile/mseg_tile_{SS,FF}.lib
    model_to_flat: all passed
    check_clock_top: SS, 28683 registers (16728 in the tiles), top 6_final
    check_clock_top: FF, 28683 registers (16728 in the tiles), top 6_final
    check_clock_top: all passed
    SS scan_shift: PASS
    FF scan_shift: PASS
    check_handoff_sdc: all passed
    check_spares mseg_tile: build/mseg_tile/6_final.def, reach 15 um
    check_spares mseg_tile: PASS, 0 failures
    check_spares mseg: build/mseg_compact/6_final.def, reach 30 um
    check_spares mseg: PASS, 0 failures
    check_vt_share: all passed
    flat_timing: top 6_final, parasitics at the top extracted from 6_final, in the tiles extracted (build/mseg_tile/6_final.spef)
    flat_timing: clock propagated through the top's tree
    flat_timing: all passed
    model_to_flat: top 6_final with the flat run's netlist and parasitics (build/own_checks_compact/flat_timing), views build/mseg_tile/mseg_tile_{SS,FF}.lib
    model_to_flat: all passed
    check_clock_top: SS, 28615 registers (16728 in the tiles), top 6_final
    check_clock_top: FF, 28615 registers (16728 in the tiles), top 6_final
    check_clock_top: all passed
    SS scan_shift: PASS
    FF scan_shift: PASS
    check_handoff_sdc: all passed

All three reports have ``"release": true``, and each ``record`` check found every recorded figure
equal to the measured one. The three final DEFs have the checksums of runs/signoff_layouts.sha256
(``sha256sum -c``: OK for all three), and the tile's GDS, LEF, Liberty at SS, TT and FF, netlist
and parasitics equal the main build's and, by the hand-off list, release 4.0's.

==========================================  ===================  ===================
figure (release run)                        5:1 top              compact top
==========================================  ===================  ===================
setup at SS / hold at FF                    +67.5 / +9.1 ps      +26.6 / +10.9 ps
shift setup at SS                           +432.1 ps            +392.3 ps
clock latency / skew (sign-off)             376.0 / 38.7 ps      267.3 / 35.9 ps
port skew                                   13.4 ps              10.9 ps
IR drop, VDD                                0.92%                0.76%
power at TT                                 57.42 mW             56.09 mW
mutants of 30 / of 20                       27 / 17              27 / 17
coverage, lines / branches                  100% / 99.5%         100% / 99.5%
==========================================  ===================  ===================

The tile's run gave setup +52.7 ps, hold +7.8 ps, 2.906 mW, IR drop 0.20%, 29 of 30 and 15 of 20
mutants, as on release 4.0's layout.


CI
--

``bash scripts/ci.sh`` in a fresh clone of commit 6d21c73, with an empty ``HOME`` and build
folder, gave 16 passed and 0 failed in 1,123 s, while the release run shared the machine. On
commit c7d5ace the same script had given 15 passed and 1 failed, the 5:1 top's floorplan check
above.
