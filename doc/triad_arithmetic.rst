Triad solver arithmetic
-----------------------

The triad solver builds the orthonormal triad of each point triple in fixed point and multiplies
the two triads into R. Every step below is an exact integer operation, so ``model/triad.py`` and
``mseg_triad_solver`` give the same bits. A unit vector is formed in three moves: the integer
vector is scaled by a power of two so that its widest component has 21 magnitude bits, the
length of the scaled vector is taken with an integer square root, and one reciprocal of that
length multiplies each component. Only the final R and t are narrowed to the formats of the
section Numbers and rounding.

Besides ``RNE(x, f)`` and ``satN`` from that section, we use ``isqrt(x)``, the largest integer
whose square is at most x, and ``floor(x / y)`` for the integer quotient. A triad vector with 20
fraction bits is written with its integer value, so 1.0 is 2^20.

Steps
~~~~~

For a triple (a, b, c), which is (p1, p2, p3) or (q1, q2, q3):

1. u = b - a and w = c - a, each component 17 bits signed.
2. n = u x w, that is n.x = u.y w.z - u.z w.y and so on. Each component is under 2^33 in
   magnitude.
3. Degeneracy. Lu = u.x^2 + u.y^2 + u.z^2 and Ln = sat22(n.x)^2 + sat22(n.y)^2 + sat22(n.z)^2.
   The triple is degenerate if Lu < 256 or Ln < 256 Lu.
4. e1 = unit(u) and e3 = unit(n), with ``unit`` as below.
5. e2 = (RNE(e3.y e1.z - e3.z e1.y, 20), RNE(e3.z e1.x - e3.x e1.z, 20),
   RNE(e3.x e1.y - e3.y e1.x, 20)).

Step 3 is the exact test of the section Triad solver. Clipping n to 22 bits only changes a
component of magnitude 2^21 or more, whose square (at least 2^42 - 2^22 + 1) already exceeds the
largest possible 256 Lu (256 x 3 x 65,535^2, about 3.3 x 10^12). Such a triple is never
degenerate either way, and the multiplier never needs operands wider than 22 bits.

If either triple is degenerate, the result is enable 0 with R and t all zero. Otherwise, with
the triads ep1, ep2, ep3 of the p points and eq1, eq2, eq3 of the q points:

6. R[r][c] = sat12(RNE(eq1[r] ep1[c] + eq2[r] ep2[c] + eq3[r] ep3[c], 30)).
7. t[r] = sat16(q1[r] - RNE(R[r][0] p1.x + R[r][1] p1.y + R[r][2] p1.z, 10)), with the
   rounded R.

The solver forms step 7 as one sum, 1024 q1[r] - R[r][0] p1.x - R[r][1] p1.y - R[r][2] p1.z,
and drops its 10 fraction bits. That equals step 7 except at a tie, where RNE of the sum would
pick the even result while step 7 picks q1[r] minus an even number. The solver therefore breaks
a tie of this sum toward the result with the parity of q1[r]. For example, with R p1 = 5253.5
(in units) and q1 = 7295, step 7 gives 7295 - 5254 = 2041, and the plain RNE of 2041.5 would
give 2042.

Unit vector
~~~~~~~~~~~

For an integer vector v:

1. Exponent. Let m(x) be x for x >= 0 and -1 - x for x < 0, the bits of x that differ from its
   sign. k is the bit length of m(v.x) | m(v.y) | m(v.z), from 0 to 33.
2. Scaling. v'[i] = sat22(RNE(v[i] x 2^21, k)). For k <= 21 this is an exact left shift by
   21 - k. For larger k (only n can have it), it rounds away k - 21 bits, and the clip acts only
   when a component rounds up to 2^21.
3. Length. S = v'.x^2 + v'.y^2 + v'.z^2 and r = isqrt(S).
4. Reciprocal. y = floor(2^40 / r).
5. Unit. unit(v)[i] = RNE(v'[i] y, 20).

For a non-degenerate triple, u and n are nonzero, so the widest component of v' has a magnitude
of at least 2^20. The table gives the ranges that set the widths.

==============  ==========================  =======================  ======================
value           range                       width                    narrowing
==============  ==========================  =======================  ======================
v'[i]           -2^21 to 2^21 - 1           22 bits signed           RNE and clip, step 2
S               2^40 to 3 x 2^42            44 bits unsigned         none
r               2^20 to 3,632,373           22 bits unsigned         floor
y               302,697 to 2^20             21 bits unsigned         floor
e1, e3 entries  at most 2^20 + 1            22 bits signed           RNE, never clipped
e2 entries      at most 2^20 + 8            22 bits signed           RNE, never clipped
R sum           under 3.1 x 2^40            43 bits signed           RNE, clip never acts
t sum           under 2^28                  29 bits signed           RNE and clip
==============  ==========================  =======================  ======================

Because the R entries of a near-orthonormal pair of triads are at most about 1.0001 in
magnitude, sat12 never acts on R, and the solver leaves that clip out. The model keeps it, so
a fault in this bound would show as a mismatch.

Example. For u = (3, 4, 0) the exponent is k = 3, so v' = (786432, 1048576, 0),
S = 1,717,986,918,400 and r = 1,310,720. Then y = 838,860, and unit(u) = (629145, 838860, 0),
which is 0.600000 and 0.799999 with 20 fraction bits.

Accuracy
~~~~~~~~

We compared the model with a double-precision triad construction (the same e1, e2, e3, taken
from the real-valued u and n) over 20,000 random triples, a quarter of them each from the full
coordinate range, from tight clusters, from ranges of 20 to 30,000 units and from near-collinear
triples. Of the 14,501 that were not degenerate, the worst R entry was 0.504 LSB from the
real-valued R x 1024, so R is always within one LSB of it. Most of the excess over the 0.5 LSB
of the final rounding comes from the reciprocal, whose smallest value carries about 18
significant bits.

Rotation recovery was tested with 5,000 random rotations and translations (up to 5,000 units)
applied to p points within 10,000 units, with q rounded to integers and each triple at least
4,000 units long and 4,000 units wide. Every recovered R was within 1 LSB of the rounded true
rotation, and 79% were exact. A narrower triple is limited by the rounding of q itself, about
0.5 unit over the size of the triple.

Both checks are repeated by ``python3 tb/unit/triad_vectors.py accuracy``, which fails when an
R entry is more than 1 LSB from the real value or a recovered R is more than 1 LSB off.

Datapath and schedule
~~~~~~~~~~~~~~~~~~~~~

The solver has one 22 x 22 signed multiply-accumulate unit (``mseg_multiply_accumulate``) with
a 46-bit sum, a normalizer, an integer square root that forms one root bit a cycle (22 cycles,
``mseg_isqrt``) and a restoring divider that forms one quotient bit a cycle (21 cycles,
``mseg_divider``). The multiplier cuts operand B into three parts, registers the three partial
products and adds them to the sum in the next cycle, so a product issued in cycle c is in the
sum at the end of cycle c + 2 and its rounded result is stored at the end of cycle c + 3. The
normalizer takes one cycle for the exponent and one for each component. The square roots of
the scaled u_p, u_q, n_p and n_q run back to back, one every 23 cycles, and each division
overlaps the next square root.

At start the solver samples the three point pairs. Points 2 and 3 are replaced by u and w in
cycle 1, and the jobs below follow on a fixed schedule, so every hypothesis takes the same
time, degenerate or not. With start high in cycle 0, ``ready`` is low from cycle 1 to 178 and
``done`` is high in cycle 179, within the 260 cycles that the section Triad solver allows.
``ready`` is high again in the cycle of ``done``, so the next start can come in that cycle.
``enable``, ``rotation`` and ``translation`` change only at the edge that raises ``done`` and
hold until the next ``done``. A start while ``ready`` is low is ignored, and so is a start
during reset. A reset in the middle of a hypothesis drops it without a ``done`` and clears
``enable``, ``rotation`` and ``translation``.

========  ======  ==========================================================
job       cycle   products
========  ======  ==========================================================
Lu of p   2       3 squares of u_p (u_p is scaled from cycle 2, u_q from 6)
S of u_p  5       3 squares of u_p scaled; its root starts in cycle 10
n of p    8       6 products, 2 for each component
Ln of p   17      3 squares of n_p clipped; n_p is scaled from cycle 17
Lu of q   20      3 squares of u_q
S of u_q  28      root starts in cycle 33
n of q    31      6 products
Ln of q   40      3 squares; n_q is scaled from cycle 40
S of n_p  51      root starts in cycle 56
e1 of p   56      3 products by the reciprocal of u_p
S of n_q  74      root starts in cycle 79
e1 of q   79      3 products
e3 of p   102     3 products
e2 of p   107     6 products
e3 of q   125     3 products
e2 of q   130     6 products
R         136     27 products, 3 for each entry
t         163     12 products, 4 for each component
========  ======  ==========================================================

Each register group of the datapath has its own clock gate (``mseg_clock_gate``), open only in
the cycles that write it, so every clock of the solver stops while it is idle.
