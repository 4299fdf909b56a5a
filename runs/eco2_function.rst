ECO 2 function
==============

ECO 2 (release 3.1) sets header bit 54 when the frame's packet error count is not zero and bit
53 when its detected count is not zero (Interface, section Header error flags). Its patch is
``eco/eco2.patch`` of commit ad13431. The RTL change is in ``mseg_sequencer`` alone: two wires,
``packet_error_flag = packet_errors != 0`` and ``detected_flag = detected_count != 0``, go into
the header's concatenation where the sequencer forms the header beat, in place of two constant
zeros. No register is added. Release 3.0's routed netlist already has
``u_sequencer.beat_data[53]$_DFFE_PP_``, ``[54]`` and ``[55]`` as scan flops (SDFHx1), because
record and label beats use those bits, and so does the base layout with spare islands. The
counts are ``u_point_store.detected_count[15:0]`` and ``u_stream_in.packet_errors[15:0]``
(``$_DFF_P_``, SDFHx1, read from QN).

Gates
-----

Synthesis of the patched copy (``make synth-eco ECO_PATCH=eco/eco2.patch ECO_NAME=eco2``, with
the tile views of the main build) gave 40,805 cells and 11,799 registers, against 40,669 and
11,799 for release 3.0's RTL. For each flag it builds the zero test of 16 QN outputs from two
AND4 and two AND5 cells and one AO21, and remaps the bit's data multiplexer (OA331, OA332 and an
inverter in place of the release's cells), so 10 cells are new in function and 6 replace
release cells. With the spare kinds, which are two-input cells for this purpose, each 16-bit OR
takes at least 15 gates (a function of 16 inputs needs 15 two-input gates), and joining it to
the bit's multiplexer in the header cycle takes two or three more. The ECO therefore needs
about 34 to 36 spare cells. These are estimates from the cone, not from a mapped ECO.

``flow/eco_cones.py`` gets this cone wrong. On the two syntheses it reported ``2 changed, 6
cells copied`` and no count bit among the plan's inputs. Its key for the patched multiplexer
term that holds the zero test equals the key of release net ``_14211_`` (sequencer phase and
credits) on all 4,096 random vectors, because the zero test of 16 random register values is
true in only 117 of them and never where the two terms differ. An ECO built from that plan
would leave the flags at zero, and only equivalence or the gate-level bench would see it.

Bench
-----

``signoff run signoff/mseg_eco2.toml --only lock,design,bench,coverage,mutants`` on the patched
copy, in the CI run of commit 9d94489:

==========================  =========================  =========================
figure                      release 3.0 (main's CI)    ECO 2 patched copy
==========================  =========================  =========================
bench runs                  12 of 12 pass              12 of 12 pass
RTL simulation, all runs    13.9 s                     18.3 s
lines, branches             100%, 99.41%               100%, 99.51%
mutants, all                26 of 30                   26 of 30
mutants, control            17 of 20                   17 of 20
==========================  =========================  =========================

The draw and the survivors (6, 10, 24, 30, 90, 94 and 103) are the same as the top's. The
``packets`` run, which plays ``error_flags`` after its own case, took 472,899 cycles and compared
35 headers with their status 0: 3 with only bit 53, 7 with only bit 54, 17 with both and 8 with
neither. In all twelve runs 110 headers were compared.

The same bench on release 3.0's RTL (a copy of ``designs/mseg_eco2.json`` with ``rtl/`` as its
files, ``--only design,bench``) fails 5 of the 12 runs: ``inject``, ``packets``, ``reset_alone``,
``reset_traffic`` and ``unsampleable``. The runs without errors in any frame pass. Each failing
run has both the model comparison and the new check, for example::

    ERROR at cycle 18044 (15048000): output beat 0 of segment 0 is a500005000000002, expected a540005000000002
    ERROR at cycle 18065 (15066000): header bit 54 is 0, but status 0 reports 12 packet errors
    ERROR at cycle 74763 (62352000): header bit 53 is 0, but status 0 reports 58 detected words

Count bits and margins
----------------------

``make eco2-flag-bits ECO_PATCH=eco/eco2.patch ECO_NAME=eco2`` ran the ``packets`` run with
``error_flags`` on 32 copies of the patched sequencer, each with one bit of one count left out
of its flag. All 32 failed and the patched sequencer passed (``flag_bits: 32 copies, 0 wrong``,
49 s). With ``FLAG_BITS_CASE=packets``, the release's own case, 31 copies passed and the target
failed, so the new case is what reaches the count bits.

``make eco2-flag-margins ECO_PATCH=eco/eco2.patch ECO_NAME=eco2`` ran the twelve runs with the
monitor and passed::

    eco2-flag-margins: 12 runs; least edges from the last count to the header 13, from the last detected word 82, from a clear to the next count 13

With ``FLAG_SEQUENCER`` naming a copy whose sequencer also sets ``count_clear`` with the header,
five runs failed with monitor faults (``a count changed at edge 74750, after the header and
before status 0``) and the target failed.

CI
--

The full CI script in a fresh clone of commit 9d94489 passed 15 of 15 steps in 19 min 59 s,
with the machine's load average near 14 from other work. The ECO steps took 0 s (patched copy)
and 398 s (function), so the rest took 13 min 21 s at that load. The ECO's function step runs
the same mutants as the top's and costs about as much (382 s for the top in the same run).
Without its mutants the step would take about 70 s.

Not checked
-----------

No gate-level run of the patched synthesis or of an ECO netlist was made, and no equivalence
check: both belong to the ECO's layout stage. That the counts stand still between the header
and status 0 rests on the reasoning of the interface notes and on the monitor's runs, not on a
proof. The whole case set was regenerated from the patched model, and every file but the
headers of six cases and the new case came out byte for byte as before.

The case ``draws`` later joined main's generator, and ECO 2's patch was made again on top of it
(commit cf2ae26). ``error_flags`` now follows ``draws`` in the generator's table, so ``draws``
keeps its random stream in the patched copy and ``error_flags`` is generated from a new seed: the
same 34 frames with other random values. Its run checks the same things, and on the patched copy
``signoff run signoff/mseg_eco2.toml --only lock,design,bench,coverage,mutants`` passed again
(every bench run, lines 100%, branches 99.51%, mutants 26 of 30 and 17 of 20), and
``make eco2-flag-bits`` gave ``flag_bits: 32 copies, 0 wrong``. The RTL hunk is unchanged.
