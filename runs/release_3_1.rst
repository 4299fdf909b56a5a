Release 3.1 sign-off
====================

Release 3.1 was built once from a fresh clone of the repository into an empty build folder
(``build`` a link to a new folder), at 8 threads, in two steps.

The base
--------

On commit 56622ac::

    make signoff SIGNOFF_FLAGS=--release        1 h 42 min 28 s, exit 0

::

    SIGNOFF PASS mseg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mseg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check_periods: PASS, 0 mismatches
    check_spares mseg_tile: PASS, 0 failures
    check_spares mseg: PASS, 0 failures
    SS scan_shift: PASS        (tile and top)
    FF scan_shift: PASS        (tile and top)
    model_to_flat: all passed

Both reports have ``"release": true``. The own checks printed 162 ``pass`` lines and no ``FAIL``.
The final DEFs of both levels are byte-identical to those of the working build of commit
c1408d6, whose figures runs/spares_base.rst gives, and the release run's figures equal them.

ECO 2
-----

The clone then moved to commit cf2ae26. The commits between add the metal ECO stage, the
case ``draws`` with the mutant proofs, ECO 2's regenerated case and documents, and change none of
the base's inputs: make rebuilt only the patched synthesis and the ECO::

    make eco gds-eco ECO_PATCH=eco/eco2.patch ECO_NAME=eco2                         3 min 2 s
    make signoff-eco ECO_PATCH=eco/eco2.patch ECO_NAME=eco2 SIGNOFF_FLAGS=--release 42 min 20 s, exit 0
    make own-checks-eco ECO_PATCH=eco/eco2.patch ECO_NAME=eco2                      34 min 45 s, exit 0
    make handoff                                                                    29 s, exit 0

::

    SIGNOFF PASS mseg_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    frozen: base_layers, ports, pins, pin_order, outline, clock_tree 0 changes;
            cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 117
    figures: setup +18.4 ps at SS, hold +13.6 ps at FF, shift setup +433.4 ps, 56.78 mW, IR 0.92%
    check_spares mseg: PASS, 0 failures   (62 used spares stand where they stood in the base)
    SS scan_shift: PASS   FF scan_shift: PASS
    model_to_flat: all passed

The report has ``"release": true``, and the ECO's own checks printed 158 ``pass`` lines and no
``FAIL``. The stage gave the same result as the working build of its last commit: 62 spares in 10
islands, 117 nets, new shapes on M2, M3, V1 and V2, and no design-rule marker. The tile's GDS,
LEF and Liberty in ECO 2's top are the base's files. ``make handoff`` listed the files in the
release notes (Release 3.1, Delivered views).

The first attempt at the ECO's sign-off in this clone stopped when the disk filled: its ir,
drc and mutants checks ended in errors (``No space left on device``), and ``make
own-checks-eco`` failed at its hand-off check for the same reason. Old build folders were
removed, and both were run again from the start with the results above.

The base's release run did not play the case ``draws``, which landed after commit 56622ac. On
the final sources, ``signoff run signoff/mseg.toml --only lock,design,bench,coverage,mutants``
(not a release run, since ``--release`` runs every check) passed with every bench run, lines
100%, branches 99.41%, and mutants 27 of 30 and 17 of 20 (8 min 48 s).

ECO 2's rows in runs/signoff.csv come from a ``--record`` run on the layout of an earlier mapping
(commit 53c260d's stage, setup +5.1 ps, which failed electrical on five spare inputs). The release
run's record check compared the final layout with them and passed all 17 items, the setup slack
of +18.4 ps lying within 2% of the period of the recorded one. The rows were not written again.
