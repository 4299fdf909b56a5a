SVD normalization of small values
=================================

The specification promises that the SVD unit always returns a proper rotation, within rounding.
Release 4.0 did not. A frame of 13 points, 11 of them on the line
p = (1000 + 3s, -2000 + 4s, 500 + 12s) and moved by (300, -200, 100), gave one object of 11
points with R = [-1055 277 427; 35 -964 654; 508 593 699] / 1024 and t = (2663, -4436, 921),
whose determinant is 1.33. The model gave the same bits, so the fault was in the specified method
as much as in the RTL.

Cause
-----

``norm_b`` only shifted right (k = max(0, max sw - b)), so values narrower than b bits went
into G and the Jacobi step as they were. Points on a line, within a unit of a line or on two
positions give an H of rank 1, and after the sweeps and the QR the two small columns of W hold
rounding residue of 1 or 2. The tail step and G3 then took their factors from those integers:
G(1, 1) gave r = 1 and c = s = 65,536 (a factor of length 1.41), G(2, 2) gave r = 3 and
c = s = 43,691 (length 0.94). These factors went into V, and R came out with det R up to 2.0.

Fix
---

``norm_b`` now shifts left as well, so that the widest value of its group is exactly b bits wide
(k = max sw - b, a left shift by -k when k < 0). It acts the same wherever it is used: G, the
Jacobi step's columns and its x and y, the column order and the tail's swap. A left shift is
exact, so no order or compare decision changes, only the G and Jacobi angle factors. G's r is
now at least 2^15 for any nonzero input, so (c, s) has unit length within 2^-15. A group of
zeros stays zero and still gives G = (65,536, 0).

In the RTL the operand stage's shifter places A 17 bits up (61 bits) and shifts it right once by
k + 17, which the SETE step stores straight from the scanned width: the signed width less one
for norm_18 and the signed width for norm_17. The shifter stays one shifter whose amount comes from registers
and a mode select, as before, and gains one 2:1 mux level (six stages instead of five). No
microprogram word changed, and the unit still takes 3,118 cycles. Commits: 04ead90 (the mend in
the specification, the model and the RTL), 666dec7 (unit vectors and checks), 9629973 (the
top-level case ``collinear``).

Runs
----

Before means the RTL and model of commit 6953e45 (release 4.0 and its records) with the new
generators and benches, after means commit 9629973.

The unit vectors add 200 sets each on a line, within one unit, within two units of a line and on
two positions. The generator now checks every R of the model (each entry of R^T R - I and
det R - 1 within 1%), and the SVD bench makes the same check on the RTL's R. Before, the
generator stopped::

    svd cases 1201, R not a rotation within 1%: 145
    ERROR: the model's R is not a proper rotation within 1% in 145 cases, first [403, 412, 416, ...]

and the bench, on the vectors that the old model wrote, matched every case bit for bit and failed
the check::

    BENCH FAIL case 416: R^T R - I up to 1038365, det R - 1 1049071, in units of 1024^2
    FIGURE svd_cycles 3118
    cases with R not a rotation within 1%: 145
    ERROR: tb/unit/mseg_svd_tb.sv:234: BENCH FAIL 0 mismatches, 145 not rotations

After, ``make unit-benches`` passed all 13 of its checks, the SVD run with
``BENCH PASS 1201 cases`` and 3,118 cycles a case.

The frame above is the new top-level case ``collinear``, which the ``unsampleable`` run plays
after its own cases. With the old RTL that run failed on three beats of the collinear record and
on two of the thin-object frame of ``unsampleable`` (below)::

    ERROR at cycle 117294 (97823000): output beat 1 of segment 2 is ec3c0231ab115be1, expected 5ccc00718411ac77
    ERROR at cycle 117295 (97824000): output beat 2 of segment 2 is c0a672bb2511fc28, expected 409f12d32201e026
    ERROR at cycle 117296 (97824000): output beat 3 of segment 2 is 00000000b0399eea, expected 00000000b0349eff

===========================================  ============================  ============================
figure                                       before                        after
===========================================  ============================  ============================
``collinear`` R (x 1024)                     [-1055 277 427; 35 -964 654;  [-905 282 388; 7 -820 613;
                                             508 593 699]                  480 544 723]
``collinear`` t                              (2663, -4436, 921)            (2545, -4108, 841)
``collinear`` det R                          1.326                         1.000
``collinear`` largest abs(R^T R - I)         0.309                         0.0009
unit sets on a line, not rotations           36 of 200                     0
unit sets within one unit                    44 of 200                     0
unit sets within two units                   48 of 200                     0
unit sets on two positions                   17 of 200                     0
largest abs(R^T R - I) in the unit sets      0.999                         0.0015
largest abs(det R - 1) in the unit sets      1.002                         0.0017
accuracy study, not rotations (all 5,000)    49                            0
accuracy study, 3 sweeps / 2 / no tail       49 / 48 / 56                  0 / 0 / 0
===========================================  ============================  ============================

The accuracy study (``tb/unit/svd_vectors.py --accuracy 5000 --seed 11``, and with
``--sweeps 3``, ``--sweeps 2`` and ``--tail-steps 0``) gave the same figures before and after
for the four sweeps that the unit runs, in every line it prints: 89.6% of R equal to the rounded
float rotation, all within 1 LSB, largest error 0.605 LSB. Of its 5,000 sets 158 changed bits,
all with s2/s1 below 1.4 x 10^-5, under the 2^-16 that counts as well conditioned. In the
comparisons, two sweeps and no tail step gave the same figures as before (largest errors 24.0 and
425.8 LSB). With three sweeps two figures moved: the 99th percentile of the well-conditioned sets
from 0.521 to 0.522 LSB (its largest error stays 0.560), and the largest error below 2^-20 from
309.6 to 346.6 LSB, where the rotation about the line rests on rounding noise.

Cases and cycles
----------------

``model/gen_cases.py`` rewrote every case. Besides the new ``collinear``, only
``unsampleable/out.hex`` changed, in two beats: its thin object (18 units off a line 45,000
units long) now has R[1][1] = R[2][2] = 1024 where it had 1025, since G3 took its factors from
(79, 13) unscaled (length 1.0007) and now from (79, 13) shifted up. Every other file under
``tests/cases``, and the refit vectors, are byte-identical. Of the 401 earlier SVD unit vectors
none changed.

Every run of the top-level bench in ``designs/mseg.json`` passed on the mended RTL, each started
from the root with the simulator command line of ``make frame-time`` (4 threads) and
``+period_ns=0.833``. Apart from the failing run above, the old RTL printed the same lines in every
run, with the same cycle counts. The ``workload`` run reports ``FIGURE pass_cycles 2157`` and
``FIGURE pass_points 2048`` before and after. ``make frame-time THREADS=4`` measured 4,511,880
cycles for the ``frame_time`` case and ``FRAME_CASE=frame_time_sampler`` 7,732,534, the same as
the old RTL, and the schedule count with the waits stays 4,508,565.

The bench runs in Verilator as the sign-off builds it (``--binary --timing``, 1ns/1ps), with the
project's SRAM and clock gate models: the ``unsampleable`` run took 1.5 s with the case added
(117,340 cycles, against 104,791 and 1.6 s without it), and the longest run, ``inject``, 6.5 s, so
the bench's limit of 20 seconds a run holds. The top level's four-state RTL runs
(``mseg_xcheck_tb``, seeds 1 to 3) passed on the mended RTL.

A synthesis of ``mseg_svd`` alone, with the flow's libraries and settings and an 833 ps clock
(a scratch script, not part of the flow), gives an estimate of the operand stage. Its worst path
into ``operand_b`` now starts at the mode register and passes 14 cells (slack +10.7 ps), where
before it started at the sign bit of ``read_value`` and passed 10 cells with a fan-out of 44
(slack -32.9 ps). The unit as a whole met 833 ps with 2 ps to spare (0 before), at 11,576 cells
against 11,527.

Not run
-------

No layout stage ran: neither the top's synthesis, placement nor routing, so the operand path's
slack in the top is not known beyond the estimate above. The sign-off command, equivalence,
coverage and mutants were not run, nor the CI script or any netlist simulation. The
four-state check ran its RTL part only, since its tile part needs a routed netlist. The
collinear, near-line and two-position sets are random draws, so other sets of those kinds were
not all tried. Some sets within a unit of a line leave R's rotation about the line to rounding
noise, which the check allows, since only R's orthogonality is checked there, not its angle.
