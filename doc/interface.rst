Interface
=========

``mseg`` handles one frame at a time. The feature tracker writes a frame on the 128-bit west
stream, the block then searches it for objects with ``in_ready`` low, and the result leaves on
the 64-bit east stream. When the last output beat has been taken, ``in_ready`` rises and the
next frame can start, so the two streams never carry the same frame at once. Inside, the four
single-ported SRAM macros and the return bus are shared by several units, and the rules below
say who wins wherever two of them can meet. Packet and beat layouts are given in the
specification (sections Input stream and Output stream) and are not repeated here.

The figures on this page are for the RTL as built at commit 97049a1, and those that release 3.0
changes are for commit 9e2dc76. The header error flags joined the RTL at commit 7590e6f, and
their figures are for that RTL. Where the specification gives a limit,
the limit is named as well, and a bench should check the limit rather than the figure as built.

Counting cycles
---------------

Edges are rising edges of ``clk``. A signal "at edge n" is the value that a register samples at
that edge, which is its value in the cycle that edge n ends. A transfer on either stream happens
at an edge at which valid and ready are both high. For example, "``in_ready`` is high at edge
14" means that a beat offered in the cycle before edge 14 is taken at edge 14.

Ports
-----

=============  =====  ==========================  ===================================================
port           dir    value in reset              rule
=============  =====  ==========================  ===================================================
clk            in                                 1.2 GHz (833 ps) in functional mode, 100 MHz in
                                                  shift. It must run while ``rst_n`` is low,
                                                  because the reset is synchronous inside.
rst_n          in                                 Asynchronous and active low, at least 16 cycles
                                                  low.
in_valid       in     ignored                     May rise and fall in any cycle. Only a transfer
                                                  counts.
in_data        in     ignored                     Read only at a transfer.
in_ready       out    0                           Comes from a register through one AND gate and
                                                  never depends on ``in_valid`` in the same cycle.
out_valid      out    0                           Comes from a register through one AND gate. Once
                                                  high, it stays high until the beat is taken.
out_data       out    not defined                 Comes from a register and is held while
                                                  ``out_valid`` is high and ``out_ready`` is low. It
                                                  has no meaning while ``out_valid`` is low.
out_ready      in     ignored                     Any pattern. It reaches no output in the same
                                                  cycle.
scan_en        in                                 Held low in functional mode.
scan_in        in                                 Unused while ``scan_en`` is low.
scan_out       out    0 in RTL                    Tied low in the RTL. In a stitched netlist it shows
                                                  the end of each chain, so a functional bench on a
                                                  netlist must not check it.
=============  =====  ==========================  ===================================================

The block makes no demand on the sender's side. A beat that is offered need not be held until it
is taken, and the block looks at ``in_data`` only at a transfer. ``in_ready`` changes only
through a transfer of the last point, the end of a frame's output, or a reset.

After power-up ``in_ready`` is unknown until the central reset synchronizer has sampled
``rst_n`` low twice, and ``out_valid`` until the output port's synchronizer has. With ``rst_n``
low from power-up, both are 0 from edge 3 on.

Input stream
------------

==================  ======================  ======================================================
state               ``in_ready``            beats that are taken
==================  ======================  ======================================================
idle                1                       A configuration packet with N of 1 to 2,048 starts
                                            load. Any other beat is a packet error, counted and
                                            dropped, and the block stays idle.
load                1 until the N-th point  Point packets become points 0 to N-1 in arrival order.
                                            Any other packet is a packet error, counted and
                                            dropped.
processing, output  0                       none
==================  ======================  ======================================================

Beats are taken at up to one a cycle in idle and load, with no gaps needed. If the N-th point is
taken at edge P, ``in_ready`` is low at edge P + 1, so no beat after the last point is taken. It
rises again after status 1 has been taken. If status 1 is taken at edge T,
``in_ready`` is high at edge T + 6, and the next frame's configuration packet can be taken
there. The path is the formatter's end-of-output register, three wire stages back to the west
bay, the sequencer's end-of-frame register and the ``in_ready`` register.

Output stream
-------------

A frame's output is the header, three beats for each object, the label beats and the two status
beats, in that order. Once ``out_valid`` is high, it and ``out_data`` stay unchanged until the
beat is taken. Only a reset can take ``out_valid`` low without a transfer (see Reset).
``out_ready`` may be low for any number of cycles, in any phase, and no beat is lost.

With ``out_ready`` high, header, record and status beats leave at up to one a cycle, and label
beats at one every two cycles, because a label beat holds two 32-bit label words and the label
macro gives one word a cycle.

The output register at the east edge is about 800 um from the label macro, so every output beat
is sent from the west bay by credit into an 8-beat FIFO beside the output register. The sequencer
starts with 8 credits. It spends one for each beat it sends (a label beat spends it with its
first word read) and gets one back each time the FIFO passes a beat to the output register. The
FIFO therefore never holds more than 8 beats, whatever ``out_ready`` does.

The credit loop also sets the rate. A label beat holds its credit for 14 cycles when ``out_ready``
is high:

=======  ===========================================================================
cycle    step
=======  ===========================================================================
G        the first label word is read and the credit is spent
G + 5    both words are in the beat register (two reads, three cycles of read latency)
G + 8    the beat is at the FIFO after three wire stages east
G + 9    the FIFO passes it to the output register
G + 10   the credit is registered
G + 13   the credit is at the sequencer after three wire stages west
G + 14   the credit can be spent again
=======  ===========================================================================

At one label beat every two cycles at most 7 credits are out, so 8 credits keep the label beats
at their full rate, except that after the header and records of two objects the first two label
beats leave three cycles apart. Header, record and status beats skip the label reads and hold a
credit for 10 cycles, so a run of more than 8 of them (the header and records of three or more
objects) goes at 8 beats in 10 cycles. The specification asks for at least 8 beats. The design review
(finding R7) counted about six beats in flight when ``out_ready`` falls, which a two-beat skid
buffer would have lost.

Status 1
--------

Status 1 reports the frame's scoring passes: how many there were, the cycles of the longest and
the number of point beats in it, which is N. Refit and label passes are not counted, and a frame
with no scoring pass reports 0 in all three fields. Of passes of equal length, the first is
reported.

A scoring pass is counted from the cycle in which the sequencer registers its first load command
to the cycle in which the pass's report beat is on tile 7's east pins. As built, the first load
beat is on tile 0's west pins five cycles after the start (four in release 2.0, whose point read
was a cycle shorter). Tile 0 then gets 16 load beats, N point beats, b bubbles and the report on
consecutive cycles, and the report needs 64 cycles through the eight tiles. A pass therefore
lasts N + b + 85 cycles. The bubbles are the sampler's point reads that meet the pass's point
reads (see Point macros), so b is 0 to 24. A bench that sees only the ports can check
N + 85 <= cycles <= N + 109 in every status 1 with a scoring pass.

At N = 2,048 the longest possible pass is 2,157 cycles, inside the specification's limit of
2,200. The workload run of the top-level testbench (``tb/mseg_tb.sv``, ``+test=workload``) prints
``FIGURE pass_cycles 2157`` and ``FIGURE pass_points 2048`` (the simulator on commit 9e2dc76).

Settings and counters
---------------------

The block has no register port. Its settings come from the configuration packet, and its counts
leave in the status beats.

=============================  =================================  ============  ==================
state                          written                            after reset   seen in
=============================  =================================  ============  ==================
frame settings                 when a configuration packet        not reset     the whole frame
                               starts load
frame tag                      with the frame settings            not reset     header bits 52:48
LFSR                           loaded with the seed at the same   not reset     records and labels
                               time, then runs on across rounds
                               and objects
packet error count             one for each dropped packet,       0             status 0, and
                               saturating at 65,535                             header bit 54
corrected and detected counts  one for each decoded word with a   0             status 0, and the
                               single or double error,                          detected count in
                               saturating at 65,535                             header bit 53
scoring pass figures           when a scoring pass's result       0             status 1
                               returns, cleared in idle
labels in the label macro      cleared word by word in load,      not reset     label beats
                               written in label passes
=============================  =================================  ============  ==================

The three error counts clear when status 0 is handed to the output path in the west bay. Nothing
can count from then until status 1 has been taken, because ``in_ready`` is low and no pass runs,
so a packet error made in idle counts toward the next frame's status 0.

Settings, the frame tag and labels need no reset. Every frame starts with a configuration
packet, whose settings and tag are written before its header can be formed, and every
label word that a frame uses was cleared while its points were loaded. The output sends zeros in
place of a label word past the last point's word.

Header error flags
------------------

The header says whether points of the frame were lost to double errors or dropped packets, so
the object tracker knows it before the records and labels arrive.

=====  ========================================================================================
bit    value in the header
=====  ========================================================================================
55     0
54     1 when the packet error count that the same frame's status 0 reports is not zero
53     1 when the detected count that the same frame's status 0 reports is not zero
=====  ========================================================================================

The corrected count sets no flag, because a corrected word loses no point. For example, a frame
whose status 0 reports 3 packet errors, 0 detected and 40 corrected words has bit 54 set and
bit 53 clear.

The sequencer forms the header at the edge H at which it leaves the header phase, which is the
first edge of that phase with an output credit, and status 0 at a later edge S. Both take the
two counts at their edge, and between H and S nothing can count:

- A word is counted as the memory controller decodes it, a few cycles after its point read,
  and every read of a frame belongs to one of its passes or to the sampler of one of its rounds.
  A round is sampled before its scoring pass starts, and the object loop ends only after its
  last pass has come back from tile 7 (a scoring pass's best, or a label pass's last label
  write), so no read is left when the header is formed.
- A packet error is counted at the edge after its beat is taken. ``in_ready`` is low from the
  edge after the N-th point until status 1 has been taken, and a packet error in load is
  decoded before the N-th point, whose decode starts the object loop. The latest count comes
  from a packet error right before the N-th point of a frame that runs no pass, 13 edges
  before H.

Status 0 also clears the counts. Its ``count_clear`` register is set at S and the counts are
cleared at edge S + 1. Status 1 is formed at S + 1 at the earliest and taken at edge S + 7 at
the earliest, ``in_ready`` is high 6 edges later, and the next frame's first packet error is
counted at edge S + 14. So the clear never meets a count, and frames back to back keep their
errors apart.

=================================  ================================================================
case                               counts and flags
=================================  ================================================================
packet errors in idle before the   Counted toward the frame that the configuration packet starts,
configuration packet               from edge S + 1 of the frame before, or from the end of reset.
                                   Bit 54 is 1.
packet error in load               Counted as in idle, so bit 54 is 1. A configuration packet in
                                   load is one too.
double error in a scoring pass     Each pass that reads the word adds 1, and so does each sampler
                                   read of it. Bit 53 is 1.
double errors in a frame with no   Nothing is read when N is below 3 or the object limit is 0, so
pass                               the detected count stays 0 and bit 53 is 0, although the stored
                                   words are bad.
counts saturated at 65,535         A count stays at 65,535 until status 0 clears it, and 65,536
                                   errors give 65,535, not 0. The flag is 1.
reset in mid-frame                 The reset clears both counts and discards the frame. A header
                                   already taken keeps the flags it had, and its frame sends no
                                   status 0. The next frame counts from the end of reset.
frames back to back                The clear acts 13 edges before the next frame's first count at
                                   the earliest, as above.
=================================  ================================================================

The edge counts above follow from the RTL. A monitor (``scripts/error_flag_monitor.sv``) measured
them in the simulator, as a second top level beside each of the twelve runs of the top-level
testbench, and it fails if a count changes between H and S. On commit 35d9de6 no count
changed there, and the least margins were 13 edges from the last count to H, 82 edges from the
last detected word to H, and 13 edges from the clear to the next count. These are the margins
of the cases, not a proof.

Releases up to 3.0 send 0 in all three bits. Release 3.1 sets them as described here.

Shared macros and resources
---------------------------

The memory controller (``mseg_point_store``) is the only unit that drives the macros' pins, and
it arbitrates every request by fixed priority. A request that loses is held and is granted in a
later cycle. None is dropped. Where two reads meet, the data are the same whichever goes first,
because no word they read is written in that phase, so only the timing depends on the order.

Point macros
~~~~~~~~~~~~

The three point macros always take the same address and enables, from register copies of their
own, so they act as one resource.

========  ==================  ====================================================
priority  requester           active
========  ==================  ====================================================
1         input write         load, one point a cycle at most
2         pass issue read     the point beats of every pass
3         sampler point read  while a round is sampled
========  ==================  ====================================================

=================================  =================================================================
pair                               outcome
=================================  =================================================================
input write, pass issue            never meet. Passes start only after the N-th point has been
                                   written.
input write, sampler               never meet, for the same reason
pass issue, sampler                meet in the point phase of a scoring pass. The issue read wins.
                                   The sampler holds its request, the sequencer leaves the next
                                   point slot empty (a bubble) and the sampler is granted in it, one
                                   cycle late. Outside the point phase (load beats, the report,
                                   between passes) the sampler is granted in the cycle it asks.
=================================  =================================================================

A pass overlaps the sampling of one round at most, because a bank is refilled only after the
best of the pass that scored it has returned. A round reads at most 24 points, so a scoring pass
holds at most 24 bubbles. Refit and label passes never meet the sampler, which is idle then.

A point read takes four cycles from the request to the decoded word, which is registered after
the decoders. Every pass reads and decodes all three words of every point, and each decoded word
adds to the error counts. An input write reaches the macros' pins two cycles after its beat is
decoded, through a write stage beside the stream input.

Label macro
~~~~~~~~~~~

========  ============================  ================================================
priority  requester                     active
========  ============================  ================================================
1         input clear                   load, with points 0, 8, 16 and so on
2         pass issue read               with the first point of each group of eight, in
                                        every pass
3         label read-modify-write       label passes
4         sampler label check           while a round is sampled
5         output fetch                  label beats of the output
========  ============================  ================================================

=================================  =================================================================
pair                               outcome
=================================  =================================================================
input clear, any other             never meet. Nothing else runs in load.
pass issue, read-modify-write      meet in a label pass. The issue read wins and the read or write
                                   step waits one cycle.
pass issue, sampler label check    meet in a scoring pass. The issue read wins and the check waits
                                   one cycle. It costs no bubble.
read-modify-write, sampler         never meet. The sampler of object k + 1 starts only after the
                                   last label write of object k.
output fetch, any other            never meet. The output starts after the object loop has ended,
                                   and is granted a word every cycle while it has credit.
=================================  =================================================================

Issue reads happen once in eight cycles, so a request that loses to one is granted in the next
cycle.

Label read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~

In a label pass the collector forms one 8-bit hit mask for each label word from tile 0's inlier
bits, and the return bus carries it back to the west bay. The memory controller puts the masks
in a four-entry queue. For each mask it reads the word again, sets label k in the nibbles whose
bit is set, and writes the word back. A mask of zero is dropped without an access. The label end
message carries the last, partial mask when N is not a multiple of 8, and the pass ends in the
cycle after the last word's write is issued (or after the end message, when that mask is zero). Only then
can the sampler, the next pass or the output start, so all of them see every label that the pass
wrote.

No other requester writes labels while a frame is processed, so the read and the write of one
word need no lock. Input clears happen only in load, and ``in_ready`` stays low until the frame's
output has been taken. Issue, sampler and output requests only read. One label pass runs at a
time, and nothing starts before its last write.

A label pass also reads each word itself, at the word's first point, to send already labelled
points as kind 1. That read comes 79 cycles before the word's mask returns (seven more points,
five cycles to tile 0, 64 through the tiles and three on the return bus), and issue reads rise
through the words and never go back. So a pass reads only labels of earlier objects, and a point
that was labelled before is never labelled again.

A mask takes at most seven cycles of the queue (one to start, a read, three cycles of latency, a
write, and one cycle lost to an issue read), and masks arrive at most one in eight cycles, since a
label pass has no bubbles. The queue of four therefore never fills.

Return bus
~~~~~~~~~~

The return bus carries results from the collector at tile 7's east side back to the west bay,
about 500 um, through two register stages.

===========  ====================================  ============================  =====================
message      sent when                             contents                      at the west bay
===========  ====================================  ============================  =====================
score        a scoring pass's report leaves tile   best tile and its count (the  5 cycles after the
             7                                     lower tile of equal counts)   report is on tile 7's
                                                                                 east pins
hit mask     the eighth point of a label word      word index, 8 hit bits of     3 cycles after that
             leaves tile 7 in a label pass         tile 0                        point
label end    a label pass's report leaves tile 7   tile 0's count (the object's  3 cycles after the
                                                   inlier count), last word and  report
                                                   its partial mask
sums         the refit accumulator is idle after   nine 64-bit beats, indexed 0  one a cycle, the
             a refit pass's report                 to 8                          first 6 cycles after
                                                                                 the report at the
                                                                                 earliest
===========  ====================================  ============================  =====================

At most one message is sent in a cycle. Scores come only from scoring passes, masks and label
ends only from a label pass, and sums only after a refit pass, and each pass kind starts only
after the results that it depends on have returned. A label end can follow a mask in the next
cycle, but never shares its cycle. The collector still gives a fixed priority (score, label
end, mask, sums) to its one output register.

The bus needs no back-pressure, because every receiver takes a message in the cycle it arrives.

===================  ===========================================================================
message              why it is always taken
===================  ===========================================================================
score                It waits in one register while load beats hold the hypothesis read port,
                     16 cycles at most. The next score comes a whole pass later, 18 or more
                     beats.
hit mask, label end  They go into the queue of four, which never fills (see Label
                     read-modify-write).
sums                 The SVD unit writes each beat into its register file, at the part that
                     the beat's index selects. It is idle whenever sums arrive.
===================  ===========================================================================

Other shared units
~~~~~~~~~~~~~~~~~~

============================  ==================================================================
resource                      rule
============================  ==================================================================
hypothesis read port          The sequencer's load beats win over the capture of a returned best
                              hypothesis, which waits at most 16 cycles and always completes
                              before the next result arrives.
triad solver                  The sampler starts it only when it is ready. The solver takes its
                              three points at the start, so the sampler may draw the next
                              hypothesis at once. The sequencer takes its result into the
                              hypothesis bank in the cycle of done.
SVD unit                      Loaded by the sums beats as they arrive, and started once for each
                              object, after the ninth. Its result is used directly for the label
                              pass's loads and the object's record, and holds until the next
                              start, which comes after the record is written.
pass kinds (collector)        A two-entry queue. A scoring pass starts only after the result of
                              the scoring pass two before it has returned, so at most two passes
                              are in the chain.
============================  ==================================================================

Reset
-----

``rst_n`` goes through a two-flop synchronizer to the synchronous reset of the west bay, and the
same synchronizer's output closes the input port. The output port has a two-flop synchronizer of
its own beside it, which closes ``out_valid``, because the central reset net is too slow to
reach the east edge within the port budget. The reset then runs
through the eight tiles, one register in each, and returns from tile 7 to the west bay through
two wire stages. The east bay (collector, refit accumulator and output formatter) takes tile 7's
``east_rst_n``, so it is reset in the same cycles as tile 7. The minimum reset is 16 cycles of
``clk`` with ``rst_n`` low, which covers the 13 cycles of this path with margin, and also the
return beats and credits that the east bay sends before its own reset (specification, section
Clock and reset).

Entry, counting edge 1 as the first edge at which the central synchronizer samples ``rst_n``
low, with ``rst_n`` reaching both synchronizers in the same cycle:

===========  ============================  ========================================================
edge         ``in_ready``, ``out_valid``   block
===========  ============================  ========================================================
1, 2         as before                     running. A transfer on either stream can still complete.
3 on         0                             the west bay is in reset
4 + k        0                             tile k is in reset as well (k = 0 to 7)
11 on        0                             the east bay is in reset as well
===========  ============================  ========================================================

The output port's first stage can sample ``rst_n`` low at an edge from -1 to 3 instead of edge 1,
because the wire from the pin to each synchronizer is held within one period and either first
stage can take a cycle more to resolve. ``out_valid`` is then 0 from the second edge after that
one, so from an edge from 1 to 5, which is still before the east bay's reset at edge 11.
``in_ready`` depends on the central synchronizer alone and keeps the edges of the table.

From edge 3 to edge 10 the east bay still runs, behind a port that is closed from edge 5 at the
latest. Any return beat or credit that it sends then reaches the west bay by edge 13, while the
west bay is in reset, and is dropped.

An input beat taken at edge 1 or 2 is discarded with the frame. An output beat taken before
``out_valid`` falls has reached the object tracker, and the rest of that frame's output is lost.

Exit, counting edge 1 as the first edge at which the central synchronizer samples ``rst_n``
high:

===========  ============================  ========================================================
edge         ``in_ready``                  block
===========  ============================  ========================================================
1, 2         0                             the west bay is still in reset
3            0                             the west bay runs
4 + k        0                             tile k runs (k = 0 to 7)
11           0                             the east bay runs
13           0                             tile 7's reset has returned to the stream input
14           1                             the first beat can be taken
===========  ============================  ========================================================

The specification allows ``in_ready`` to rise up to 24 cycles after ``rst_n`` rises, and a beat
offered in the first cycle of ``in_ready`` high must be taken. As built it is high at edge 14.
``out_valid`` stays low until the next frame's output.

A reset discards the frame in progress, the error counts and every output beat not yet taken.
Registers with a reset are the valid bits, state machines, counters, pointers, credits and
hypothesis enables. Data registers and settings have none. The wire stages on the long wires
have no reset either, and their drivers, which are reset, flush them within three cycles. Clock
gates are held open during reset, so a register behind a closed gate is still reset. The macros
keep their contents.

Scoring tile at its chain pins
------------------------------

A tile passes every beat from its west pins to its east pins in exactly 8 cycles. A beat on the
west pins at edge n is on the east pins at edge n + 8, whatever its kind, and a bubble stays a
bubble. The chain has no back-pressure. The beat kinds and their payloads are given in the
specification (section Scoring chain).

==================  ==========================================================================
east pin            value
==================  ==========================================================================
east_valid          ``west_valid`` 8 cycles earlier
east_kind           the beat's kind, unchanged
east_payload        Unchanged for point beats (kinds 0 and 1). A load beat leaves with the half
                    shifted out of the shadow, and a report beat with ``{payload[83:0], count}``.
east_inlier         ``{west_inlier[6:0], hit}``, where hit is 0 for every beat but a point of
                    kind 0 that the working hypothesis scores as an inlier
east_rst_n          ``west_rst_n`` one cycle earlier
east_scan_en        ``west_scan_en`` through buffers, with no register
east_scan_out       0 in the RTL. After stitching, the chain's last flop through a negative-level
                    lockup latch.
==================  ==========================================================================

While ``east_valid`` is low, ``east_kind``, ``east_payload`` and ``east_inlier`` hold old values
and must not be checked.

The tile counts its hits in 12 bits. A report beat takes the count as it passes the compare
stage and clears it, so every point ahead of the report is counted and none behind it. The count
wraps past 4,095, which a pass of at most 2,048 points never reaches.

The working hypothesis changes only when a commit mark passes. The first point beat (kind 0 or 1)
after one or more load beats carries the mark, and each stage takes its part of the hypothesis
from the shadow as the mark passes it. Two marks must enter at least three cycles apart, or the
second overwrites the first copy before the later stages have taken it. The top always leaves 16
load beats between them, but a bench that drives a tile alone must keep this spacing. A tile
keeps its committed hypothesis for any number of passes.

If ``west_rst_n`` is low at edge e, the tile's reset register takes it there, and at edge e + 1
the valid bits, commit marks, load state, count and all enable copies are cleared. ``east_valid``
is low from edge e + 2 until beats that enter after the reset come out. After a reset no point
hits until a hypothesis with enable 1 has been loaded and committed. The data registers have no
reset.
