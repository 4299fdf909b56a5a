cutia-mseg specification
========================

cutia-mseg groups up to 2,048 tracked 3D point pairs of a stereo camera frame into at most eight
rigidly moving objects. A frame arrives on a 128-bit stream from the feature tracker, and the
result (one motion and inlier count for each object, and a 4-bit label for each point) leaves on
a 64-bit stream to the object tracker. The block runs on one clock, ``clk``, at 1.0 GHz in ASAP7.

We find each object by RANSAC. In a round the sampler draws three unassigned points for each of
eight hypotheses, the triad solver turns each triple into a motion, and one scoring pass streams
every point through a chain of eight scoring tiles, each holding one hypothesis. The best
hypothesis over all rounds is refit over its inliers with a 3x3 SVD, and a label pass with the
refit motion marks the object's points.

The design has two levels. ``mseg_tile`` is the scoring tile, hardened once and placed eight
times. ``mseg`` is the top level with everything else, the four SRAM macros and the eight tiles.

Numbers and rounding
--------------------

========================  ======================================  ===========================
quantity                  format                                  unit
========================  ======================================  ===========================
coordinate                16-bit two's complement                 4 mm
rotation entry            12-bit two's complement, 10 fraction    1
                          bits (-2.0 to 1.999)
translation               16-bit two's complement                 4 mm
threshold                 32-bit unsigned                         squared 4 mm units
inlier count              12-bit unsigned (0 to 2,048)            points
label                     4-bit unsigned, 0 unassigned, 1 to 8    object number
========================  ======================================  ===========================

Every narrowing rounds to nearest with ties to even (RNE) and then saturates to the range of
the target format. For a value ``x`` with ``f`` fraction bits, ``RNE(x, f)`` is the integer
nearest to ``x / 2^f``, and the even one of two equally near. ``sat16`` clips to
[-32768, 32767] and ``sat12`` to [-2048, 2047]. Results are therefore bit-exact, and the
reference model in ``model/`` computes the same integers.

Clock and reset
---------------

There is one clock, ``clk``. In functional mode (``func``) it runs at 1.0 GHz and ``scan_en``
is held low. In scan shift mode (``shift``) it runs at 100 MHz and ``scan_en`` is held high.

``rst_n`` is asynchronous and active low. A two-flop synchronizer (``mseg_reset_sync``, not on
a scan chain) turns it into the synchronous reset of the top level, both on assertion and on
release. The reset then passes through the tiles, one register in each tile (``west_rst_n`` to
``east_rst_n``), and returns from tile 7 to the west bay. Datapath registers have no reset.
Valid bits, counters, state machines and hypothesis enables do.

The minimum reset is 16 cycles of ``clk`` with ``rst_n`` low. That covers the two synchronizer
stages, the eight tile registers and the return of tile 7's reset to the west bay (13 cycles),
with margin, so every pipeline and handshake of the block is cleared.

Because of the synchronizer, the logic behind the ports is still running at the first two
rising edges of ``clk`` after ``rst_n`` falls. A transfer on either stream that completes at
one of these two edges is discarded by the reset that follows. From the third edge on,
``in_ready`` and ``out_valid`` are low. After ``rst_n`` rises, ``in_ready`` stays low until
tile 7's reset has been released and has returned to the west bay. It rises no later than 24
cycles after ``rst_n`` rises, and a beat offered in the first cycle of ``in_ready`` high is
accepted.

``mseg_clock_gate`` forces its gate open while the synchronous reset is asserted, so a
register behind a closed gate is still reset. Valid bits stay on the free-running clock.

Ports
-----

Top level, ``mseg``:

=============  =====  =====  ======  ==============================================================
port           dir    bits   edge    description
=============  =====  =====  ======  ==============================================================
clk            in     1      north   clock, at the middle of the north edge
rst_n          in     1      west    asynchronous reset, active low
in_valid       in     1      west    input beat offered
in_data        in     128    west    input packet
in_ready       out    1      west    registered; low in reset and while a frame is processed
out_valid      out    1      east    registered
out_data       out    64     east    registered; held while ``out_valid`` is high and
                                     ``out_ready`` is low
out_ready      in     1      east    the object tracker takes the beat
scan_en        in     1      west    scan shift enable
scan_in        in     4      west    scan chain inputs
scan_out       out    4      east    scan chain outputs
=============  =====  =====  ======  ==============================================================

A beat is transferred at a rising edge of ``clk`` at which both valid and ready are high.

Scoring tile, ``mseg_tile``. Each east pin lies at the same offset as its west pin, so tiles
abut:

===============  ===============  =====  =============================================================
west (input)     east (output)    bits   description
===============  ===============  =====  =============================================================
west_valid       east_valid       1      a beat is present
west_kind        east_kind        2      0 point, 1 excluded point, 2 load, 3 report
west_payload     east_payload     96     point pair, half a hypothesis, or counts
west_inlier      east_inlier      8      inlier bits, shifted one place in each tile
west_rst_n       east_rst_n       1      synchronous reset, active low, registered once in the tile
west_scan_en     east_scan_en     1      buffered feed-through
west_scan_in     east_scan_out    4      four scan chains, each leaving through a lockup latch
clk                               1      clock, at the middle of the north edge
===============  ===============  =====  =============================================================

Input stream
------------

A frame is one configuration packet followed by N point packets. The packet type is
``in_data[127:124]``.

Configuration packet (type 1):

============  =========  ======================================================================
bits          field      meaning
============  =========  ======================================================================
11:0          N          point count, 1 to 2,048
43:12         threshold  squared residual limit for an inlier
51:44         rounds     RANSAC rounds for each object; 0 is taken as 1
55:52         objects    object limit; 0 means no object is searched, 9 to 15 are taken as 8
67:56         minimum    minimum inlier count of an object; the loop uses max(minimum, 3)
99:68         seed       LFSR seed; 0 is replaced by 32'h6A09E667
105:100       flip_a     codeword bit to flip on write, 0 to 38; 39 to 63 flip nothing
111:106       flip_b     a second codeword bit to flip, as flip_a
113:112       flip_mem   point macro whose words are flipped, 0 to 2; 3 flips none
117:114       flip_step  flip points whose index is a multiple of 2^flip_step
118           flip_on    error injection enable
123:119                  zero
============  =========  ======================================================================

Point packet (type 2): ``in_data[95:0]`` is the point pair
{q.z, q.y, q.x, p.z, p.y, p.x}, with p.x in bits 15:0. Bits 123:96 are ignored. Points are
numbered 0 to N-1 in the order they arrive.

The stream input has three states. In idle, ``in_ready`` is high and a configuration packet
starts a frame. In load, ``in_ready`` stays high until the N-th point has been taken. The frame
is then processed and sent, with ``in_ready`` low, and the block returns to idle after the last
output beat has been taken. Each of these is a packet error, counted and otherwise dropped: a
packet of any type other than 1 or 2, a point packet in idle, a configuration packet in load,
and a configuration packet with N of 0 or over 2,048 (the block stays idle).

Memories
--------

=================  ==================  ==================================  ===========================================
instance           macro               word                                requesters
=================  ==================  ==================================  ===========================================
``u_point_mem0``   fakeram7_2048x39    {p.y, p.x} and 7 check bits          input writes, pass issue, sampler
``u_point_mem1``   fakeram7_2048x39    {q.x, p.z} and 7 check bits          as above
``u_point_mem2``   fakeram7_2048x39    {q.z, q.y} and 7 check bits          as above
``u_label_mem``    fakeram7_256x32     labels of points 8w to 8w+7          input clears, pass issue, sampler,
                                                                            label writes, output
=================  ==================  ==================================  ===========================================

Point i is stored at address i of each point macro. Label word w holds the label of point
8w+j in bits 4j+3:4j. When point i is written and i is a multiple of 8, label word i/8 is
written as zero, so the labels of a frame start at 0. The memory controller
(``mseg_point_store``) is the only unit that drives the macros' pins. Address, data and enables
are registered next to each macro, and read data are registered before the SEC-DED decoder.

SEC-DED code
~~~~~~~~~~~~

Each point word is 32 data bits ``d[31:0]`` stored as a 39-bit codeword ``c[38:0]``: an
extended Hamming code. Number the Hamming positions 1 to 38. Data bit ``d[i]`` sits at the i-th
position that is not a power of two (d[0] at 3, d[1] at 5, d[2] at 6, d[3] at 7, d[4] at 9, and
so on up to d[31] at 38). Check bit ``h[j]`` (j = 0 to 5) sits at position 2^j and is the XOR
of the data bits whose position has bit j set. The overall parity ``g`` is the XOR of all 38
data and check bits. In the macro, ``c[31:0] = d``, ``c[37:32] = h[5:0]`` and ``c[38] = g``.

On a read the decoder forms the syndrome ``s`` (6 bits, the stored checks XOR the recomputed
ones) and the overall parity ``e`` of all 39 stored bits.

=========  =========  ====================================================================
s          e          outcome
=========  =========  ====================================================================
0          0          no error
any        1          single error: if s is a data position its bit is flipped; if s is 0,
                      a power of two or over 38, the data are used as read. Corrected.
nonzero    0          double error: detected, data not usable
=========  =========  ====================================================================

A single error with s over 38 cannot come from one flipped bit. It is still counted as
corrected, and the data are used as read.

Error injection
~~~~~~~~~~~~~~~

With ``flip_on`` set, the input writes of point i to macro ``flip_mem`` flip codeword bits
``flip_a`` and ``flip_b`` (those under 39) when i is a multiple of 2^flip_step. One valid bit
position gives a single error, two different ones a double error, and the same position twice
flips nothing. A point with a double error in any of its three words is excluded: it is sent as
kind 1 in every pass, never sampled and never labelled.

Every word decoded by the pass issue or the sampler counts once: a single error adds one to
the corrected count, a double error one to the detected count.

Frame processing
----------------

After the N-th point is written, objects k = 1, 2, ... are searched as follows, where
``unassigned`` starts at N. Points with a double error stay in it, although they can never be
sampled or labelled.

1. The loop ends when k exceeds the object limit, or when ``unassigned`` is under 3.
2. For each round r = 1 to rounds, the sampler draws eight hypotheses and the triad solver
   solves them. A scoring pass then gives eight inlier counts. The best count over all rounds
   of this object is kept with its hypothesis: a count replaces the best only when it is
   greater, and tiles are compared in order 0 to 7, so ties go to the earlier round and the
   lower tile.
3. If the best count is under max(minimum, 3), the loop ends and object k is not reported.
4. A refit pass loads the best hypothesis into all eight tiles and streams the points at one
   per ``ceil(9 / REFIT_LANES)`` cycles. The refit accumulator sums over the inliers of tile 0,
   and the SVD unit returns the refit motion.
5. A label pass loads the refit motion into all eight tiles and streams the points at one per
   cycle. Each inlier of tile 0 gets label k. The pass count of tile 0 is the object's inlier
   count, and ``unassigned`` falls by it. The object is reported with the refit motion and this
   count, even if the count is small. The label pass ends when the memory controller has written
   its last label word, and only then may the sampler, the next pass or the output start.
6. k rises by one, and the loop goes on at step 1.

When the loop ends the output is sent.

A hypothesis is the 189-bit value below. The threshold comes from the configuration packet, and
the enable is 1 for a solved hypothesis and 0 for one that could not be drawn or was degenerate.
A disabled hypothesis is all zeros.

==========  ===========  ==========================================================
bits        field        format
==========  ===========  ==========================================================
107:0       R            R[r][c] (row r, column c) at bits 12(3r+c)+11 : 12(3r+c)
155:108     t            t.x at 123:108, t.y at 139:124, t.z at 155:140
187:156     threshold    32-bit unsigned
188         enable       1 when the hypothesis scores
==========  ===========  ==========================================================

The motion maps a point of frame t onto frame t+1: q is predicted as R p + t.

Sampler
-------

The sampler keeps a 32-bit Galois LFSR ``s``. A step is: if ``s[0]`` is 1, ``s = (s >> 1) ^
32'h80200003``, else ``s = s >> 1``. The LFSR is loaded with the seed when a configuration packet
is accepted (32'h6A09E667 in place of a seed of 0), and it runs on across rounds and objects of
the frame. A draw advances it by 16 steps and then takes the index ``(s[15:0] * N) >> 16``,
which is always under N.

The hypotheses of a round are drawn in order h = 0 to 7. Each round has a budget of 24 point
reads, and each hypothesis a limit of 64 draws. For one hypothesis:

1. While fewer than three points are accepted, fewer than 64 draws have been made and the
   budget is not spent, draw an index i.
2. Reject i if it equals an index already accepted for this hypothesis, or if the label of
   point i is not 0. These checks read only the label macro, in cycles that the pass issue
   leaves free, and cost no point read.
3. Otherwise read point i from the three point macros, which spends one unit of the budget. If
   any word has a double error, reject i. Otherwise accept it.
4. With three points accepted, the points (in the order accepted) go to the triad solver.
   Otherwise the hypothesis is disabled.

So a round never reads more than 24 points, and a scoring pass never holds more than 24
bubbles for the sampler. With 90% of 2,048 points labelled, a hypothesis finds its three points
within 64 draws in about 96% of cases (the chance of fewer than three successes in 64 trials at
p = 0.1 is about 4%).

Triad solver
------------

The triad solver (``mseg_triad_solver``) takes three point pairs (p1, q1), (p2, q2), (p3, q3)
and returns the motion that carries the orthonormal triad of the p points onto that of the q
points. For a triple (a, b, c) the triad has e1 along u = b - a, e3 along n = u x (c - a), and
e2 = e3 x e1. With Tp and Tq the matrices whose columns are the triads, R = Tq Tp^T and
t = q1 - R p1, computed with the rounded R. A triple is degenerate if |u|^2 < 256 or
|n|^2 < 256 |u|^2 (its points are within 16 units, 64 mm, of each other or of a line), for p or
for q. A degenerate triple gives a disabled hypothesis.

The fixed-point steps are given in the section Triad solver arithmetic, and ``model/triad.py``
computes them. The solver takes at most 260 cycles for a hypothesis.

Scoring chain
-------------

Beats flow from tile 0 at the west end to tile 7 at the east end, one per cycle and without
back-pressure. A bubble is a cycle with valid low. Every beat leaves a tile exactly L = 8 cycles
after it entered: a beat on the west pins before rising edge n is on the east pins after rising
edge n+7.

A scoring pass is 16 load beats, the N point beats with at most 24 bubbles among them, and one
report beat into tile 0. It ends when the report beat leaves tile 7. Passes may follow each
other with no gap. A refit pass has ``ceil(9 / REFIT_LANES) - 1`` bubbles after each point beat,
and a label pass none.

Load beats. The sequencer sends hypothesis 7 first. Each hypothesis is two load beats, first
{3'b000, H[188:96]}, then H[95:0]. Each tile holds a shadow register of two halves. When a load
beat passes the tile's input stage, the shadow shifts by one half, the beat's payload enters it,
and the beat leaves carrying the half that was shifted out. After 16 load beats the shadow of
tile k holds hypothesis k.

Commit. The first point beat after one or more load beats carries a commit mark down the tile's
pipeline. The stage that multiplies by R copies the whole hypothesis from the shadow when the
mark enters it. The stage that adds t copies t, the threshold and the enable from that first copy
when the mark enters it, and the compare stage copies the threshold and the enable from the
second copy. Points ahead of the mark still use the old copies, so the last points of a pass and
the first of the next are both scored right.

Point beats. For a point beat of kind 0 and a working hypothesis (R, t, threshold, enable):

* a_r = R[r][0] p.x + R[r][1] p.y + R[r][2] p.z, exact, with 10 fraction bits
* d_r = sat16(RNE(a_r, 10) + t_r - q_r)
* s = d_x^2 + d_y^2 + d_z^2, exact, 32 bits unsigned
* the tile's hit is 1 when the enable is 1 and s <= threshold

A beat of kind 1 never hits. Each tile shifts the inlier vector up by one place and puts its hit
in bit 0, so after tile 7 bit 7 holds tile 0's hit. The tile counts its hits in 12 bits.

Report beat. When the report beat passes the compare stage the tile shifts its count into the
low end of the payload, {payload[83:0], count}, and clears the count. The report leaves tile 7
with tile h's count in bits 95-12h : 84-12h. The sequencer sends the report with a payload of
zero.

Collector and return bus
------------------------

The collector (``mseg_collector``) watches the beats that leave tile 7. After a scoring pass it
finds the best of the eight counts (the lowest tile among equal counts). In a refit pass it
passes each point with tile 0's inlier bit set to the refit accumulator. In a label pass it
numbers the point beats 0 to N-1 and forms one 8-bit hit mask for each label word from tile
0's bits. The return bus carries the best index and count, the refit sums and the hit masks back
to the west bay over about 500 um, with a register at least every 250 um. The memory controller
reads a label word again when its hit mask returns, sets label k where the mask is set and writes
the word back. No other requester writes labels during a pass.

Refit accumulator and SVD unit
------------------------------

The refit accumulator (``mseg_refit``) has ``REFIT_LANES`` 16x16 multipliers (1 to 3). Over the
inliers of a refit pass it sums n, Sp = sum p, Sq = sum q (28 bits signed each) and
Spq[r][c] = sum p_r q_c (44 bits signed). A point takes ``ceil(9 / REFIT_LANES)`` cycles.

The SVD unit (``mseg_svd``) forms the centred cross-covariance scaled by n,
H = n Spq - Sp Sq^T, exactly. It decomposes H = U S V^T by a fixed number of one-sided Jacobi
sweeps, and returns R = V D U^T with D = diag(1, 1, d), where d = +1 or -1 makes det R = +1
(the sign goes on the column of the smallest singular value). R is rounded to 12 bits. The
translation is t_r = sat16(RNE((1024 Sq_r - sum_c R[r][c] Sp_c) / (1024 n), 0)) with the rounded
R. The fixed-point steps are given in the section SVD arithmetic, and ``model/svd.py``
computes them.

Output stream
-------------

When the loop ends the output formatter (``mseg_stream_out``) sends, in this order:

==================  ======================  ======================================================
beat                count                   contents
==================  ======================  ======================================================
header              1                       bits 63:56 = 8'hA5, 43:32 = N, 3:0 = K (objects found)
object record       3 for each object       192-bit record V, sent as V[63:0], V[127:64], V[191:128]
labels              ceil(N / 16)            label of point 16b+m in bits 4m+3:4m of beat b
status 0            1                       63:56 = 8'h5A, 47:32 packet errors, 31:16 detected,
                                            15:0 corrected
status 1            1                       63:56 = 8'hC3, 47:32 scoring passes, 31:16 points of
                                            the longest scoring pass, 15:0 its cycles
==================  ======================  ======================================================

All other bits are zero. The record of object k is
V = {24'b0, count[11:0], t.z, t.y, t.x, R[107:0]}, with R packed as in a hypothesis. Labels of
points N and above read 0. The label words are fetched from the label macro by credit into a
FIFO of at least 8 beats, because the path from the label macro in the west bay to the output
registers is about 800 um each way, and ``out_ready`` can fall at any time.

The three error counts saturate at 65,535. They clear after status 0 has been taken, so they
count from the previous status beat (packet errors in idle count toward the next frame).

A scoring pass lasts from the cycle in which the sequencer starts it to the cycle in which its
report beat leaves tile 7. Status 1 gives the longest scoring pass of the frame (the first one of
equal length) and the number of point beats in it, which is N, and the number of scoring passes.
The locked goals hold the longest pass to at most 2,200 cycles with at least 2,048 points.

Scan and clock gating
---------------------

All flops except the reset synchronizer are scan flops. Four chains start at ``scan_in``, take a
quarter of the west bay's flops, run through all eight tiles and a quarter of the east bay's
flops, and end at ``scan_out``. Each tile chain leaves through a negative-level lockup latch, and
so does each west-bay segment before it enters tile 0. Chains are stitched by location after
placement, so in the RTL ``scan_out`` and ``east_scan_out`` are tied low.

Clock gates are ICGx1 cells behind ``mseg_clock_gate``, with the test enable driven by
``scan_en``. In a tile they gate each pipeline stage by its valid bit, the shadow register by load
beats and the working copies by the commit mark. At the top they gate the triad solver, the SVD
unit, the refit accumulator and the output formatter when idle.

Sizes
-----

The plan estimates 22,000 cells for a tile and 16,000 for the top's own logic (locked ceilings
44,000 and 32,000). ``REFIT_LANES`` is set among 1, 2 and 3 after the first synthesis to come
nearest 16,000 at the top; 4 lanes would take as many cycles a point as 3.
