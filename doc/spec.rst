cutia-mseg specification
========================

cutia-mseg groups up to 2,048 tracked 3D point pairs of a stereo camera frame into at most eight
rigidly moving objects. A frame arrives on a 128-bit stream from the feature tracker, and the
result (one motion and inlier count for each object, and a 4-bit label for each point) leaves on
a 64-bit stream to the object tracker. The block runs on one clock, ``clk``, at 1.2 GHz (833 ps) in ASAP7.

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

Every narrowing to one of these formats rounds to nearest with ties to even (RNE) and then
saturates to the range of the target format. For a value ``x`` with ``f`` fraction bits, ``RNE(x, f)`` is the integer
nearest to ``x / 2^f``, and the even one of two equally near. ``sat16`` clips to
[-32768, 32767] and ``sat12`` to [-2048, 2047]. Results are therefore bit-exact, and the
reference model in ``model/`` computes the same integers. Inside the triad solver and the SVD
unit a few steps are floor operations by definition (integer square root, reciprocal, block
scaling), as their sections state.

Clock and reset
---------------

There is one clock, ``clk``. In functional mode (``func``) it runs at 1.2 GHz (833 ps) and ``scan_en``
is held low. In scan shift mode (``shift``) it runs at 100 MHz and ``scan_en`` is held high.

``rst_n`` is asynchronous and active low. A two-flop synchronizer (``mseg_reset_sync``, not on
a scan chain) turns it into the synchronous reset of the west bay, both on assertion and on
release. The reset then passes through the tiles, one register in each tile (``west_rst_n`` to
``east_rst_n``), and returns from tile 7 to the west bay. The east bay (the collector, the refit
accumulator and the output formatter) takes its reset from tile 7's ``east_rst_n``, which is
registered beside it, because the central net would have to cross the array within a cycle. So
the east bay enters and leaves reset eight cycles after the west bay. Datapath registers have no
reset. Valid bits, counters, state machines and hypothesis enables do. The long-wire register
stages (``mseg_pipe``) carry valid bits without a reset of their own, and are cleared within
three cycles by the reset of the units that feed them.

Counting edge 1 as the first edge at which the central synchronizer samples ``rst_n`` low, the
west bay is in reset from edge 3 and the east bay from edge 11. In the eight cycles between, the
east bay keeps working. The collector can still send sums beats on the return bus, and the
output formatter, once its port is closed, keeps popping its FIFO and returns a credit for every
beat it pops. These reach the west bay while it is in reset, where they are dropped. The
sequencer's phase is held at idle, so ``svd_load`` is low, and its credit count is held at
eight. The west bay takes the last return beat at edge 13 at the latest and the last credit at
edge 14 (the top's reset unit bench, 41 resets of 16 cycles).

The minimum reset is 16 cycles of ``clk`` with ``rst_n`` low, which holds the west bay in reset
through edge 18. That covers the two synchronizer stages, the eight tile registers and the return
of tile 7's reset to the west bay (13 cycles), and the east bay's last credit is taken four
edges before the west bay leaves reset, so every pipeline and handshake of the block is cleared.
In the same bench, resets of 12 and 13 cycles still passed and resets of 11 cycles or fewer let
a beat or credit through after the west bay's release. No beat reaches the east bay before it
leaves reset, because ``in_ready`` waits for tile 7's reset to return west.

Because of the synchronizer, the west bay is still running at edges 1 and 2. ``in_ready`` is
gated by the central synchronizer's output, which is the west bay's reset itself, so it is low
from edge 3 on, and an input beat taken at edge 1 or 2 is discarded by the reset that follows.

The central reset net is too slow to reach the east edge within the port budget, so
``out_valid`` is gated by a two-flop synchronizer of ``rst_n`` of its own beside the east port.
``out_valid`` is low from the second edge after that synchronizer's first stage samples
``rst_n`` low. When ``rst_n`` reaches both synchronizers in the same cycle, as in an RTL
simulation, that is edge 3 as well. The wire from the pin to each first stage is held within one
period, so the east first stage takes the fall at most one edge before or after the central
one, and either stage can take one more cycle to resolve. The east first stage therefore samples
``rst_n`` low at an edge from -1 to 3, and ``out_valid`` is low from an edge from 1 to 5. That
is at least six edges before the east bay enters reset, so no transfer completes on either
stream while the logic behind its port is in reset. An output beat taken before ``out_valid``
falls has reached the object tracker, and the rest of that frame's output is lost.

After ``rst_n`` rises, ``in_ready`` stays low until tile 7's reset has been released and has
returned to the west bay. It rises no later than 24 cycles after ``rst_n`` rises, and a beat
offered in the first cycle of ``in_ready`` high is accepted.

``mseg_clock_gate`` forces its gate open while the synchronous reset is asserted, so a
register behind a closed gate is still reset. Valid bits stay on the free-running clock. The
four SRAM macros' gates are the exception: they stay closed in reset, since the macros hold no
reset state and the registers that drive their ``ce_in`` are reset.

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
123:119       tag        frame tag, returned in the frame's header
============  =========  ======================================================================

Point packet (type 2): ``in_data[95:0]`` is the point pair
{q.z, q.y, q.x, p.z, p.y, p.x}, with p.x in bits 15:0. Bits 123:96 of a point packet are
ignored. Points are numbered 0 to N-1 in the order they arrive.

The frame tag lets the object tracker pair every output with its input frame. It is kept with
the frame's other settings and comes back bit for bit in bits 52:48 of that frame's header:
``in_data[119]`` appears as ``out_data[48]`` and ``in_data[123]`` as ``out_data[52]``. A
configuration packet that is a packet error changes no setting, so it changes no tag either.
Release 1.0 ignored bits 123:119 and sent zero in header bits 52:48, which is the header of a
frame with tag 0 today.

Note that the tag names the configuration packet that started the frame, not the points that
it holds. If a point packet is lost, the next frame's configuration packet arrives in load and
is dropped as a packet error, and the frame in load takes that frame's points in its place. Its
output carries the older tag. The object tracker can see this, because the next tag of the
sequence never appears and the status 0 beat of the tagged frame counts the packet error.

The stream input has three states. In idle, ``in_ready`` is high and a configuration packet
starts a frame. In load, ``in_ready`` stays high until the N-th point has been taken. The frame
is then processed and sent, with ``in_ready`` low, and the block returns to idle after the last
output beat has been taken. Each of these is a packet error, counted and otherwise dropped: a
packet of any type other than 1 or 2, a point packet in idle, a configuration packet in load,
and a configuration packet with N of 0 or over 2,048 (the block stays idle). ``in_ready``
rises again 6 cycles after status 1 has been taken.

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

Each macro is clocked through a clock gate of its own, open in exactly the cycles in which the
macro's registered ``ce_in`` is high, and always while ``scan_en`` is high. The macros draw the
same energy from their clock pin on every edge, whether or not they are accessed, and the
workload enables the point macros in about 36% of cycles and the label macro in about 7%
(runs: power of release 1.1). The point store registers ``rd_out`` at the edge after each
access, so it never relies on the macro holding its read data through a gated cycle.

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

Every pass (scoring, refit and label) reads and decodes all three words of every point,
assigned or not, and the sampler decodes the three words of each point it reads. Every decoded
word counts once: a single error adds one to the corrected count, a double error one to the
detected count.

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
4. A refit pass loads the best hypothesis (enabled) into all eight tiles and streams the points at one
   per ``ceil(9 / REFIT_LANES)`` cycles. The refit accumulator sums over the inliers of tile 0,
   and the SVD unit returns the refit motion.
5. A label pass loads the refit motion, enabled and with the frame's threshold, into all eight
   tiles and streams the points at one per cycle. Each inlier of tile 0 gets label k. The pass count of tile 0 is the object's inlier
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

The fixed-point steps are given in the section Triad solver arithmetic below, and
``model/triad.py`` computes them. The solver takes 183 cycles for a hypothesis, within the 260
that back-to-back passes allow.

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

Commit. The first point beat (of kind 0 or 1) after one or more load beats carries a commit
mark down the tile's pipeline. Beats keep their order, so a load beat right behind a marked point
belongs to the next commit. The stage that multiplies by R copies the whole hypothesis from the shadow when the
mark enters it. The stage that adds t copies t, the threshold and the enable from that first copy
when the mark enters it, and the compare stage copies the threshold and the enable from the
second copy. Points ahead of the mark still use the old copies, so the last points of a pass and
the first of the next are both scored right. The cascade needs two marks to be at least three
cycles apart, which always holds because a pass starts with 16 load beats.

Point beats. For a point beat of kind 0 and a working hypothesis (R, t, threshold, enable):

* a_r = R[r][0] p.x + R[r][1] p.y + R[r][2] p.z, exact, with 10 fraction bits
* d_r = sat16(RNE(a_r, 10) + t_r - q_r)
* s = d_x^2 + d_y^2 + d_z^2, exact, 32 bits unsigned
* the tile's hit is 1 when the enable is 1 and s <= threshold

A beat of kind 1 never hits. Each tile shifts the inlier vector of every valid beat up by one
place and puts its hit in bit 0 (0 for load and report beats), so after tile 7 bit 7 holds tile
0's hit. All 96 bits of a load half pass through the shadow. While ``east_valid`` is low, the
other east outputs carry no meaning. The tile counts its hits in 12 bits.

Tile reset. The tile registers ``west_rst_n`` once and is in reset in the cycle after it is
low, so a beat on the west pins in the first cycle that ``west_rst_n`` is high again is dropped.
The reset clears the valid bits, the commit mark, the inlier count and the enable bits of the
shadow and of every working copy. The other shadow bits keep whatever they held, so after a
reset a hypothesis must be loaded whole (two load beats) before it scores.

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
the word back. A word whose mask is zero is left alone. No other requester writes labels during a pass.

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
R. The fixed-point steps are given in the section SVD arithmetic below, and ``model/svd.py``
computes them. The SVD unit takes 3,118 cycles.

The refit of an object runs in a fixed order. Once the refit pass's report has left tile 7
and the accumulator is idle, the collector sends the sums as nine return beats on consecutive
cycles, beat 0 first. The SVD unit writes each beat into its register file in the cycle it
arrives at the west bay, and the sequencer, seeing beat 8, raises the SVD unit's ``start`` two
cycles later. The sequencer issues no pass between the refit pass and the SVD unit's ``done``,
and the label pass follows ``done``. The next sums come only after that label pass and at
least one scoring pass of the next object, so the SVD unit is always idle when sums arrive.
A frame can't end or take new packets during a refit, because ``in_ready`` is low until its
output is sent, and a point with a double error is only left out of the sums. Only a reset
cuts a refit short. It returns the collector, the sequencer and the SVD unit to idle, the
return stages are empty before it ends, and the next refit loads all nine beats again before
its ``start``.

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
a 46-bit sum, a normalizer, an integer square root that forms one root bit a cycle by the
non-restoring step (22 cycles, ``mseg_isqrt``) and a restoring divider that forms one quotient
bit a cycle (21 cycles, ``mseg_divider``).

The multiply-accumulate unit has four register stages. The operand stage holds A and takes B as
eleven radix-4 Booth digits, whose signs also carry the subtract of a term. The partial-product
stage adds the eleven rows in four groups of at most three, the term stage adds the four groups
into the exact 44-bit product, and the sum stage adds that product to the running sum, or to
zero for the first term of a sum. A select stage in front of the unit registers the job's
operand addresses and picks. So a product issued in cycle c reads its operands in cycle c + 1,
is in the sum at the end of cycle c + 4, and its rounded result is stored at the end of cycle
c + 5. The normalizer takes one cycle to merge the magnitudes of the three components, one for
the exponent and one for each component. The square roots of the scaled u_p, u_q, n_p and n_q
run back to back, one every 23 cycles, and each division overlaps the next square root. The
degeneracy test registers its compare of Ln with 256 Lu in two halves and sets the flag a cycle
after the Ln result.

At start the solver samples the three point pairs. Points 2 and 3 are replaced by u and w in two
steps, the low 9 bits of each difference in cycle 1 and the high 8 bits with the borrow in cycle
2. The jobs below follow on a fixed schedule, so every hypothesis takes the same time,
degenerate or not. With start high in cycle 0, ``ready`` is low from cycle 1 to 182 and
``done`` is high in cycle 183, within the 260 cycles that the section Triad solver allows.
``ready`` is high again in the cycle of ``done``, so the next start can come in that cycle.
``enable`` changes only at the edge that raises ``done`` and holds until the next ``done``.
``rotation`` and ``translation`` are the registers that the R and t jobs write, with no
output copy. They are valid from the cycle of ``done`` until the R job of the next
hypothesis writes its first entry, at the edge that ends cycle 145 of that hypothesis (its
start cycle counting as cycle 0). So a reader can take them in any cycle from ``done`` up to
cycle 145 of the next hypothesis, and while no next start has come. They mean something only
when ``enable`` is 1, because a degenerate triple still runs every job and leaves whatever those
jobs formed. A start while
``ready`` is low is ignored, and so is a start during reset. A reset in the middle of a
hypothesis drops it without a ``done`` and clears ``enable``, but leaves ``rotation`` and
``translation`` as they were, without meaning until the next ``done``.

The sequencer is the only reader. It writes ``rotation``, ``translation`` and ``enable`` into
its hypothesis bank at the edge that ends the cycle of ``done``. The sampler may start the next
hypothesis in that same cycle, which changes no output of the solver before the edge that
ends cycle 145 of the new run. A disabled hypothesis leaves its R and t in the bank, but the sequencer sends it
to the tiles as all zeros, and it never becomes the best hypothesis because it scores no
inlier.

========  ======  ==========================================================
job       cycle   products
========  ======  ==========================================================
Lu of p   2       3 squares of u_p (u_p is scaled from cycle 3, u_q from 8)
S of u_p  5       3 squares of u_p scaled; its root starts in cycle 12
n of p    8       6 products, 2 for each component
Ln of p   16      3 squares of n_p clipped; n_p is scaled from cycle 19
Lu of q   19      3 squares of u_q
S of u_q  28      root starts in cycle 35
n of q    31      6 products
Ln of q   39      3 squares; n_q is scaled from cycle 42
S of n_p  51      root starts in cycle 58
e1 of p   57      3 products by the reciprocal of u_p
S of n_q  74      root starts in cycle 81
e1 of q   80      3 products
e3 of p   103     3 products
e2 of p   109     6 products
e3 of q   126     3 products
e2 of q   132     6 products
R         138     27 products, 3 for each entry
t         165     12 products, 4 for each component
========  ======  ==========================================================

Each register group of the datapath has its own clock gate (``mseg_clock_gate``), open only in
the cycles that write it, so every clock of the solver stops while it is idle.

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
``norm_b(x1, ...)``    with k = max sw(xi) - b, every xi >> k, or for k < 0 every xi shifted
                       left by -k, so the widest of them is exactly b bits wide
``rsqrt(x)``           the integer nearest to sqrt(x): isqrt(x), plus one when
                       x - isqrt(x)^2 > isqrt(x). There are no ties.
``rdiv(a, b)``         a / b for b > 0, rounded to nearest with ties to even, so
                       rdiv(-a, b) = -rdiv(a, b)
``G(a, b)``            the Givens factors of the vector (a, b), below
``rot(c, s, u, v)``    (RNE(c u - s v, 16), RNE(s u + c v, 16))
=====================  ========================================================================

The rotation factors c and s have 16 fraction bits, so 1.0 is 65,536. ``G(a, b)`` is:

1. (a', b') = norm_17(a, b), so abs(a') and abs(b') are at most 2^16, and the larger is at
   least 2^15 unless a = b = 0.
2. r = rsqrt(a'^2 + b'^2), from 2^15 to 92,682, or 0.
3. If r = 0, then c = 65,536 and s = 0. Otherwise c = rdiv(2^16 a', r) and s = rdiv(2^16 b', r).

Since r >= abs(a') and r >= abs(b'), both factors lie in [-65,536, 65,536] and fit 18 bits signed.
The pair (c, s) is the rotation that takes (a, b) onto the first axis. Because r is never below
2^15, the length of (c, s) is within 2^-15 of 1.0 for any nonzero (a, b), however small. Note that
this needs the left shift of norm_17. Taken as they are, G(1, 1) would give r = 1 and
c = s = 65,536, a factor of length 1.41, and G(2, 2) would give r = 3 and a length of 0.94.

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
cycle 0, ``done`` is high in cycle 3,118.

The microprogram is decoded at the next, the target and the return address in parallel, each
held in a register, and the branch picks one of the three words at the end of the cycle. A
product passes six stages:

=================  ==============================================================================
stage              work
=================  ==============================================================================
read               register file through one-hot row and column selects, source select and tail
                   zero, with the selects of the B path
operand            shift of A, select of B. A normalization's shift, left or right, is one right
                   shift of A placed 17 bits up, by k + 17 (0 to 38).
partial products   18 rows of an AND array, reduced by four levels of 3:2 compressors into two
                   carry-save pairs
product            three more 3:2 levels, with the sign correction and a subtraction's inversion
sum                one 3:2 level against the accumulator and one 58-bit carry add
write-back         rounding and the register-file write
=================  ==============================================================================

Every step other than a product waits until the pipeline is empty. The steps that read a column
compare, a signed width or the A value directly (the orders, the scans and normalizations, and the
rounding of R) wait one cycle more, because these are registered. The divider decides a too-wide
quotient in its first step and rounds in a step of its own after the last quotient bit. The phases
were counted in the simulator from the unit bench on commit 9e2dc76, by the cycle in which the
first word of each phase is in flight:

==============================================  ==========
phase                                           cycles
==============================================  ==========
start cycle and H, two passes                   81
12 Jacobi steps (4 sweeps), about 193 each      2,321
column order                                    37
G1 and G2 with their row rotations              203
tail Jacobi step                                198
tail order                                      27
G3                                              86
sign fix and the three rotations of V           57
R rounded and saturated                         23
translation, three divisions                    85
total, ``start`` to ``done``                    3,118
==============================================  ==========

Ports
~~~~~

The SVD unit takes the refit sums from the return bus into its register file, one 64-bit beat
in each cycle with ``load`` high. The sums are the 576-bit word {Spq, Sq, Sp, n} that the
collector sends, with n in bits 11:0, and beat i (``load_index``, 0 to 8) is its bits
64 i + 63 to 64 i. A beat replaces those bits and keeps the others, so the beats may come in
any order, on any cycles. ``start`` samples no input. It runs the unit on the sums as loaded,
and the run then overwrites the stored Spq with W and V. So all nine beats must be loaded
after one ``start`` and before the next, and ``load`` must be low from ``start`` to ``done``.
The unit does not check this. A beat that arrives during a run corrupts it, so the sequencer
raises ``load`` for sums beats in its refit phase alone, which also keeps out beats that a
reset leaves in the return stages.

``ready`` is low from the cycle after ``start`` until the cycle after ``done``, and while ``reset``
is high. ``rotation`` and ``translation`` are written in the last 101 cycles before ``done``, the
rotation from the edge that ends cycle 3,016 and the translation from the edge that ends cycle
3,060. They hold until the next run reaches that point, so they are valid from ``done`` to at least
3,000 cycles after the next ``start``. A reset in mid-run abandons the run. The reset does not
clear the register file, so a reset while beats are being loaded leaves some sums old and some new,
and all nine must be loaded again before the next ``start``.

The refit accumulator takes a point in any cycle with ``point_valid`` high, at most one every
ceil(9 / REFIT_LANES) cycles (9, 5 or 3), and adds it to ``count`` at once. Its sums are
complete when ``busy`` is low, at most ceil(9 / REFIT_LANES) + 4 cycles after the last point.
``clear`` zeroes the count and the sums and drops a point whose products are still in flight.
A point given in the same cycle as ``clear`` is the first point of the new pass.

Degenerate sums
~~~~~~~~~~~~~~~

No input needs a special case beyond those written above. All points equal (H = 0) leaves W at
zero, every Givens and Jacobi step gives (65,536, 0), and R is the identity. Points on a line,
within a unit or two of a line, or on two positions give an H of rank 1 (or nearly so). After the
sweeps and the QR, columns m and l then hold only rounding residue of a unit or two, and the tail
step and G3 take their factors from it. The normalizations scale that residue up to 18 and 17
bits first, so these factors have unit length like any other, and the second axis that they
choose is arbitrary but harmless, since no inlier lies off the line. The result is always a
proper rotation, within rounding, and depends only on the sums.

For example, 11 inliers p = (1000 + 3s, -2000 + 4s, 500 + 12s), s = 0 to 10, each moved by
(300, -200, 100), give R = [-905 282 388; 7 -820 613; 480 544 723] / 1024 with
det R = 1.000 (the ``collinear`` case of the testbench).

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
of the 5,000. The figures below are those of this run, and of the comparisons above, on
commit 666dec7. Every R of the 5,000 sets, the ill-conditioned ones included, is a proper
rotation within 1% (each entry of R^T R - I and det R - 1).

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

Output stream
-------------

When the loop ends the output formatter (``mseg_stream_out``) sends, in this order:

==================  ======================  ======================================================
beat                count                   contents
==================  ======================  ======================================================
header              1                       63:56 = 8'hA5, 55 = 0, 54 packet error flag,
                                            53 detected flag, 52:48 tag, 43:32 N, 3:0 K
                                            (objects found)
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

The three error counts saturate at 65,535. They clear when the sequencer issues status 0, so they count
from the previous status beat (packet errors in idle count toward the next frame).

The two flags in the header tell the object tracker, before the records and labels arrive,
whether points or packets of the frame were lost. The packet error flag is 1 when the packet error count is not
zero, and the detected flag is 1 when the detected count is not zero. The corrected count sets
no flag, because a corrected word loses no point. The sequencer forms both flags from the counts
in the cycle in which it forms the header, and neither count can change between the header and
status 0 (Interface, section Header error flags), so the flags match the counts that the same
frame's status 0 reports.

Releases up to 3.0 send 0 in header bits 55:53. Release 3.1 added the two flags as ECO 2, a
metal change on the routed top, and from release 4.0 they are part of the RTL.

A scoring pass lasts from the cycle in which the sequencer registers its first load command,
five cycles before the first load beat is on tile 0's west pins, to the cycle in which its report beat
leaves tile 7. Status 1 gives the longest scoring pass of the frame (the first one of equal
length), the number of point beats in it, which is N, and the number of scoring passes. Only the
passes of RANSAC rounds are scoring passes, and refit and label passes are not counted. A frame
with no scoring pass reports 0 in all three fields.
The locked goals hold the longest pass to at most 2,200 cycles with at least 2,048 points. The
``workload`` run reports 2,157 cycles for its longest pass of 2,048 points (the simulator on
commit 9e2dc76).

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
unit, the refit accumulator and the output formatter when idle, and the registers that are
written seldom and held long: the frame settings, the sampler's point slots, the sequencer's
hypothesis banks, best hypothesis and records, and the SVD unit's n, Sp and Sq. These are written through their gates
rather than held by a multiplexer. The priority of every requester on the macros is given in
the interface description.

Timing budgets
--------------

The period is 833 ps at the slow corner (SS, 0.63 V, 100 C), with 30 ps of setup and 8 ps of
hold uncertainty and 5% on-chip variation, early and late, on cells and nets. Hold is closed at
the fast corner (FF) too. The SRAM macros have only a typical view (218 ps clock to output), so
every path into and out of them is derated by 10%.

SRAM macro pins. The macros' typical view gives flat setup and hold times of 50 ps, and the
10% derate reaches its delay arcs but not these tables, so every slack at a macro pin is an
estimate. Paths that end at a macro's input pins (address, write data, chip and write enables)
therefore keep a margin beyond the clock uncertainty: at least 20 ps of setup slack at SS and
10 ps of hold slack at FF, that is 40% of the setup time and 20% of the hold time. The repair
steps of the layout time these pins with a clock uncertainty of 40 ps for setup and 28 ps for
hold on the macros' clock pins. The hold figure also covers the wires into the write data pins,
which the estimates of the repair steps read up to 15.4 ps slower than extraction (runs: SRAM
pin margins). Paths that start at the read data pins keep the clock's own margins.

Top ports. The ``in_`` ports have 450 ps of input and output delay and the ``out_`` ports 400
ps, against the mean clock arrival at the port registers, with a BUFx4 driver and a 5 fF load.
That leaves 383 ps inside for an input and 433 ps for an output. Every port goes straight to or
from a register, except that ``in_valid`` and the four type bits of ``in_data`` also reach
``in_ready``'s register through a few gates. ``in_ready`` leaves its register through one AND
gate with the central reset synchronizer's output, and ``out_valid`` through one AND gate with
the east port's own reset synchronizer (see Clock and reset).

Tile boundary. Every west input feeds a register and every east output comes from one. An east
output must leave within 250 ps of the tile's mean clock arrival at SS, so its output delay is the
period less 250 ps (583 ps). A west input may arrive 250 + 117.5 ps after the mean arrival, the
neighbour's latest output plus the clock offset that the hold budget below also allows, rounded
to 370 ps. The two budgets are derived in the section Speed grade. Hold across an abutment is budgeted once, at the
receiving tile's west pins. The top allows 100 ps of skew between any two flops, so the
neighbour's launching register may be clocked up to 100 ps before the receiving tile's mean
arrival, and 5% variation on a 350 ps unshared tree moves it a further 17.5 ps earlier. The
fastest clock to output of a launching register is 23 ps (SDFHx1, SLVT, FF, at the smallest
slew and load), so data can reach a west pin 23 - 117.5 = -94.5 ps after the mean arrival. The
tile therefore takes a -min input delay of -95 ps on every west input, which hold-delay cells on
the west inputs meet, and gives the 95 ps back as a -min output delay on the east outputs, so the
two budgets of one abutment add up to zero. The top tree brings the eight tile clock pins within
10 ps of each other.

Clock insertion. Inside a tile the clock pin to any flop is at most 350 ps with 80 ps of skew
(aim 250 and 40). At the top, root to any flop, the tiles' flops included, is at most 595 ps with
100 ps of skew, so the top tree reaches each tile's clock pin at 595 ps less the tile's own
insertion delay and balances its own flops to the tiles' flops.

Long wires. The return bus runs about 500 um from the collector to the west bay, and the label
path about 800 um each way between the label macro and the output formatter. Both carry a
register at least every 250 um, in the strips above and below the array (``mseg_pipe`` stages).
No multicycle path is planned.

Timing views. The tile's Liberty views are written one corner a session, without a driving
cell on ``clk``. Each view joins two models of the routed tile (finding R6). Its setup and hold
arcs come from a model with the tile's own 5% derates, late on the data inside and early on the
capture tree for setup, the reverse for hold, as flat timing derates them. Its delay arcs
(clock to output, feed-throughs) come from a model without derates, and the top derates them as
its own cells. The top's constraints put no derate on the tiles' check arcs.

Speed grade
-----------

Release 3.0 runs the block at 1.2 GHz, a functional period of 833 ps at SS. The timing budgets
of the section Timing budgets, the pass and solver bounds and the tile latency bound are those of
release 2.0, and the goals that change are listed at the end of this section. We ran release
2.0's RTL at 833 ps through placement first (runs: speed-grade baseline). The tile met the
period as it stood, and the top missed by up to 60 ps in seven units, so the changes below are
confined to those units, the tile's flow and port budgets, and the clock plan.

Synthesis builds every timed path to its own estimate of the layout and trades the time that is
left for area, so a path that meets the estimate lands 35 to 60 ps above zero at placement
whatever its depth. A stage is therefore added only where a path misses because of its logic
depth, and the register goes where that logic is deepest. The figures in brackets are the worst
slacks of the baseline.

Units
~~~~~

=====================  ===============================================  ==============================================
unit                   release 2.0                                      release 3.0
=====================  ===============================================  ==============================================
stream input           port decode (type, mode, count) in front of the  ``in_data`` goes straight into the beat
                       frame state registers (-60.4 ps)                 register, and the frame state steps on the
                                                                        registered beat. ``in_ready`` looks one beat
                                                                        ahead of that state, and takes only
                                                                        ``in_valid`` and the type bits from the port.
SEC-DED encoder        overall parity formed from the check bits        overall parity formed straight from the data
                                                                        bits (mask 32'h2DA65CB7), a shallower tree
point store write      encoded and flipped words straight into the      a write stage registers the encoded words,
                       macros' pin registers (-15.8 ps)                 index and valid beside the stream input, and
                                                                        the pin registers take them a cycle later
point store read       macro, read register, decoder into the pass      a decode register after the three decoders,
                       issue and the sampler (-4.1 ps)                  so point reads take 4 cycles instead of 3.
                                                                        Label reads keep 3.
sequencer              3-stage command delay line, 16:1 hypothesis      4-stage delay line to match the point read.
                       read selected through logic                      The read select, the load beat's source
                                                                        selects and the label word count are
                                                                        registered.
sampler                four 4x12 products summed into the index         each product is the sum of two multiples of N
                       (-17.6 ps)                                       (0, N, 2N or 3N, with 3N held in a register),
                                                                        and the products are added in two registered
                                                                        pair sums and a final add
refit accumulator      16x16 lane product in one stage, 28-bit sums     p times each byte of q, registered with a copy
                       in one add (-43.4 and -10.5 ps)                  of p for each, then their sum. The sums of p
                                                                        and q add their lower 16 bits, and the carry
                                                                        and sign into the upper 12 a cycle later. The
                                                                        clear comes decoded from a register.
east-bay reset         central synchronizer, 200 ps of wire             tile 7's ``east_rst_n``, registered beside the
                       (-14.9 ps)                                       east bay (section Clock and reset)
triad solver           3-stage multiply-accumulate, 17-bit              select stage, 4-stage multiply-accumulate with
                       differences, 45-bit degeneracy compare           B as radix-4 Booth digits, differences in two
                       after the sum, job decode and operand select     halves, compare flags registered, normalizer
                       in one cycle (-52.6 ps)                          magnitude registered, non-restoring square
                                                                        root (section Triad solver arithmetic)
SVD unit               fetch behind the next-address select, 32x9       next address decoded in parallel, read stage
                       products and a 58-bit accumulate in series,      with one-hot selects, carry-save products
                       divider width compare at start (-51.5 and        with four compressor levels registered,
                       -47.9 ps)                                        divider width test in its first step, order
                                                                        compares and scan width registered (section
                                                                        SVD arithmetic)
tile                   8 stages, setup repaired to 10 ps                8 stages and release 2.0's RTL, setup repaired
                                                                        to 50 ps (see Tile below)
=====================  ===============================================  ==============================================

The sampler's LFSR now steps in the check that starts a draw, where release 2.0 spent a cycle of
its own on it, so the pair sums take that cycle and a draw still takes nine. Input writes reach
the macros' pins a cycle later, but ``frame_loaded`` is not delayed. Writes have the first claim
on the macros, and the first label check of a frame reaches the pins several cycles after the
last write.

Every added register is an ordinary flop that the flow swaps for a scan flop, on the free clock
or behind a clock gate whose test enable is ``scan_en``. Valid bits and control registers of the
added stages are reset with their unit, and data registers are written before they are read.
The triad solver adds four clock gates, each forced open in reset like the others, and no other
unit adds one. Sizes counts them in its row of clock gates.

=================  ============================  ===============================  ============================
gate               module                        enable                           registers
=================  ============================  ===============================  ============================
``u_term_gate``    ``mseg_multiply_accumulate``  the partial products' valid bit  the term (the exact product)
``u_merge_gate``   ``mseg_triad_normalizer``     ``start``                        the merged magnitude
``u_high_gate``    ``mseg_triad_solver``         start, and cycle 2 of a run      the upper 8 bits of u and w
``u_select_gate``  ``mseg_triad_solver``         ``issue``                        the select stage
=================  ============================  ===============================  ============================

Each gate's enable is timed at the gate's clock pin, a leaf ahead of the flops it feeds, so the
enable path must meet 833 ps there. A gate whose enable sticks at 1 changes no output, so the
testbench can't catch such a fault.

Added registers
~~~~~~~~~~~~~~~

Each unit adds the registers below, counted in the RTL at ``REFIT_LANES`` = 1. The column
synthesized is the difference of the two releases' rows in Sizes, where synthesis drops
registers that are constant or equal.

=================  ====  ===========  ===============================================================
unit               RTL   synthesized  registers and reasons
=================  ====  ===========  ===============================================================
stream input       -3    +1           The start, point and last-point registers of the decode go,
                                      since the decode is formed from the beat register.
point store        +227  +227         Write stage of 129 (three 39-bit words, index and valid), so
                                      that the check trees and the wires to the macros take a
                                      cycle each. Decode register of 96, the issued point's label
                                      bit and two read tags, less the old count enable, so that the
                                      decoders and the pass issue take a cycle each.
sequencer          +20   +19          A fourth delay stage (9) to match the point read, the read
                                      port's select (1) and the source selects (2) of the load beat,
                                      so that the multiplexers into the chain payload start at
                                      registers, and the label word count (8), registered once a
                                      frame.
sampler            +54   +45          Two 20-bit pair sums, which split the index sum, and 3N (14).
                                      Synthesis drops constant top bits of the pair sums.
refit accumulator  +82   +82          Half products (48), their group (4) and valid bit (1), a copy
                                      of p (16) that halves its load, carries and signs of the split
                                      sums (12) and the pending bit (1) that keeps ``busy`` high for
                                      the last carry.
top                +1    +1           The refit clear, decoded before the last forward stage, so
                                      its fanout to every sum starts at a register.
triad solver       +172  +169         Borrows of the split differences (12), select stage (30),
                                      multiply-accumulate from 186 to 263 (77), compare flags and
                                      their valid bit (5), merged magnitude and a phase bit (36),
                                      one more stage of result tracking (12).
SVD unit           +295  +295         Partial-product stage (171), read stage (71), product
                                      registers (12), one-hot row and column kinds (9), halves of
                                      the order compares (9), return address (7), scan width (6),
                                      loop position and ends (7), divider (3).
total              +848  +839
=================  ====  ===========  ===============================================================

The added registers are about 7.7% of release 2.0's 10,960 at the top, and most of them are
idle most of the time. The write stage is written only in load. The refit's registers sit behind
its gate, which opens only in refit passes, and the SVD unit's behind a gate that is open for
about 25,000 cycles of the longest frame. All but 19 of the solver's sit behind gates that open
only in the cycles that write them.

Cycle counts
~~~~~~~~~~~~

=============================================  ==============  ==============  =======================
count                                          release 2.0     release 3.0     bound
=============================================  ==============  ==============  =======================
tile latency L                                 8               8               at most 10
first load command to load beat on tile 0      4               5               none
scoring pass, 2,048 points                     2,156           2,157           2,200
triad solver, start to done                    179             183             260 (back-to-back passes)
SVD unit, start to done                        2,611           3,118           none (eight runs a frame)
point read, request to decoded data            3               4               none
label read, request to data                    3               3               none
sampler draw                                   9               9               none
refit, last point to ``busy`` low              ceil(9/L) + 3   ceil(9/L) + 4   none
=============================================  ==============  ==============  =======================

The sequencer counts no tile, solver or SVD cycles. It follows the report's return, the solver's
``done`` and the SVD unit's ``done``. Its command delay line grows by one stage with the point
read, so it registers its first load command five cycles, instead of four, before the first
load beat reaches tile 0. The refit's sums complete one cycle later after the last inlier, and
the collector already waits on the accumulator's ``busy`` before it sends the nine sums beats,
so the SVD schedule (``start`` two cycles after beat 8, no pass until ``done``, the label pass
after ``done``) is unchanged. The solver's R and t hold to cycle 145 of the next run, and the
sequencer still takes them in the cycle of ``done``.

The longest frame at ``REFIT_LANES`` = 1 (case ``frame_time``) takes 4,511,880 cycles in the
simulator, or 3,758 us at 833 ps (``make frame-time`` on commit 9e2dc76), against 4,503,928 on
release 2.0's RTL (runs: frame time). The count of the schedule with the sampler's waits is
4,508,565 in the same run. The ``workload`` run reports 2,157 cycles for its longest pass.

Goals
~~~~~

Release 3.0 keeps release 2.0's power goals as energy per cycle, with 15% more allowed. At TT on
the workload that is at most 3.19 mW for the tile (2.314 mW at 1,000 ps, times 1.2 and 1.15) and
58.9 mW for the top. For the top, the SRAMs' stated 20 mW is held fixed and the other 28.2 mW of
release 2.0's 48.20 mW is scaled the same way. The goals for the top's synthesized logic cells
(37,747) and registers (10,960) are dropped. The registers that each unit adds are counted with
their reasons above instead, and Sizes holds the by-unit counts of releases 2.0 and 3.0. The tile's
outline goal is 2,777 um2 (section Floorplan).

Tile
~~~~

The tile met 833 ps with release 2.0's RTL (+44.7 ps at placement, +22.9 ps setup and +8.1 ps
hold routed, with setup repaired to 10 ps). Three restructurings at L = 8 and a candidate at
L = 10 were placed, and none raised the worst class clearly, since synthesis spends a lighter
stage on smaller adders. The tile keeps its eight stages and release 2.0's RTL, so the commit
marks, reset and report beat behave as the section Scoring chain gives them. Instead, the
tile's flow repairs setup to 50 ps after the clock tree and after routing, where the margin is
lost, which gives +54.9 ps setup at SS and +8.8 ps hold at FF in the routed tile's report
(the tile's flow on commit 9e2dc76, run by ``make sizes-units``).

Its port budgets at the abutment were re-derived at 833 ps from the placed tile's measured clock
to output. The latest east output, ``east_rst_n`` from the reset register, left 230 ps after the
mean clock arrival at SS, so an east output must leave within 250 ps (output delay 583 ps). The
neighbour's register may be clocked 117.5 ps after ours (the top's 100 ps skew limit and 5% of a
350 ps unshared tree), so a west input may arrive 370 ps after our mean arrival. That leaves 433
ps for the west inputs' hold padding and the first stage, which the padding's 300 ps at SS fits.
With release 2.0's share of the period on each side (600 of 1,000 ps, so 500 of 833) the west
inputs missed at the clock-tree stage by 3.7 ps of setup and 17.2 ps of hold. The hold budget of
-95 ps is unchanged.

Clock plan
~~~~~~~~~~

The tile's tree is unchanged: 350 ps insertion and 80 ps skew at most, aims of 250 and 40. At
the top the tiles hang on their own trunk above the array, a binary tree with delay cells
between the clock port and its root, and the SRAM gates on the nearest free register leaf. The
trunk's delay is now set on the routed top: the route stage extracts the parasitics, compares the
middle of the tiles' flops with the middle of the top's own flops at SS (the SRAMs' clock pins,
which come later through their gates, left out) and takes out or puts in the delay cells that
bring them nearest, then routes the touched nets again. Placement estimates read the top's tree
50 ps slower than extraction and the trunk 16 ps slower, which is why release 2.0's routed top
clocked the tiles' flops 59 ps late and spread its flops over 92.9 ps. On that database the
routed balance took two delay cells out and brought the spread to 53.4 ps. The goal is at most
70 ps at SS over the top's and the tiles' flops, against the limit of 100.

Moving the tiles' clock after the repair steps changes the slack of the paths between the top
and the tiles by the same amount. Those paths have over 150 ps of setup slack at placement (runs:
speed-grade baseline), and their hold is judged at sign-off and by flat timing.

The stream port registers are those that capture ``in_valid``, ``in_data`` and ``out_ready`` and
those that launch ``in_ready``, ``out_valid`` and ``out_data``, 206 in all. The port budgets count
from the mean clock arrival over the top's registers, so these registers should be clocked at
that mean at SS and at FF. They sit at the die's west and east edges, at the ends of the tree's
longest branches, and the tree builder balanced them on placement estimates. Release 4.0's first
routed top clocked the output formatter's registers up to 38 ps before the mean and the beat
registers up to 26 ps after it. The flow therefore gives the port registers of each clock net a
branch of their own. It taps their net or a net up to two buffers above it, through one or two
buffers (BUFx2, BUFx4 or BUFx8), whichever candidate brings them nearest the mean at both
corners with no slower clock edge than the tree gives other registers. The clock tree stage
chooses on placement estimates and the route stage again on the global route's wires, each
before repair. The routed top has every port register within 9 ps of the mean at SS and 10 ps at
FF, against the 5% of the period (41.65 ps) that sign-off allows (runs: stream port clocks).

Even on the mean, a stream input's hold at FF carries about 22 ps of derates from the reference
register's tree and the capture register's, which share no credit, and ``out_ready`` reaches
``valid`` through 33 ps of logic. The stream inputs, ``out_ready`` included, are padded to 16 ps
of hold in the flow for 10 ps at sign-off. After detailed routing the route stage takes out hold
cells on the stream ports' paths that the extracted wires show to be needless and pads input
ends that fall short.

Scan link into tile 0
~~~~~~~~~~~~~~~~~~~~~

In release 2.0 the top's chains entered tile 0 through a select that passed ``scan_in`` to the
tile outside shift, so in the functional mode a path ran from the ``scan_in`` ports into tile 0's
scan flops, whose Liberty times SI whatever SE holds (+6.8 ps at 1,000 ps in flat timing). The
RTL now feeds tile 0 ``scan_in`` gated by ``scan_en``, and the stitched select keeps that gate's
output outside shift, so the functional mode's case analysis on ``scan_en`` holds tile 0's scan
inputs low and the timing tool removes the path.

Floorplan
---------

Tile. The outline comes from the synthesized cell area, with every flop counted at the size of
its scan twin, at 58% utilization and 1.6 times as tall as wide, on the site and track grids.
Synthesized for 833 ps, the tile's cells take 1,600.88 um2 with their scan twins, so the tile
is 41.472 x 66.960 um (2,777 um2), the outline that the floorplan of commit 9e2dc76 gives and the
goal of release 3.0. Releases 1.0 to 2.0 kept the 40.608 x 64.800 um of the first synthesis
(1,543.9 um2). Release 3.1 keeps the outline with 14 spare islands (21.43 um2) in it, which
start placement at 58.4%. The floorplan check measures before the spare stage and does not count
them. The chain pins sit on M4 along the west and east edges, spread over the height in
the order of the port table, each east pin at exactly its west pin's y. ``clk`` sits on M5 at the middle of the north edge.
Signals route on M2 to M5, and VDD and VSS are M5 straps that are also the tile's supply pins.

Top. The 2048x39 macro is 166.6 um tall with all its pins on one long edge, so it sets the die's
height, and the die is about five times as wide as tall. The west bay holds the stream input,
the four macros as (MY, channel, R0) and (MY, channel) with the label macro, and the sampler,
triad solver, SVD unit and sequencer between the macros and tile 0. The eight tiles stand in one
row at mid-height with 5 um channels kept free of cells. The east bay holds the collector, the
refit accumulator and the output formatter. The strips above and below the array carry the
long-wire registers and the clock trunk. The top routes on M1 to M7, and over the tiles on M6
and M7 only.

Power. The tile has M1 and M2 rails and M5 straps. The top has M6 horizontal and M7 vertical
straps over the die, joins the tiles' M5 straps from M6, and crosses the macros' M4 stripes with
M5 straps. The top's supply pins are its M7 straps. The 3% static drop is shared out as 1.0%
inside a tile and 2.0% at the top. The top's analysis counts 6 mW for each 2048x39 macro, 2 mW
for the 256x32 macro, and for each tile the power of the tile's own sign-off run at the
workload's activity, applied at the tile's M5 supply pins. An analysis in which a tile draws no
current fails (finding R14).

Spare cells
-----------

Both levels carry islands of spare cells in their base layers, so that a small functional fix
after tape-out needs new metal and via masks only. The islands go in after global placement and
stay where they are put.

What an ECO needs. The units are register pipelines with narrow control around them: counters
and flags in the west bay, selects and enables into wide beat registers, compares and adders in
the tile stages. A fix there is an extra term in an enable or select, a flag from a counter, an
inverted or swapped bit, or one more register stage on a few bits. ECO 1 (the frame tag, release
1.1) is the one measured case. Its 25 gates were OA332, AO32, OR2, inverters and buffers in front
of 10 new registers, because the beat register lacked five bits and the tag needed five more. We
therefore expect a small ECO to need a few two-input gates, an AND-OR or OR-AND of two pairs for a
select, an XOR for a bit fix or a compare, buffers for a long wire, and a flop for each new
register bit.

Island. Every island holds the same 16 cells, listed in ``flow/spare_island.txt``:

=========================  =====  ================================================================
cell                       count  use
=========================  =====  ================================================================
NAND2xp5, NOR2xp33         2, 2   any function, in trees
INVx1                      2      polarity
AOI22xp5, OAI22xp5         1, 1   select or enable terms, or a NOR2 or NAND2 with one pin per pair tied
AO22x1                     1      a two-way select, since the kit has no multiplexer cell
XOR2xp5, XNOR2xp5          1, 1   bit fixes, compares, parity
BUFx2, BUFx4f              1, 1   long wires and hold
SDFHx1                     1      a new register bit, with scan
TIELOx1, TIEHIx1           1, 1   the island's tie-low net and a tie-high source for an ECO
=========================  =====  ================================================================

The logic cells are LVT, so that an ECO path is no slower than the cells around it, and the flop
is the design's own RVT scan flop. An island is 5.7 um wide and one row high (1.53 um2).

Pitch. A gate taken from the island nearest its sink adds at most twice the island distance R of
wire to a path. Timed at the slow corner with the kit's M2 and M3 wire figures, and with the
slower edge at the next input counted, 30 um of wire costs about 65 ps behind a NAND2xp5 and
88 ps behind a NOR2xp33, and 60 um costs 126 and 173 ps. Behind the island's BUFx4f, 60 um costs
36 ps plus about 20 ps for the buffer. A NOR2xp33 may drive at most about 65 um and a NAND2xp5
about 95 um before its edge passes the library's 320 ps limit, so an ECO puts the island's
buffer on every longer hop. At the top, R = 30 um keeps the whole detour within about 175 ps
unbuffered and 60 ps buffered, which the top's control registers (the ones that a small ECO
touches) have to spare at 833 ps. In the tile every stage fills most of the cycle (release
3.0's worst setup slack is +52.6 ps), so R = 15 um, and a fix on a stage with less than about
90 ps of slack goes through the buffer. No point of the standard-cell area may lie farther than
R from an island, measured as wire runs (the sum of the x and y distances to the island's box).

The logic cells are the kit's smallest drives, which the flow's list of unused cells bars
because they crowd pins in dense logic. An island leaves two free sites on either side of its
row, so its pins can be reached, and the x1 sizes would make an island 6.86 um wide and put the
top at 3.1%, over the limit. An ECO path on these cells is therefore slower than the logic
around it, and the buffers make up for it.

Insertion. The stage ``flow/spares.tcl`` takes the rows of the placed level and cuts out the
blocks with their halos, the blockages (the channels between tiles) and the fixed cells, which
leaves the standard-cell area. It seeds islands on a diamond lattice of pitch R less 2 um, whose
cells of radius R tile the plane, and then adds an island at each sample point (every micron
along about one row in four) that is still farther than R less 1 um from one. Each island takes
the free stretch of a row nearest its target, within six rows, with two sites clear on either
side, and is placed FIRM. Instances are named ``spare_NNN_KIND`` and the island's tie net
``spare_NNN_tie_lo``, so that an ECO and the checks find them by name. The spare area must stay
within 3% of the level's cell area. The 3% is taken against the level's
other cells in the final layout, fill and decaps left out, which is what ``make check-spares``
measures. The stage prints its own share at global placement, before the tree and repair add
cells. On the base (commit c1408d6) the tile has 14 islands, 21.43 um2 or 1.23% of 1,748.17 um2,
and the top 130 islands, 199.02 um2 or 2.39% of 8,315.83 um2. The tile's outline stays at
41.472 x 66.960 um (2,777 um2) with its islands in it, which starts placement at 58.4% rather
than 58%.

Islands at the control registers. A small ECO starts from counters, flags and states, and at the
top these gather in the west bay between the macros and tile 0. The lattice alone gave ECO 2
(release 3.1) five islands within R of its 34 registers, so its trees took spares up to 69 um
away (design review, R4-1). Since release 4.0 the stage adds islands there at both tops, after
the reach islands. It finds the control registers in the placed database: every register whose
bus has at most 16 bits (``spare_control_width``) in the units that ``spare_control_units``
names (stream input, sequencer, point store, sampler and triad solver), less the memory
controller's registers at the macros' pins, whose channels keep their rows. Each of them should
have four islands' two-input functions (36, ``spare_control_functions``) within R. The stage
scores targets on a 2 um grid by the registers still short within R less 2 um, places an island
at the best target in the standard-cell area (on a tie, the one nearer to its registers), and
repeats while a register is short and the spares stay within 3% of the cells by its own measure.
The tile sets no control units and gets no extra island. The compact top sources the 5:1 top's
settings, so it follows the same rule. The layouts of commits 00d835f (``make gds-top``) and
5346b0b (``make gds-compact``) gave:

=======  ===================================  ===========  ===========  ===========================
top      islands (lattice, reach, control)    stage share  final share  registers short of 36
=======  ===================================  ===========  ===========  ===========================
5:1      153 (80, 50, 23)                     3.00%        2.80%        4 of 1,361, with 27 each
compact  82 (22, 37, 23)                      1.64%        1.39%        none
=======  ===================================  ===========  ===========  ===========================

The layouts of release 4.1 (commit cae01cf) hold 85 islands at the compact (22, 37 and 26 at the
control registers, 1.45% of its cells by ``make check-spares``, none short) and 153 at the 5:1
top (80, 50 and 23, 2.80%), where 6 of 1,359 control registers are short of 36 and the fewest
has 9.

On those layouts ECO 2's registers reach 13 islands (117 two-input functions) within 30 um at the
5:1 top and 11 (99) at the compact, against 5 (45) in release 3.1. ``make spare-density`` counts
this for ECO 2's cone and five other groups of control registers (the sequencer's beat
registers, the stream input's and the point store's counts, and the sampler's and triad solver's
control). On release 4.0's layouts the 23 added spare flops cost about 0.14 mW of clock power at
each top (runs: spare density at the control registers).

Ties. Every input of a spare logic cell and the flop's D, SI and SE sit on the island's tie-low
net, driven by its TIELO cell, never on a rail. An ECO cuts a pin off that net with a via or a
short M2 segment and joins it to its own net. The TIEHI cell's output is left open for an ECO
that needs a high pin, such as an AOI22 used as a NOR2.

Flops. The spare flop's clock pin is on the clock net before the tree is built, so the tree takes
it as a sink and clocks it like any register. Its outputs are open, and it is in no scan chain,
so chain lengths are those of the design. An ECO that uses a spare flop cuts D, SI and SE off
the tie net, joins SE to the nearest scan enable net and stitches the flop into the nearest
chain: SI takes the net of the chain flop before the insertion point, and QN drives the SI that
net fed. That chain grows by one flop, and the chains stay within 0.3% of each other. The ECO
writes its own chain report for the scan shift check, and its timing covers hold at FF on the
two new links in shift. Of the top's 130 spare flops, 69 sit on leaves that clock spare flops
only, so both new links cross clock leaves there.

The tree's cost is small but not zero. At the top 34 of the 486 leaf buffers drive spare flops
only (3 of 113 in the tile). In the base's sign-off these leaves and the flops draw about
0.72 mW over the block, and the spare flops are the earliest sinks: the top's skew is 48.8 ps
at SS with them and 44.9 ps without (goal 70 ps), and the tile's moves from 15.0 to 15.2 ps.
Insertion is set by design registers at both levels.

Masks. A metal ECO changes V1, M2, V2 and M3 at both levels and holds every M1 wire, M4 and every
layer above. Each V1 that it adds or removes at a cell pin has an enclosure on M1, and sign-off's
frozen check counts it as an M1 change too, so the ECO's sign-off configuration holds V3 and M4 up
but not M1. A pin leaves its tie net when its V1 or V2 is removed, and the held metal stays. At the
top, an M2 or M3 path between the strips above and below the tile array goes round one end of the
array (up to about 180 um from its middle), and the 2048x39 macros leave only 5 um strips above and
below them on M1 to M4. A net that does not fit the allowed layers takes another island first. Only
then may it use V3 and M4, with the reason written in the ECO record and the layer taken out of the
held list. The tie nets climb to M4 over each spare flop's inputs, so an ECO that uses a spare flop
frees its pins at V1 or V2 and leaves that M4 jog in place.

Protection. Spare logic cells, ties and tie nets are dont_touch from insertion. The flops are
dont_touch once the tree has taken them, since the tree builder stops at a dont_touch sink.
Setup and hold repair, sizing and Vt swaps act only on cells in timing paths, and a spare has
none, because its inputs are constant and its outputs open. The flow runs no power recovery, and
dont_touch would keep a spare from one. Scan stitching and the SRAM clock feed skip cells named
``spare_*``. The own check ``make check-spares`` reads the final layout of each level and fails
where a kind is missing from an island, a point of the standard-cell area is out of reach, a
spare input is off a tie net, a spare output drives a net or a spare flop is off the tree.

Compact derivative
------------------

The compact top ``mseg_compact`` is the same design as the 5:1 top: the module ``mseg``, its
RTL, its synthesized netlist and its constraints, with the same tile macro, in an outline of at
most 85,000 um2 for a smaller slot. Only the floorplan differs. Its settings are in
``flow/mseg_compact.tcl``, which reads the 5:1 top's and changes the floorplan alone, and the
scripts find every object by query. Both tops are built and signed off from one checkout.

Data flow. The stream enters on the west edge, the macros and the west bay's units feed tile 0,
and the chain leaves tile 7 into the collector, whose results return to the sequencer. In the
5:1 top that return runs back the length of the array (the return bus's path through its two
stages measures 512 um on the 5:1 top's working layout of commit a720d3e). If the array
folds in two, tile 7 comes back beside the west bay, and the collector and refit accumulator
sit next to the units that read their results. Only the output beats still cross the die, from
the sequencer's beat stage to the output formatter on the east edge.

Outline. The height stays 177.12 um, since the 2048x39 macro is 166.6 um tall with a 5 um halo
above and below, rounded up to 2.16 um. The width then follows from what lies west to east:

=======================================  ========  ==========================================
part                                     width um  contents
=======================================  ========  ==========================================
point and label macros with channels     123.704   as in the 5:1 top
halo east of the label macro             5.184
west bay logic                           97.480    97.2 um rounded up to nine M5 pitches;
                                                   west bay 5,968 um2 of cells at 38%,
                                                   collector box 800 um2 at 28%
tile array                               181.440   four tiles and three 5.184 um channels
turn halo                                5.184     the 113 turn wires, no rows
output bay                               34.560    output formatter, 270 um2
die                                      447.552
=======================================  ========  ==========================================

The die is 447.552 x 177.12 um, 79,270 um2 (50.5% of the 5:1 top's 156,858 um2 and 6.7%
under the goal of 85,000 um2), and 2.53:1. The west bay is 22.2 um wider than in the 5:1 top
because it holds the collector box too. The cell areas are those of the floorplan report, with
every flop at its scan twin's size. The routed layout's 8,937 um2 of cells, fill left out, take
25.5% of its 34,990 um2 of rows.

Rows of tiles. Tiles 0 to 3 stand in the south row at R0, from west to east, 4.32 um above the
south edge. Tiles 4 to 7 stand in the north row rotated by 180 degrees, from east to west, so
that tile 4 stands above tile 3 and tile 7 above tile 0. The rotation turns each tile's west
pins to the east, so tile 4's chain inputs face tile 3's outputs across the east end, and
within the north row each tile's east pins meet its neighbour's west pins at one y, as in the
south row. The middle strip between the rows is 34.56 um, plus 0.12 um that puts the north row
on the tracks (below). Within each row the tiles stand 5.184 um apart (at most 10 um), in
channels kept free of cells.

The rotation moves a tile's clock pin from the middle of its north edge to the middle of its
south edge, so every tile's clock pin faces the middle strip. It also mirrors the tile's pins
and M5 straps about its centre. The tile is 864 M5 pitches wide and 1,395 M4 pitches tall, so a
rotated tile's pins fall half a pitch off the top's M4 and M5 tracks unless its corner is half a
pitch off them too. The north row therefore stands 0.024 um east of the south row's columns
and at 0.024 um off the M4 pitch. The router drops onto the clock pin from an M6 track, and its
via overhung the pin's far end into the tile's obstruction (four shorts in the first routed
layout), so the north row moves up two M4 pitches more, to y = 105.96 um, where an M6 track
crosses the middle of every clock pin. The M5 straps of a rotated tile lie at mirrored places,
and the top's M6 straps cross all of them in either orientation, so the grid joins both rows
the same way.

The turn. Each of the 113 chain signals (payload, kind, inlier bits, valid, reset, scan enable
and the four scan bits) leaves tile 3's east edge on M4, rises through the halo east of the
array and enters tile 4's east edge on M4. The rotation reverses the pins' order in y, so the
wires nest: pin k at height p in the tile runs 168.6 - 2p um of vertical wire. Routed, the
turn nets are 40.0 to 177.2 um long (mean 108.9 um), against 5.2 um for the other abutments.
The tile's port budgets allow the turn 120 ps between the latest east output (250 ps after the
tile's mean clock arrival) and the latest west input (370 ps), less any skew between the two
tiles' clock pins. On the first routed layout, setup across the turn at SS keeps +190.8 ps
(``east_payload[14]``: 317.1 ps clock to output, 38.3 ps of wire), and hold at FF +165.0 ps
(``east_kind[0]``), with both tiles' insertion counted through their views. The tiles' clock
pins lie within 0.8 ps of each other at SS and 0.7 ps at FF, so the turn takes no skew. The
scan nets are the longest, and on the layout with the revised spare islands their edge at
``u_tile4`` reached 330 ps against the library's 320 ps. Global placement therefore holds a net
between tiles from repair only where its pins face each other across a channel, and repair
buffers the turn's nets where their length needs it: 112 of the 113 passed one to five buffers
on release 4.0's layout (not counted again on release 4.1's).

Clock. The tiles hang on their own trunk in the middle strip: each first-level buffer stands
midway between a south tile and the north tile above it, and the next two levels run along the
strip, so every tile's clock pin sees the same cells and lengths of wire. The trunk's root
stands by the clock pin at the middle of the north edge, above the west bay's east end, and its
net runs from there to the strip. The register tree reaches the west bay, the middle strip and the output bay.
The limits are the top's: root to any flop at most 595 ps, skew at most 100 ps (goal 70 ps), and
the tiles' clock pins within 10 ps.

Long wires. The label stages stand in the middle strip at 16%, 46% and 76% of the way from the
array's west end to the east edge. The beats' way from the sequencer through the three stages
to the output formatter measures 277 um between register centroids (741 um on the 5:1 top),
and its longest hop is 104 um. The first return and reset stage stands at the array's west end
in the middle strip, the second one and the forward stages in the west bay. The return bus's
way from the collector through its two stages to the sequencer measures 192 um (512 um on the
5:1 top), and from the refit accumulator to the SVD unit 176 um (453 um). The stages stay,
because both tops share one netlist. What they cost in the compact is recorded with its
layout.

Power. The grid is the 5:1 top's: M1 and M2 rails, M5 lift straps, the M6 and M7 mesh with the
M7 straps as supply pins, M5 straps over the macros, and the tiles joined from M6 in both
orientations. The eight tiles draw their current in half the area, and the top's share of the
static drop stays 2.0%.

Spares. The islands follow the section Spare cells with a reach of 30 um. The stage finds the
compact's standard-cell area by query and puts 59 islands in it (90.32 um2, 1.18% of the level's
cells at global placement, and 1.00% of the routed layout's cells that ``make check-spares``
counts). The islands at the control registers (section Spare cells) add 23 in the west bay, where
the compact has the room to give every control register 36 two-input functions within 30 um. The
layout of commit 5346b0b then held 82 islands (125.53 um2, 1.64% at global placement and 1.39%
by ``make check-spares``), and release 4.1's layout holds 85 (130.13 um2, 1.45%).


Sizes
-----

The plan estimated 22,000 cells for a tile and 16,000 for the top's own logic, with locked
ceilings of 44,000 and 32,000 (sign-off allows the synthesized netlist 1.5 times the locked
figure). The synthesized counts below replace the estimates. The top's counts leave out its 12
macros (four SRAMs and eight tiles), and the first four rows come from the RTL, constraints and
tile views that the routed top of release 1.0 was built from (runs: top sizes by unit).

=========================================  ========  ============================================
level                                      cells     run
=========================================  ========  ============================================
tile                                       9,191     tile synthesis (runs: first tile placement)
top, own logic, REFIT_LANES = 1            38,990    ``make sizes-top`` (runs: top sizes by unit)
top, own logic, REFIT_LANES = 2            39,531    same
top, own logic, REFIT_LANES = 3            41,247    same
top, logic cells, release 1.1              38,747    flat synthesis of commit a840d85, counted by
                                                     sign-off's size check
top, logic cells, release 2.0              37,609    the same for commit 0d77a52
top, own logic, release 3.0                41,008    ``make sizes-units`` on commit 9e2dc76 at
                                                     ``REFIT_LANES`` = 1, less the 12 macros
tile, release 3.0                          9,745     tile synthesis for 833 ps, same run
whole block, synthesized                   112,518   top and eight tiles, SRAMs not counted
whole block, placed                        119,390   placed top (42,126) and eight placed tiles
=========================================  ========  ============================================

Every lane count is far above 16,000, so ``REFIT_LANES`` is 1, the nearest. A refit pass then
takes nine cycles a point, which leaves the scoring passes unchanged. Four lanes would take as
many cycles a point as three (finding R8).

The two release rows are the sign-off's ``logic_cells`` of each release's synthesized top
(``make synth-top``, at ``REFIT_LANES`` = 1), which leaves out buffers and tie cells. Its
``synth_cells`` is 37,615 for release 2.0 (38,753 for release 1.1). Release 2.0's count
includes the four SRAM clock gates.

By unit
~~~~~~~

``make sizes-units`` synthesizes the top once more with its module hierarchy kept. Logic is
still optimized across the module borders and only then grouped into the modules, so the rows
below add up exactly to the flat netlist of the flow, and the target fails if they do not. A unit
is an instance of the top. The clock gates and reset synchronizers are counted in rows of their
own wherever they are instantiated. Area is cell area in um2, macros included. The register
contents are read from release 2.0's RTL, in bits, and the section Speed grade lists what release
3.0 adds. The counts of release 1.1 are those of commit a840d85, those of release 2.0 of commit
0d77a52 and those of release 3.0 of commit 9e2dc76, each from its own ``make sizes-units``.

=====================  ======  ======  ======  =========  =========  =========  ========  ========  ==================================
unit                   cells   cells   cells   registers  registers  registers  area      area      what the registers hold
                       1.1     2.0     3.0     1.1        2.0        3.0        2.0       3.0
=====================  ======  ======  ======  =========  =========  =========  ========  ========  ==================================
stream input           530     533     529     297        297        298        107.1     107.4     input beat (128), frame settings
                                                                                                    (125), point count, index and
                                                                                                    packet error counters (39),
                                                                                                    control (5)
sequencer              9,964   9,350   9,332   5,113      4,537      4,556      1,770.5   1,775.8   two banks of eight hypotheses
                                                                                                    (16 x 156 and 16 enables), best
                                                                                                    hypothesis (157), eight object
                                                                                                    records (8 x 168), beat into tile
                                                                                                    0 (99), output beat (66), pass
                                                                                                    control and figures (359)
point store            1,667   1,667   2,614   564        564        791        286.4     433.4     address and data registers at the
                                                                                                    four macros (347), label
                                                                                                    read-modify-write words and hit
                                                                                                    mask queue (139), ECC counters
                                                                                                    (38), control (40)
sampler                1,281   1,245   1,364   438        438        483        219.6     234.0     three sampled point pairs
                                                                                                    (3 x 96), LFSR (32), index
                                                                                                    multiply (59), drawn indices (33),
                                                                                                    control (26)
triad solver           6,629   6,309   7,066   1,593      1,437      1,606      966.7     1,076.9   unit-vector slots (18 x 22), u and
                                                                                                    w of p and q (4 x 51), p1 and q1
                                                                                                    (96), n of p and q (3 x 35), R and
                                                                                                    t (156), multiply-accumulate
                                                                                                    (186), square root (96), divider
                                                                                                    (71), lengths and reciprocal (55),
                                                                                                    schedule (72)
refit accumulator      3,886   3,851   4,148   752        752        834        534.7     584.2     n, Sp, Sq and Spq (12 + 2 x 84 +
                                                                                                    9 x 44), held point (96), one lane
                                                                                                    (74), control (6)
SVD unit               10,678  10,538  12,341  1,784      1,784      2,079      1,438.6   1,673.1   register file of H, V, Sp, Sq and
                                                                                                    n (756), sweep and scaling terms
                                                                                                    (375), multiply-accumulate (190),
                                                                                                    square root (76), divider (84),
                                                                                                    output R and t (156),
                                                                                                    microprogram (147)
collector              961     953     958     193        193        193        137.3     137.4     return bus beat (71), counts and
                                                                                                    tile numbers of the best-of-eight
                                                                                                    compare (90), hit mask (18),
                                                                                                    control (14)
stream output          982     979     974     598        598        598        218.3     217.9     eight-beat FIFO (8 x 65), output
                                                                                                    register (64), pointers and flags
                                                                                                    (14)
long-wire stages       663     667     693     354        354        355        116.9     118.4     label data (3 x 66), return bus
                                                                                                    (2 x 71), label requests, pass
                                                                                                    kinds and reset (14)
clock gates            151     139     150     0          0          0          27.8      29.0      none (ICG cells and their enable
                                                                                                    gates)
reset synchronizers    9       9       9       6          6          6          1.9       1.9       three two-flop synchronizers
SRAM macros            202     202     202     0          0          0          10,414.2  10,414.2  none (four macros and 198
                                                                                                    inverters)
scoring tiles          8       8       8       0          0          0          13,370.1  13,846.6  none (eight hard macros)
top level              1,154   1,177   632     0          0          0          98.5      32.5      none (logic between units)
total                  38,765  37,627  41,020  11,692     10,960     11,799     29,708.6  30,682.5
=====================  ======  ======  ======  =========  =========  =========  ========  ========  ==================================

Two rows hold cells that belong to units by the RTL. The 198 inverters in the SRAM row restore
the polarity of the point store's registers at the macro pins, and the cells of the top level
row are logic that optimization merged across the borders of two or more units.

The top is 2.3 times its estimate for three reasons. The storage that the plan asks for is large,
and the sequencer's hypothesis banks and records alone are 3,840 flops. Every register maps to
DFFHQN and keeps the RTL's polarity, so about half of them need an inverter on their output (in
release 1.0, 5,548 of the top's 8,558 inverters were driven straight from a flop). And the SVD
unit and the triad solver together are 16,847 cells, of which 3,221 are flops and the rest their
datapaths and operand selection.

Release 2.0 removes two stores that served no function of the top. The triad solver kept R and
t twice, as they were formed and in output registers that held them until the next ``done``.
The sequencer copies them into its bank in the cycle of ``done``, when the working copy is still
unchanged, so the ports now read the working copy (section Triad solver arithmetic). The
refit sums were held three times: in the refit accumulator, in the sequencer, which gathered the
nine return beats, and in the SVD unit's register file, which took them all at ``start``. The
SVD unit now loads its register file from the return bus a beat at a time, and holds n, Sp and
Sq, which only the first three beats carry, behind clock gates of their own (section SVD
arithmetic, Ports). Together that removes 732 flops, 156 from the solver and 576 from the
sequencer. The solver's row falls by 320 cells, less than the 469 of the old output stage,
because only part of its 156 inverters go. The working registers now drive the sequencer's banks
as well as the datapath. The other rows move by up to 36 cells because the synthesis
optimizes the whole top afresh. The top's logic cells fall by 1,138, from 38,747 to 37,609, or
2.9%, with the four SRAM clock gates added.

Release 3.0 adds 3,393 cells (9.0%) and 839 registers to the top's own logic, whose area grows by
497 um2 (8.4%) to 6,421.7 um2 without the macros and tiles. The SVD unit takes 1,803 of the cells,
the point store 947, the triad solver 757 and the refit accumulator 297. The point store grows
most for its size (57%), with its write stage and decode register (225 bits). The top-level row
falls by 545 cells. The tiles' row follows the tile synthesized for 833 ps.

RTL freeze
----------

The RTL is frozen at commit 9333ae4, the last change to ``rtl/`` (``REFIT_LANES`` set to 1). At
that point the testbench's runs cover 99.9% of the top's lines and 99.5% of its branches, and
100% of the tile's, with no exclusion, and the mutation bars pass at both levels (runs: coverage,
tile mutants). From here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

Release 2.0 reopens the freeze for the two stores of the section Sizes, which change the port
rules of the triad solver and the SVD unit and no output bit of the block. Every case keeps its
expected output, and the ``workload`` run still reports 2,156 cycles for its longest pass of
2,048 points. At commit c49d87b, ``signoff run signoff/mseg.toml --only
lock,design,bench,coverage,mutants`` covers 99.9% of the top's lines and 99.5% of its
branches, and catches 29 of 30 mutants over all modules and 19 of 20 in control logic. The
survivor over all modules only changes ``issue_index`` while ``issue_valid`` is low, which no
reader uses. The tile's own run (``signoff/mseg_tile.toml``, same groups), whose bench plays
the top's RTL, covers 100% of the tile's lines and branches and catches 29 of 30 and 18 of 20,
as in release 1.1.
