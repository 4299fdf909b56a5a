Unit benches in make and CI
===========================

The unit benches in ``tb/unit/`` were run by no make target and no CI step, so a bench could stop
compiling or passing while CI stayed green (design review, section Review of release 2.0, R2-10).
``make unit-benches`` now writes the solver, SVD and tile vectors into ``build/unit/vectors``
with the model's generators, compares them with the copies in ``tests/cases`` that the benches
read by default, and runs eight bench runs on the RTL. A run passes only when the simulator
exits 0, its last line starts with ``BENCH PASS`` and no line says ``BENCH FAIL``. The CI script
calls the target as the step ``unit_benches``. The same target also runs the new bench of the
two SRAM wrappers (R2-9), which checks the clock edges at each macro and reads back what was
written.

Runs on commit 90cb9f9
----------------------

All eight runs passed on the RTL of the branch, from an empty ``build/unit``::

    pass  vectors      generated vectors equal tests/cases
    pass  triad        exit 0   BENCH PASS
    pass  triad_reset  exit 0   BENCH PASS
    pass  svd          exit 0   BENCH PASS 400 cases
    pass  refit        exit 0   BENCH PASS 13 passes at 1, 2 and 3 lanes
    pass  tile         exit 0   BENCH PASS
    pass  smoke        exit 0   BENCH PASS
    pass  sram_gate_1  exit 0   BENCH PASS
    pass  sram_gate_2  exit 0   BENCH PASS
    unit-benches: 9 passed, 0 failed

The solver's reset run restarted 241 of 478 solves part-way. Each SRAM wrapper run takes 20,000
cycles, and with seed 1 it checked 3,220 point reads and 2,324 label reads, 9,607 and 12,027
cycles with the gate closed, and 2,461 and 3,001 cycles with an edge from scan enable alone.

The target took 3.8 s of wall time from an empty folder (vectors 1.9 s, the eight runs about
2 s), and the CI step, run alone with the script's own ``step`` function, reported 4 s. The
first CI run on record took 16 min 45 s, so the step leaves CI well under 20 minutes.

Bad inputs
----------

The target was run on six damaged inputs. Each failed it with exit 2 from make, and only the
runs that read the damaged input failed.

=========================================================  =====================================================
damage                                                     failed runs
=========================================================  =====================================================
last digit of SVD case 2's translation changed in          ``vectors`` (not as in tests/cases),
``build/unit/vectors/svd/svd_cases.hex``                   ``svd`` (BENCH FAIL 2 mismatches)
label wrapper copy with the gate enable tied to 1          ``sram_gate_1`` and ``_2`` (12,027 and 12,036 errors)
point wrapper copy with ``force_open`` tied to 1           ``sram_gate_1`` and ``_2`` (9,607 and 9,634 errors)
point wrapper copy with the gate's test enable tied to 0   ``sram_gate_1`` and ``_2`` (2,461 and 2,395 errors)
label wrapper copy with the macro's ``ce_in`` tied to 1    ``sram_gate_1`` and ``_2`` (866 and 761 read errors)
simulator name changed (``SIM=simulator_missing``)         all eight runs (exit 127), ``vectors`` passed
=========================================================  =====================================================

The wrapper copies were made in ``build/`` from ``rtl/`` and given with
``make unit-benches unit_rtl_dir=DIR unit_dir=DIR``. First lines of the failing runs::

    ERROR cycle 0: label macro saw 1 clock edges, ce_in 0 test_enable 0
    ERROR cycle 36: point macro saw 0 clock edges, ce_in 0 test_enable 1
    ERROR cycle 154: label read of 153 gave 9213f45b, expected c95bf23e

Note that the top's smoke run passed on every wrapper copy. As R2-9 says, no run at the top
sees a gate that stays open.

Not run or not checked
----------------------

The whole CI script was not run. The smoke run plays one case (``back_to_back``), whose vectors
come from the frame model's own generator and are not rebuilt here. The unit benches run in the
simulator only. The SRAM wrapper bench also passed one run in Verilator (seed 1), and the others
were not tried there. The wrappers are checked with the project's macro models, which keep
``rd_out`` in a cycle without ``ce_in``, so no check rests on that hold. Writes and reads in one
cycle are not checked, because the specification gives no outcome for them. The mutant check
of the sign-off command was not rerun, so R2-9's set-aside mutants are not counted here.
