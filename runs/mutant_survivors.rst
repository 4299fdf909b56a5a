Survivors of the top's mutant check
===================================

The top's mutant check of release 3.0 (the release sign-off of commit 323c51c) caught 26 of 30
mutants over all modules and 17 of 20 in control logic. It left seven survivors: 6, 10, 24 and
30 of the first draw, and 90, 94 and 103 of the control draw. The README gave a reason for each,
but no run stood behind the reasons. We now either kill a survivor with a better case of the
top-level bench, or prove on the unit that holds it that its outputs stay equal to the
original's. One survivor is killed, five are proved, three of them within a stated limit, and
one stays open.

How the proofs work
-------------------

``make mutant-proofs`` runs ``scripts/mutant_proof.py`` on the entries of
``tb/mutants/survivors.toml``. Each entry writes the mutant as one text edit of one RTL file,
taken from the change that ``mutants/mutants.csv`` of the sign-off run prints. Yosys elaborates
the unit twice, from ``rtl/`` and from the edited copy, and maps memories to flip-flops. Every
flip-flop behind a clock gate cell is moved onto the free-running clock with the gate's
``ENA | SE`` as a hold multiplexer, which is what the cell's latch passes at a rising edge. A
unit that spans several instances (mutant 24) is cut out of the flat top, and every bit that
crosses the cut becomes a port, so the SRAM pins and the beat into tile 0 are compared too.

The two copies are paired. A register of the mutated copy that has a namesake in the original
reads the original's value, and its next value is compared with the original's next value.
Only the registers that the entry lists as unshared are kept in two copies. If the outputs and
those next values are equal in every reachable state, then from equal starts the registers of
the whole copies stay equal, so the outputs do too. The pairing keeps the proofs small, since
the solver does not have to find thousands of register equalities by itself.

A harness drives both copies with the same inputs. Every register starts at 0, the unit's reset
is held for the first 16 cycles and is free afterwards, so resets of any length can fall in any
cycle, and the scan enable is held at 0 as in the functional mode. An output is compared in
every cycle unless the entry qualifies it by a valid signal. ABC then proves that no compared
signal ever differs, with ``pdr``, or with ``bmc3`` and ``ind`` to the same depth (k-induction).
A run passes only on ABC's proved line, or on ``ind``'s line after ``bmc3`` has cleared as many
frames. A counterexample, an undecided engine, a time-out or a tool that failed makes the target
fail. On a counterexample the script replays ABC's trace in Yosys and names the signals that
differ. ``make mutant-proofs MUTANTS=N`` reruns one entry.

Results
-------

=======  =================  ==========================================  ==========================
mutant   unit               edit                                        result
=======  =================  ==========================================  ==========================
10       sampler            bit 14 of ``product[0]`` stuck at 0 in      killed by the case
                            ``pair_low`` (``mseg_sampler.v:129``)       ``draws``
24       sequencer and      the match of ``ISSUE_IDLE`` stuck at 0 for  proved, 13.4 s
         point store        ``issue_index`` (``mseg_sequencer.v:446``)
30       SVD unit           the reset of ``u_z`` lost                   proved, 18.8 s
                            (``mseg_svd.v:1465``)
90       SVD divider        ``start`` inverted for ``leading_top``      proved while every long
                            (``mseg_svd_divider.v:73``)                 dividend is below 2^38,
                                                                        1.6 s
94       tile               stage 6's gate enable stuck at 1 in tile 1  proved for beats with
                            (``mseg_clock_gate.v:12``)                  ``east_valid`` high, 26.4 s
103      SVD divider        ``first_step`` inverted                     proved for what the SVD
                            (``mseg_svd_divider.v:22``)                 unit reads, 551.3 s
6        triad solver       ``force_open`` stuck at 0 in the gate of    open
                            vector slot 10 (``mseg_clock_gate.v:12``)
=======  =================  ==========================================  ==========================

``signoff run signoff/mseg.toml --only design,bench,mutants -j 3`` on commit 452a720, against
the release run:

====================  ===========  ==================
draw                  release 3.0  with ``draws``
====================  ===========  ==================
all modules (bar 26)  26 of 30     27 of 30
control (bar 14)      17 of 20     17 of 20
====================  ===========  ==================

The sign-off's own proof still lists 6, 24, 30, 90, 94 and 103 as survivors, because it works on
the whole top and gives up after about a minute. The proofs here do not change its count.

Mutant 10 and the case ``draws``
--------------------------------

The sampler scales a draw to the point count from four 4 x 12 partial products. The lowest one,
``(lfsr & 0xF) * N``, reaches bit 14 only when N is over 1,092, and every case of the bench has
fewer points or finds its objects whichever point a draw lands on. A draw that lost that bit
could take the point before. ``model/gen_cases.py`` now writes the case ``draws``: one frame of
1,100 points with objects of 30%, 20% and 10% of them, one round and one object, and a seed at
which the model gives another result when every draw loses that bit. The generator searches the
seed with a copy of the draw (``ShortDraw``) and writes the model's own output. The
``unsampleable`` run plays the case after its own (``+test=unsampleable +case=unsampleable,draws``),
because the bench allows twelve runs and all twelve are taken.

Applied by hand to a copy of the RTL, the mutant fails that run with
``output beat 1 of segment 1 is d3d3ed9f5111b3c8, expected e3d3ed8f5011b3c8``, and the original
passes it. In the sign-off run it is caught by the same run. That run grows from 86,319 to
104,791 cycles, about 1 s in Verilator. Regenerating every case left every existing file of
``tests/cases`` unchanged.

CI's function step of the top (``--only design,bench,coverage,mutants``) was timed at ``-j 3``
on commit c451fd8 and on commit 452a720, one after the other on the same busy machine:

==============  ============  ============
check           c451fd8       452a720
==============  ============  ============
bench           66.1 s        64.5 s
coverage        70.9 s        66.5 s
mutants         736.0 s       675.5 s
whole step      737.8 s       677.0 s
==============  ============  ============

The new case adds about a second to each run of ``unsampleable``, which is less than the
machine's load moved the figures, so CI's time stays as it was.

The proofs one by one
---------------------

**24.** In idle, the mutant loads ``point_index`` into ``issue_index`` while ``issue_valid`` is
low. The point store takes ``issue_index`` only with ``issue_valid``, except for the three
nibble registers behind it, which pick the label of the issued point. The first pairing failed
on ``issue_nibble_1`` and then on ``issue_assigned``, and with those unshared the proof passed.
The stale index reaches the excluded flag, but no crossing signal: the beat into tile 0, the
SRAM pins and all other signals of the cut are equal in every cycle.

**30.** Without its reset, ``u_z`` keeps its last microword field through a reset, and the
launch fetches microword 0 before anything reads it. The README called this mutant a microword
held in reset. The mutated multiplexer in ``mutants.csv`` shows the reset condition stuck at
not-in-reset for ``u_z`` alone, so it is a lost reset.

**90.** The mutant loads ``leading_top`` in every cycle but the start, from the dividend of that
cycle. ``leading_top`` is the dividend's bits 39 and 38 in long mode and 0 in short mode, so the
mutant can act only through a long-mode dividend of 2^38 or more, and the harness drives the
long-mode dividend below 2^38. That is the input that the README names: the long division's
dividend is the magnitude of the translation numerator ``1024 Sq_r - sum_c R[r][c] Sp_c``. With
the bound loosened to 2^39, or removed, the same harness fails with
``differs in cycle 17: overflow[0]``. With Sq and Sp of at most 2,048 x 2^15 and a rotation row
of norm 1,024, the numerator stays below about 2^37.5. That bound is our reasoning and is not
proved, and neither is the claim that the unit's ``xr`` stays below 2^38 in the cycle before a
long start.

**94.** With the gate of stage 6 always open, the stage takes stage 5 in every cycle. The strict
comparison of every output in every cycle fails with ``differs in cycle 20: east_inlier``. After
a reset is released for a cycle and asserted again, the reset's forced clocks shift the
different stage 6 out through stages 7 and 8, while ``east_valid`` is low. With ``east_kind``,
``east_payload`` and ``east_inlier`` compared only while ``east_valid`` is high, and stages 6
to 8 unshared, k-induction to depth 12 proves the tile equal. ``east_valid``, ``east_rst_n``,
``east_scan_en`` and ``east_scan_out`` are compared in every cycle. Whether a beat with
``east_valid`` low can reach an output of the top, through the next tiles and the collector,
is not proved.

**103.** The inverted ``first_step`` makes ``too_wide`` follow the remainder in every cycle but
the first step, so the divider's ``overflow`` does change. The SVD unit reads it in one place,
the translation entry, which it writes when a long division is done. The harness
``tb/mutants/svd_translation_unit.v`` compares ``busy`` and the quotient in every cycle, and
``overflow | quotient > 32767`` from the end of a long division to the next start. The entry
depends on the flag through that term alone, since a quotient of 32,768 gives 16'h8000 for a
negative entry with or without saturation. ``pdr`` did not finish in 10 minutes, and plain
k-induction failed on states that no run reaches (``first_step`` high while idle). The entry
therefore adds two invariants of the original, proved in the same run: ``first_step`` is high
only while busy, and at the end of a long division ``leading_top | remainder >= divisor`` agrees
with ``too_wide`` once a quotient over 32,767 is ORed in. With them, ``bmc3`` and ``ind`` to
depth 40 pass (depth 34 is the least that closes). That the SVD unit reads the flag nowhere
else was read from ``mseg_svd.v`` and is not proved.

**6.** The mutated gate does not open for vector slot 10 during a reset, so the slot keeps its
value where the original loads whatever ``vector_data`` holds. In a first run the unshared
pattern missed the slot, since a bracket counts as a character class in a shell pattern, and
``pdr`` gave no answer in 25 minutes, although ``bmc3`` shows the shared slot differing in
cycle 5. The script now takes brackets literally. With the slot unshared, ``bmc3`` finds a
difference in cycle 46 (``make mutant-proofs MUTANTS=6``): a reset in mid-solve forces the
select and operand registers open, and the slot's differing value reaches
``u_multiply_accumulate.held_a``. Both copies hold garbage there after the reset, and the next
solve should write it before it reads it. With the multiply-accumulate unit and the compare
registers behind it unshared as well, ``bmc3`` found no difference within its limit of 25
minutes but did not finish 100 cycles, and ``pdr`` was stopped at frame 4 after 15 minutes.
A ``bmc3`` of the two whole copies, every output compared in every cycle, did not finish 70
cycles in 40 minutes, so we do not know whether the solver's ``rotation`` and ``translation``
take the stale value in the reset's forced clocks, where the sequencer would not read them
before the next ``done``. Closing the proof would need invariants that tie the stale values to
the solver's step, which we did not write. The mutant stays a survivor.

Checks of the check
-------------------

``make mutant-proofs MUTANTS=19`` runs the harness of 90 on mutant 19 (``leading_top`` stuck at
1), which the ``thresholds`` run catches, and fails::

    FAIL mutant 19   svd_divider_unit               2.2 s  differs in cycle 17: overflow[0]
    mutant-proofs: 0 passed, 1 failed

``make mutant-proofs MUTANTS=101`` takes mutant 101, the enable of the sampler's
``u_slot3_gate`` inverted, which the ``thresholds`` run also catches. It fails with
``differs in cycle 16: point3[0], ...``, in the first cycle after the reset, which shows that a
register behind a clock gate follows the gate's enable in the proofs. The runs of 90 with a
loosened bound and of 94 with the strict comparison fail the same way.

``make mutant-proofs`` on commit 8859afe:

.. code-block:: text

    pass mutant 24   u_sequencer,u_point_store     13.4 s  proved (5327 register bits shared, 21 in two copies)
    pass mutant 30   mseg_svd                      18.8 s  proved (2221 register bits shared, 3 in two copies)
    pass mutant 90   svd_divider_unit               1.6 s  proved (86 register bits shared, 1 in two copies)
    pass mutant 94   mseg_tile                     26.4 s  proved (1585 register bits shared, 495 in two copies)
    pass mutant 103  svd_translation_unit         551.3 s  proved (87 register bits shared, 1 in two copies)
    mutant-proofs: 5 passed, 0 failed

What was not checked
--------------------

The proofs start both copies from all zeros, since ABC takes every register from 0, so another
power-up state, equal in both copies, is not covered. The scan enable is 0 in all of them. Each
unit's inputs are free except for the bound of 90 and the divider's datapath gate, which the
divider harnesses open in every cycle of a division as the SVD unit does. The proofs are not
part of CI, because 103 alone takes about 8 minutes. Mutant 6 stays open. The use of 94's beats
with ``east_valid`` low downstream, the bound behind 90 and the single read behind 103 rest on
reading the RTL.
