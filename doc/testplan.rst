Test plan
=========

The top-level testbench (``tb/mseg_tb.sv``) drives ``mseg`` through its two streams only and
compares every output beat with the beats that the frame model (``model/mseg_model.py``) gives
for the same input. It never looks inside the design, so the eight scoring tiles are tested
where they stand, and the tile's own sign-off uses this bench with ``dut.u_tile0`` as its
instance.

Cases and the model
-------------------

``model/gen_cases.py`` builds each case from rigid scenes: clusters of points moved by a random
rotation (up to 0.35 rad) and translation (up to 400 units), with one unit of noise, plus
outliers. It runs the model on the input beats and writes three files into
``tests/cases/NAME/``:

============  ==============================================================================
file          contents
============  ==============================================================================
in.hex        input beats, 33 hex digits: a flag nibble (1 frame start, 2 last point), then
              the 128-bit beat. A line of 37 digits starts with the number of further
              copies of its beat, which the generator uses for runs of equal beats without
              flags.
out.hex       expected output beats, 17 hex digits: a flag nibble (1 header, 2 labels,
              4 status 1), then the 64-bit beat
info.hex      the number of segments, then six words for each segment: first input beat,
              input beats, first output beat, output beats, how it ends, watchdog cycles
============  ==============================================================================

A segment is the traffic between two resets, and the model starts it from reset. A segment
either runs to its end or is cut by a reset in load (1), in processing (2), in output (3) or
in a phase that the bench draws (4). The model is pure integer Python and takes the triad
solver and the SVD from ``model/triad.py`` and ``model/svd.py``, which are bit-exact with
their units. Regenerate with ``python3 model/gen_cases.py`` after any change to the model,
and commit the cases with it.

Edge frames
~~~~~~~~~~~

Rigid scenes almost never put a point's squared distance exactly at the threshold, on a
rounding tie or past the 16-bit range, and a fault in the tile's arithmetic often shows only
there. The ``thresholds`` and ``saturation`` cases are therefore built backwards from the
motion that the label pass will score, by ``model/edge_frames.py``.

We first look for a seed at which the sampler, over all rounds of the first object, never
accepts one index for two different places of a triple, and put copies of three corner points
at the accepted indices. Every hypothesis is then solved from the same three points, so all
eight tiles hold one hypothesis H in every round and the best is H. The other scene points
follow the same rigid motion with one unit of noise, and the refit over H's inliers gives the
label pass's motion M. The remaining points are probes, placed against M and the frame's
threshold T:

=============  ==================================  ==============================================
probe          squared distance under M            placed with
=============  ==================================  ==============================================
threshold      T and T - 1 (labelled), T + 1       random differences, at least 256 in a chosen
               (not labelled)                      row, of every sign
tie            T and T + 1                         R[r] p at a rounding tie of row r with an even
                                                   and an odd integer part, and 1 to 4, 6, 8, 16,
                                                   32, 64, 128 and 256 units of 2^-10 either side
                                                   of it, in every row
saturated      T + 1, and T and T - 1 where the    one row's difference beyond +32767 or below
               other two rows can make it up       -32768
=============  ==================================  ==============================================

The two tie probes of one offset share the sign of that row's difference, so a rounding step
either way carries one of them across the threshold. A probe is kept only where H scores it
above T, so no probe enters the refit pass and M depends on the scene alone. The thresholds
are drawn so that T - 1, T and T + 1 are all sums of three squares. The generator runs the
model on every edge frame and stops unless the object found is M, the labelled points are
exactly the planned ones and every scoring count is the number of scene points.

The bench
---------

The bench reads ``+test=NAME`` and ``+period_ns``, and an optional ``+seed`` for its own
xorshift source, which draws the input gaps, the output stalls and where each reset falls.
``+case=NAME`` makes a run read another case of ``tests/cases`` than its own. In the runs that
print figures, the bench also prints each frame's cycles from its first input beat to its last
output beat.
An input beat stays offered until it is taken. Each reset holds ``rst_n`` low for exactly
16 cycles, and the first beat of the next segment is offered from the first cycle after
``rst_n`` rises.

The checks below run in every cycle of every run.

=============================  ==============================================================
check                          rule
=============================  ==============================================================
output beats                   equal to the model's, in order, and no extra beat. Status 1 is
                               compared without its cycle count.
pass length                    a frame with a scoring pass reports more than N + 16 and at
                               most 2,200 cycles
output held                    ``out_data`` and ``out_valid`` unchanged after a cycle with
                               ``out_valid`` high and ``out_ready`` low
``out_valid`` idle             low unless a frame has been loaded and not yet fully sent
``in_ready`` in processing     low from the last point of a frame until status 1 is taken
``in_ready`` in idle and load  once high, stays high until the last point
reset entry                    transfers may complete at the first two rising edges after
                               ``rst_n`` falls, and from the third edge ``in_ready`` and
                               ``out_valid`` are low
reset release                  ``in_ready`` high within 24 cycles after ``rst_n`` rises,
                               taking the beat offered since the first cycle
no unknowns                    ``in_ready`` and ``out_valid`` are 0 or 1 outside the first
                               two edges of a reset
header flags                   bit 55 is 0, bit 54 is 1 exactly when the same frame's status 0
                               reports packet errors, and bit 53 exactly when it reports
                               detected words
watchdog                       a transfer at least every so many cycles (from the model's
                               pass counts, with a wide margin)
=============================  ==============================================================

A run prints ``BENCH PASS`` as its last line only when all of this held, every segment ran and
the checks that the run owes (last column below) were made.

Runs
----

================  ============================================  =======  ========================
run               what it covers                                review   owes
================  ============================================  =======  ========================
workload          two 2,048-point frames of three and four      R13      both figures, from
                  objects, no input gaps or output stalls.               frames of 2,048 points
                  Prints ``FIGURE pass_cycles`` and ``FIGURE
                  pass_points`` from status 1.
back_to_back      frames of 4 to 40 points with 8 to 10         R1, R12
                  rounds, so the first and last eight points
                  of a pass are most of it, and passes of four
                  and five points
small_objects     frames of 40 to 63 points with three or four  R2
                  objects, each object's sampler reading the
                  labels of the one before
unsampleable      N = 1, 2 and 3, seed 0, minimum 0, rounds 0,  R5, R13
                  three equal points, points on a line, a best
                  count of 2 with minimum 0, frames with most
                  points labelled so that hypotheses meet the
                  64-draw limit, and a frame whose every point
                  has a double error, then the case
                  ``draws``: 1,100 points with a seed at which
                  a draw that lost bit 14 of its lowest
                  partial product changes the object, and the
                  case ``collinear``: an object of 11 points
                  on a line
label_stall       frames of 700 and 300 points with             R7       four stalls of 64 to 320
                  ``out_ready`` low 40% of the time and long             cycles in labels
                  stalls in the label beats
inject            a full frame with double errors in every      R9       both figures
                  other point, a full frame of single errors
                  that saturates the corrected count, check
                  bits, overall parity, a doubled position,
                  flip_mem 3 and flip_on 0, then the case
                  ``single_errors``: four frames of 160
                  points with a single error in every point of
                  one point macro, at data bits whose
                  syndromes have bit 4 set (25 and 18 of
                  macro 0, 11 of macro 1, 18 of macro 2)
reset_traffic     resets in load with ``in_valid`` high, and    R11, R4  an input and an output
                  in output while a beat is held and the next            transfer in the first
                  frame's first beat waits, with the sink                two edges, a reset with
                  taking beats in the first two edges or                 both streams valid
                  stalling, then a clean segment
reset_alone       resets at random points of random traffic,    R4       resets in two phases
                  then two clean segments
packets           every packet error in idle and load, frames   none     100 cycles of input held
                  back to back with the next configuration               back, and with
                  waiting, then the case ``error_flags``                 ``error_flags`` the flags
                                                                         in all four combinations,
                                                                         every count bit alone and
                                                                         both counts at 65,535
settings          object limit 0 and 9 to 15, minimum over N,   none
                  thresholds 0 and 2^32 - 1, eight objects,
                  loop end at fewer than three points, seed
                  2^32 - 1
thresholds        two edge frames of 516 points, with           none
                  thresholds of 2^28 plus 28 random bits (two
                  rounds) and 2^29 plus their complement (one
                  round), threshold and tie probes
saturation        two edge frames of about 550 points, with     none
                  thresholds above 2^30 (one round) and above
                  2^31 + 2^29 (two rounds), saturated,
                  threshold and tie probes
================  ============================================  =======  ========================

One more case, ``frame_time`` (2,048 points, eight objects of 255 rounds, the longest frame
that the settings allow), is not a sign-off run. ``make frame-time`` runs it once through the
``workload`` run with ``+case=frame_time`` and compares the frame's cycles with the count of the
specification's schedule (runs: frame time). ``frame_time_sampler`` has the same settings, but
its first object takes 93% of the points, so the sampler paces the rounds of objects 2 to 8.
``make frame-time FRAME_CASE=frame_time_sampler`` runs it the same way, also outside sign-off.

Frame tag
---------

The frame tag came in release 1.1 as a patch to the bench, and it is part of the bench since
release 2.0, whose lock holds the bench as release 1.1 signed it off. The model takes the tag
from configuration bits 123:119 and returns it in header bits 52:48. ``+case=`` takes a comma
list of cases, played in order with a reset between them, and ``+case_dir=`` names the folder
of the cases. Every run prints how many header tags it compared and how many of them were not
0, and a wrong tag is reported with its own message.

The case ``tags`` (20 frames of 16 to 40 points) changes the tag from frame to frame with every
bit toggled both ways and a walking one, drops configuration packets with N of 0, 2,049 and
4,095 in idle and two in load, sends points whose bits 123:119 hold the complement of the tag,
and resets in load, in processing and in output before tagged frames. The sign-off allows
twelve bench runs, so ``tags`` is played by the ``reset_traffic`` run after that run's own case
(``+case=reset_traffic,tags``), and ``+test=tags`` runs it alone. A run that plays ``tags``
fails if it compared no tag other than 0. On the release 1.0 RTL both runs fail (design review,
E1 to E3).

Release 2.0 adds the case ``single_errors``, played by the ``inject`` run after its own case,
which catches a decoder mutant that survived release 1.1. Its unit benches (section Unit
benches, runs: unit benches) check the triad solver's and the SVD unit's new port rules and the
SRAM wrappers' clock gates, which no run of this bench can see.

The case ``draws`` comes after release 3.0. The sampler scales a draw from four 4 x 12 partial
products, and the lowest reaches bit 14 only with counts over 1,092, which no other case combines
with a result that depends on the exact point drawn. The generator searches a seed at which the
model's output changes when every draw loses that bit, and the ``unsampleable`` run plays the case
after its own (``+case=unsampleable,draws``).

The case ``collinear`` is one frame of 13 points, 11 of them on a line and moved by one
translation, with a threshold of 64, six rounds and one object. The refit over the 11 inliers
has an H of rank 1, so the SVD unit's tail step and G3 take their factors from rounding residue,
which its normalizations must scale up (specification, section SVD arithmetic, Degenerate sums).
The ``unsampleable`` run plays it last (``+case=unsampleable,draws,collinear``).

Header error flags
------------------

Header bits 54 and 53 say whether the frame's status 0 reports packet errors and detected words
(Interface, section Header error flags). The model sets them from the counts that it puts into
status 0, so the beat comparison covers them. The bench also checks every header against its
own frame's status 0 (the check ``header flags`` above), so a header that disagrees with its
frame's counts fails even where the model and the RTL agree. A status 0 with no header
before it fails, and a reset drops a header whose status 0 has not come. Every run prints how
many headers it compared in each of the four combinations, and fails if it compared none.

The case ``error_flags`` (34 frames in seven segments) has:

- a frame after 2^(15 - k) packet errors with 2^k detected words, for k = 0 to 15, so each bit
  of each count is once the only bit set,
- packet errors in idle alone, a configuration packet and junk in load, a packet error right
  before the last point of a frame that runs no pass, and a double error found in one scoring
  pass and nowhere else,
- single errors alone, and bad words in frames of two points and of object limit 0, which read
  nothing, so both flags stay 0,
- 65,536 packet errors and 65,536 detected words in one frame, which both stop at 65,535,
- a reset in output, in load and in processing of a frame with both flags, each followed by a
  frame with no flag or one.

The sign-off allows twelve runs, so ``error_flags`` is played by the ``packets`` run after that
run's own case (``+case=packets,error_flags`` in the top's design file). A run that plays it
fails unless it saw all four combinations of the flags, every bit of each count alone, and both
counts at 65,535. The tile's design file keeps the ``packets`` run on its own case, since the
flags are formed outside the tile.

On commit 35d9de6, ``signoff run signoff/mseg.toml --only lock,design,bench,coverage,mutants``
passed all twelve runs, with 100% of lines and 99.51% of branches covered and 27 of 30 and 17 of
20 mutants caught. The ``packets`` run compared 35 headers with their status 0 (3 with only bit 53,
7 with only bit 54, 17 with both and 8 with neither), and the twelve runs compared 111. On a
copy of the RTL whose detected flag leaves out bit 15 of the count, the ``packets`` run failed
(``header bit 53 is 0, but status 0 reports 32768 detected words``), while the same run without
``error_flags`` passed, so the case is what reaches the high count bits.
``scripts/flag_bits.py`` runs the ``packets`` run with ``error_flags`` on 32 copies of the
sequencer, each with one count bit left out of its flag. On the same commit it gave
``flag_bits: 32 copies, 0 wrong``: every copy failed, and the sequencer as written passed.

In release 3.1 the flags were ECO 2, and its patch carried the model, the cases and this bench.
Two more targets ran on the patched copy there: ``make eco2-flag-bits`` (the 32 copies above)
and ``make eco2-flag-margins`` (every run with a monitor that fails if a count changes between
the header and status 0), with their results in the run record (runs: ECO 2 function). Both
targets left with the patch, and commit cf2ae26 has them. No make target runs their scripts
now, and the margins are given in the interface notes (section Header error flags).

Findings R3, R6, R8, R10 and R14 are answered by timing, floorplan and power runs, not by this
bench. Gate-level runs from random and all-ones starts, coverage and mutants reuse these runs
through sign-off.

Unit benches
------------

``make unit-benches`` runs the benches of ``tb/unit/`` on the RTL, and CI runs it as a step of
its own. They check what the top-level bench can't see from the ports, such as the cycle counts
and port rules of single units and arithmetic that the cases seldom drive to its edges. A run passes
only when the simulator exits 0, its last line starts with ``BENCH PASS`` and no line says
``BENCH FAIL``. Release 3.0 adds the benches of the solver's multiply-accumulate unit, of the
sampler and of the top level in reset, and the solver's and SVD unit's benches take the new cycle
counts.

==============  ==================================  ============================================================
run             bench                               checks
==============  ==================================  ============================================================
multiply        ``mseg_multiply_accumulate_tb``     100,000 terms with random gaps, ``first`` and ``subtract``,
                                                    with a third of the operands drawn from the extremes and small
                                                    values (-2^21, 2^21 - 1, -1, 0, 1 and 1,024). In every cycle
                                                    the sum must equal a 64-bit model wrapped to 46 bits, four
                                                    cycles after each issue, and hold while no term comes.
sampler_1,      ``mseg_sampler_tb``, seeds 1 and 2  24 frames of three rounds, with N of 1 to 3, 4 to 64, 65 to
sampler_2                                           2,047 and 2,048, random shares of labelled and double-error
                                                    points, and a stand-in memory controller that answers label
                                                    reads after three cycles and point reads after four, with
                                                    either port busy a quarter of the time. Every label check,
                                                    point read and solver start must come in the order of the
                                                    draws of the section Sampler of the specification, and every
                                                    round must end.
triad,          ``mseg_triad_solver_tb``            478 vectors of the model bit for bit, ``done`` exactly 183
triad_reset                                         cycles after start, and R and t held through cycle 145 of the
                                                    next run. The reset run resets the solver in mid-solve. Each
                                                    of the gates ``u_term_gate``, ``u_merge_gate``,
                                                    ``u_high_gate`` and ``u_select_gate`` must pass a clock edge
                                                    in exactly the cycles whose enable or reset is high. The
                                                    enable is read from the signal that the gate should follow
                                                    (``partial_valid``, the normalizer's ``start``,
                                                    ``start_accept | prepare_high`` and ``issue``), not from the
                                                    gate's pin.
refit           ``mseg_refit_tb``                   13 passes of the model's sums at 1, 2 and 3 lanes, with
                                                    random gaps, clears and a reset in mid-pass. ``busy`` must be
                                                    low ceil(9 / REFIT_LANES) + 4 cycles after the latest point
                                                    (13, 9 and 7), counting the point's cycle as 0.
svd             ``mseg_svd_tb``                     1,201 cases of the model bit for bit, each run 3,118
                                                    cycles, including a case whose translation overflows the
                                                    divider and 800 inlier sets of 3 to 40 points (200 each on
                                                    a line, within one unit and within two units of a line,
                                                    and on two positions). Every R must be a proper rotation:
                                                    each entry of 1024^2 (R^T R - I) and 1024^2 (det R - 1)
                                                    at most 10,485 (1%) in magnitude. The generator stops
                                                    with an error when the model's R misses this.
reset           ``mseg_reset_tb``                   ``small_objects`` cut by a 16-cycle reset at every cycle from
                                                    6 before to 16 after its first sums beat, and at 16
                                                    successive cycles from its first output beat with
                                                    ``out_ready`` held low, so the output FIFO is full when the
                                                    reset comes. From the end of the west bay's reset to the
                                                    sequencer's next scoring pass, no return beat, credit or end
                                                    of output may reach the west bay. Some of each must have
                                                    arrived during a reset, and a last uncut run must give every
                                                    output beat of the case.
reset_skew      ``mseg_reset_skew_tb``              16-cycle resets whose ``rst_n`` reaches the central
                                                    synchronizer -2 to +2 cycles from the port synchronizers
                                                    (the central first stage is forced to sample an ``rst_n`` of
                                                    its own), each with a point on offer in load, with a frame in
                                                    its output phase and ``out_ready`` high, and with the output
                                                    stalled until the FIFO is full and ``out_ready`` back at edge
                                                    9. No beat may be taken at an edge at which the west bay
                                                    (input) or the east bay (output) is in reset, ``in_ready``
                                                    must be last high at edge 2, ``out_valid`` no later than the
                                                    second edge after the output port's first stage samples
                                                    ``rst_n`` low, and ``in_ready`` must rise within 24 cycles.
                                                    A last whole segment of ``small_objects`` must give every
                                                    output beat.
==============  ==================================  ============================================================

On commit 9e2dc76 ``make unit-benches`` passed all 12 of its checks (the sampler runs checked
9,385 and 8,267 events), and each new bench was seen to fail on a fault put into a copy of its
unit. The sampler bench reported 426 mismatches at seed 1 with bit 14 of the first product held
at 0 in the pair sum. The top-level bench can miss such a fault, because a different sample
often ends in the same objects. The multiply-accumulate bench failed at once with the subtract
left out of the top Booth digit.

On commit e49a8ba ``make unit-benches`` passed all 13 of its checks. The refit bench measured
``busy`` low at most 13, 9 and 7 cycles after the last point at 1, 2 and 3 lanes, which is the
bound at each. It failed at every lane count on a copy of the accumulator whose ``busy`` is held a
cycle longer. The solver bench failed in both runs on each of four copies with one of the four
gates' enables tied to 1. Only the copy with ``u_high_gate`` always open also gave wrong R and t
and wrong beats in the smoke run. On the other three copies no other unit bench failed (the
top-level bench was not run on them).

The reset bench applied 41 resets, 39 of them cuts. Over all of them, 89 return beats and 127
credits reached the west bay while it was in reset. Counting edge 1 as the first edge that samples
``rst_n`` low, the latest return beat was taken at edge 13 and the latest credit at edge 14, while
the west bay is held in reset through edge 18. The same bench with cuts of 4, 8, 10 and 11 cycles
(``+reset_length``) failed with return beats or credits after the west bay's release, and passed
with 12 and 13. So a 16-cycle reset has four cycles of margin on the east bay's returns.

On commit ec2501a the ``reset_skew`` run passed all 15 resets. ``in_ready`` was last high at edge
2 at every offset, and ``out_valid`` at edges 0 to 4 for offsets -2 to +2. On release 4.0's RTL,
whose stream input closed its port with a synchronizer of its own, it failed at offsets +1 and +2
with an input beat taken at edge 3 while the west bay was in reset. It also failed on copies of
the new RTL with either port's reset gate left out (runs: stream ports in reset).

Running
-------

Sign-off builds the bench in Verilator and runs the twelve entries of ``designs/mseg.json``:
``signoff run signoff/mseg.toml --only design,bench``, and the same with
``signoff/mseg_tile.toml`` and ``designs/mseg_tile.json`` for the tile. The top's twelve take
about 15 s of simulation (14.6 s on commit 35d9de6, 2.9 s more than without
``error_flags``), of which ``thresholds`` and ``saturation`` take 0.2 to 0.3 s each (runs: tile
mutants). For a four-state run of our own, the simulator takes the RTL files of
``designs/mseg.json``, the bench, and the behavioural models of the kit's clock gate and macros
in ``tb/unit/``, since the kit's own macro model ORs a write into the old word. The simulator is
named in ``tools/tools.mk``.

Mutant proofs
-------------

A survivor of the top's mutant check that no case can kill is proved instead. ``make
mutant-proofs`` takes each survivor of ``tb/mutants/survivors.toml`` as one edit of the RTL,
elaborates the unit that holds it twice in Yosys, and has ABC prove that the two copies give the
same outputs from a start of zeros, a 16-cycle reset and then any inputs, with the scan enable
at 0. Every register of the mutated copy that the entry does not list as unshared reads the
original's register of the same name, and its next value must equal the original's, which
keeps the proof small. A counterexample, an undecided engine or a time-out fails the target, and ``make mutant-proofs MUTANTS=19`` (a mutant
that the ``thresholds`` run catches) shows it failing. The results and what each proof leaves
out are in the run record (runs: mutant survivors). The proofs are not part of CI.

===============  ==========================================================================
key              meaning
===============  ==========================================================================
number           the mutant's number in the sign-off run's ``mutants.csv``
file, find,      the edit: ``find`` must occur exactly once in ``file``
replace
unit, cut        the module proved, or the instances of ``mseg`` cut out of the flat top,
                 with every bit that crosses the cut as a port; ``files`` adds harness modules
reset            the unit's reset port and its active level
constants        inputs tied in both copies, such as the scan enable
inputs           inputs driven by a Verilog expression of the free inputs, for a stated bound
qualify          outputs compared only while the original's named output is high
unshared         patterns of register names kept in two copies (``*`` is the only wildcard)
probes, helpers  nets of the paired copies, and invariants over them and the outputs that are
                 proved in the same run
engine           ABC's commands: ``pdr``, or ``bmc3 -F k; ind -F k`` for k-induction
default          false for an entry that runs only when named: a caught mutant, or a survivor
                 whose proof is open
===============  ==========================================================================

Rules the cases depend on
-------------------------

The cases lean on three rules that the specification states (Memories, Frame processing and
Output stream): every pass reads and decodes every point's three words, assigned points
included, and each decoded word counts toward the error counts; status 1 counts only the round
passes as scoring passes, and a frame with no scoring pass reports 0 in all three fields; the
label pass scores the refit motion as an enabled hypothesis with the frame's threshold. The
bench does not check the cycle count of a frame with no scoring pass.

The tile also has a bench of its own, ``tb/mseg_tile_tb.sv``, with one tile as the design and
directed cases at every rounding tie, saturation edge and threshold bit (``tb/tile_cases.py``
writes ``tests/cases/tile_unit/``). It is an extra bench of the tile's sign-off configuration,
so it counts for the tile's mutants and coverage, but not at a release. The ``thresholds`` and
``saturation`` runs reach the same arithmetic edges through the top, so the tile meets its
mutant bars with the top-level bench alone.

Finding R14 (tile current in the top's drop analysis) is answered by the top's sign-off run,
whose power and drop checks take each tile's power from the tile's own run, and by its run
record, which states the tiles' share of the top's current.
