SVD arithmetic
--------------

The SVD unit turns the refit sums into the least-squares rotation and translation (the Kabsch
solution). It forms the centred cross-covariance H exactly, scales it to a 30-bit block, and
orthogonalizes the columns of H with a fixed number of one-sided Jacobi rotations. The singular
vectors are never normalized one by one. Instead we take a Givens QR of the two largest columns
of the rotated H, and the rotation is the product of the accumulated Jacobi rotations with those
Givens rotations. Every step below is an exact integer operation, so ``model/svd.py`` and
``mseg_svd`` give the same bits.

Operations
~~~~~~~~~~

Besides ``RNE(x, f)`` and ``satN`` from the section Numbers and rounding, we use the following.

=====================  ========================================================================
operation              definition
=====================  ========================================================================
``sw(x)``              signed width, the bits that x needs in two's complement: the bit length
                       of x (x >= 0) or of -1 - x (x < 0), plus one
``x >> k``             arithmetic right shift, which rounds toward minus infinity
``norm_b(x1, ...)``    with k = max(0, max sw(xi) - b), every xi >> k, so each fits b bits
``rsqrt(x)``           the integer nearest to sqrt(x): isqrt(x), plus one when
                       x - isqrt(x)^2 > isqrt(x). There are no ties.
``rdiv(a, b)``         a / b for b > 0, rounded to nearest with ties to even, so
                       rdiv(-a, b) = -rdiv(a, b)
``G(a, b)``            the Givens factors of the vector (a, b), below
``rot(c, s, u, v)``    (RNE(c u - s v, 16), RNE(s u + c v, 16))
=====================  ========================================================================

The rotation factors c and s have 16 fraction bits, so 1.0 is 65,536. ``G(a, b)`` is:

1. (a', b') = norm_17(a, b), so abs(a') and abs(b') are at most 2^16.
2. r = rsqrt(a'^2 + b'^2), at most 92,682.
3. If r = 0, then c = 65,536 and s = 0. Otherwise c = rdiv(2^16 a', r) and s = rdiv(2^16 b', r).

Since r >= abs(a') and r >= abs(b'), both factors lie in [-65,536, 65,536] and fit 18 bits signed.
The pair (c, s) is the rotation that takes (a, b) onto the first axis.

Centred product and scaling
~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. H[r][c] = n Spq[r][c] - Sp[r] Sq[c], exact. With the input widths of the section Refit
   accumulator and SVD unit (n 12 bits, Sp and Sq 28 bits, Spq 44 bits), H fits 58 bits signed
   for any input, real inlier sets or not.
2. k = max sw(H[r][c]) - 30. W = H >> k if k > 0, else W = H shifted left by -k. The widest
   entry of W is then exactly 30 bits wide. An all-zero H gives k = -29 and W = 0.
3. V = 2^30 I, so V has 30 fraction bits.

The columns of W keep their lengths under rotation, and no column of H V is longer than the
largest singular value, which is under three times 2^29. So W fits 32 bits signed throughout, and so
does V, whose entries stay within 1.0 plus rounding.

Jacobi step
~~~~~~~~~~~

One step on the column pair (i, j), over a set of rows K, is:

1. The entries of columns i and j in rows K are normalized together, norm_18, to w'.
2. x = sum of w'[k][j]^2 - sum of w'[k][i]^2 and y = twice the sum of w'[k][i] w'[k][j],
   both over K.
3. (x', y') = norm_17(x, y), and rho = rsqrt(x'^2 + y'^2).
4. (c, s) = G(rho + abs(x'), sgn(x') y'), where sgn(0) = +1.
5. For every row k (all three, whatever K is), (W[k][i], W[k][j]) = rot(c, s, W[k][i], W[k][j]),
   and the same for V.

In real numbers step 4 gives c = cos(theta) and s = sin(theta) with
tan(2 theta) = y / x and abs(theta) at most 45 degrees, which makes the two columns orthogonal. The
half-angle comes out of one Givens step on (rho + abs(x), sgn(x) y) because
tan(theta) = sin(2 theta) / (1 + cos(2 theta)). Because W and V turn by the same factors,
W = H V holds to rounding even though (c, s) is not exactly of unit length.

Sweeps and the tail
~~~~~~~~~~~~~~~~~~~

We run 4 sweeps, each of the pairs (0, 1), (0, 2) and (1, 2) in that order, over all rows. The
columns are not sorted by the sweeps. In the accuracy study below, three sweeps give the same
result as four (0.56 LSB at most on well-conditioned sets) and two sweeps miss by up to 24 LSB,
so the fourth sweep is margin for close singular values.

The sweeps alone have a floor. With 16-bit rotation factors, the smallest angle that a step can
turn is about 2^-17, so a small column keeps a residue of the largest column of about 2^-17 of its
length. That residue does no harm to V, but once the second singular value falls below about
2^-10 of the first, it swamps the small columns, and a step on those two turns to the residue
instead of the data. Without the tail step below, the accuracy study misses by up to 7.7 LSB
for s2/s1 between 2^-12 and 2^-8 and by hundreds of LSB below that. We therefore split off the
largest column first and finish the other two in the plane that is left:

1. Order. The nine entries of W are normalized together, norm_18, and the squared lengths of
   the columns are summed from them. The columns in order of falling length, ties to the lower
   index, are (b, m, l).
2. G1 = G(W[0][b], W[1][b]). Rows 0 and 1 of every column are turned by it:
   (W[0][col], W[1][col]) = rot(c1, -s1, W[0][col], W[1][col]).
3. G2 = G(W[0][b], W[2][b]), with W as left by step 2. Rows 0 and 2 of every column are turned
   the same way with (c2, -s2).
4. Tail. One Jacobi step on the pair (m, l) over the rows K = {1, 2}.
5. The entries of rows 1 and 2 of columns m and l are normalized together, norm_18. If the sum of
   squares of column l is greater than that of column m, m and l swap.
6. G3 = G(W[1][m], W[2][m]).

After step 3 the largest column is (r, 0, 0) up to rounding, and rows 1 and 2 of the other two
columns hold the part of H that is orthogonal to it, free of the residue.

Rotation and sign fix
~~~~~~~~~~~~~~~~~~~~~

7. Sign fix. If (b, m, l) is an odd permutation of (0, 1, 2), that is (0, 2, 1), (1, 0, 2) or
   (2, 1, 0), column l of V is negated.
8. The columns of V are turned, in this order, by G3 on the pair (m, l), by G2 on (b, l) and by
   G1 on (b, m): (V[k][p], V[k][q]) = rot(c, s, V[k][p], V[k][q]) for k = 0, 1, 2.
9. R[r][0], R[r][1], R[r][2] = sat12(RNE(V[r][b], 20)), sat12(RNE(V[r][m], 20)),
   sat12(RNE(V[r][l], 20)).

Why this is the Kabsch rotation: write Vp for V with its columns in the order (b, m, l) after the
sign fix, and U' = (G3 G2 G1)^T. Both are proper rotations, Vp because the sign fix undoes the
parity of the reordering, and U' because it is a product of plane rotations. The first column of
U' is the direction of column b of W, the second that of column m made orthogonal to it, and the
third their cross product. Step 8 computes R = Vp U'^T, which is proper and maps the first two
left singular vectors onto the first two right ones. That is what R = V diag(1, 1, d) U^T does,
and a proper rotation is fixed by two such pairs. The d of that formula is never formed: it is
the sign by which the cross product differs from the third singular vector, and it lands on the
column of the smallest singular value. For example, a reflected point set (det H < 0) gives
d = -1, and a set of three points (H of rank 2) still gives a proper R, because the third columns
of Vp and U' come from the first two.

Translation
~~~~~~~~~~~

10. For each row r, N = 1024 Sq[r] - (R[r][0] Sp[0] + R[r][1] Sp[1] + R[r][2] Sp[2]), with the
    rounded R, exact (abs(N) < 2^40).
11. t[r] = sat16(rdiv(N, 1024 n)). For n = 0, t = 0.

Any quotient of 2^16 or more saturates. So the divider first compares abs(N) with 1024 n 2^16,
saturates at once if abs(N) is not smaller, and otherwise takes 16 quotient bits and rounds with
the remainder.

Sequence and cycle count
~~~~~~~~~~~~~~~~~~~~~~~~

``mseg_svd`` runs the steps above as a fixed microprogram over one 32 x 18 multiply-accumulate
pipeline, a square-root unit (two radicand bits a cycle) and a divider (one quotient bit a
cycle). H is formed twice from the 16-bit halves of the sums, first to find its widest entry and
then to scale it into W, so the unit never holds H itself. No step depends on the data for its
length, so every run takes the same time. Counting the cycle in which ``start`` is sampled as
cycle 0, ``done`` is high in cycle 2,611.

==============================================  ==========
phase                                           cycles
==============================================  ==========
start cycle and H, two passes                   78
12 Jacobi steps (4 sweeps), about 161 each      1,935
column order                                    24
G1 and G2 with their row rotations              179
tail Jacobi step                                164
tail order                                      17
G3                                              75
sign fix and the three rotations of V           51
R rounded and saturated                         12
translation, three divisions                    76
total, ``start`` to ``done``                    2,611
==============================================  ==========

Ports
~~~~~

The SVD unit samples ``count``, ``sum_p``, ``sum_q`` and ``sum_pq`` in the cycle in which
``start`` is high and ``ready`` is high, and ignores its inputs from then on. ``ready`` is low
from the next cycle until the cycle after ``done`` and while ``reset`` is high. ``rotation`` and
``translation`` are written in the last 90 cycles before ``done`` and hold until the next run
reaches that point, so they are valid from ``done`` to at least 2,500 cycles after the next
``start``. A reset in mid-run abandons the run.

The refit accumulator takes a point in any cycle with ``point_valid`` high, at most one every
ceil(9 / REFIT_LANES) cycles (9, 5 or 3), and adds it to ``count`` at once. Its sums are
complete when ``busy`` is low, at most ceil(9 / REFIT_LANES) + 3 cycles after the last point.
``clear`` zeroes the count and the sums and drops a point whose products are still in flight.
A point given in the same cycle as ``clear`` is the first point of the new pass.

Degenerate sums
~~~~~~~~~~~~~~~

No input needs a special case beyond those written above. All points equal (H = 0) leaves W at
zero, every Givens and Jacobi step gives (65,536, 0), and R is the identity. Collinear points
(rank 1) leave column m at zero after the QR, so G3 is the identity and the second axis is chosen
by G1 and G2 alone. The result is always a proper rotation, within rounding, and depends only on
the sums.

Widths
~~~~~~

============================  ==================  ===============================================
quantity                      bits, signed        note
============================  ==================  ===============================================
H                             58                  exact
W, V                          32                  V with 30 fraction bits
w' (Jacobi, order, tail)      18                  norm_18
x, y                          38                  before norm_17
x', y', a', b'                17                  at most 2^16 in magnitude
rho, r                        17, unsigned        at most 92,682
c, s                          18                  16 fraction bits
rotation products             50                  32 x 18
N                             41                  translation numerator
============================  ==================  ===============================================

Accuracy
~~~~~~~~

``tb/unit/svd_vectors.py --accuracy 5000 --seed 11`` (``--sweeps`` and ``--tail-steps`` change
the two counts for the comparisons above) draws 5,000 random rigid motions with
3 to 2,048 points, object sizes of 100 to 8,000 units, full-volume, flat and thin objects (down
to 2^-12 of the object size across), and noise of 0 to 30 units, with every coordinate inside
16 bits. It compares R with a floating-point Kabsch solution of the same points, and t with the
float translation for the same rounded R, both saturated to 16 bits. We count a set as well
conditioned when its second singular value is at least 2^-16 of the first, which held for 4,773
of the 5,000.

======================================================  ==========
measure, well-conditioned sets                          result
======================================================  ==========
R equal to the rounded float rotation, all 9 entries    89.6%
R within 1 LSB of the rounded float rotation            100%
largest abs(R - 1024 R_float)                           0.605 LSB
largest abs(t - q_mean + R p_mean), same rounded R      0.500
======================================================  ==========

So the fixed-point error in R stays near 0.05 LSB before the final rounding (0.1 at worst), and
R differs from the float result only where the float value lies that close to a rounding step.
By the ratio s2/s1 of the second to the first singular value:

====================  =======  ============================
s2/s1                 cases    largest abs(R - 1024 R_float)
====================  =======  ============================
2^-4 and above        3,766    0.545 LSB
2^-8 to 2^-4          657      0.533 LSB
2^-12 to 2^-8         177      0.536 LSB
2^-16 to 2^-12        173      0.605 LSB
2^-20 to 2^-16        74       5.45 LSB
below 2^-20           153      302 LSB
====================  =======  ============================

Below 2^-16 the points lie on a line to within a unit or two, and the rotation about that line
rests on rounding noise, in the float solution as much as in ours.

Note that t is compared with the same rounded R, as the section Refit accumulator and SVD unit
defines it. Against the float translation with the float R, t differs by up to
abs(p_mean) / 1024 for each LSB of R. In the study that is 5.5 units at the median and 13.4 at
the 99th percentile, because the centroids lie up to 16,000 units from the origin.
