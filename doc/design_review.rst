Design review
=============

The plan was reviewed before any design work by readers who had no part in it, working concrete
cases through it. Later reviews of the plan and of our own changes to it are added below. Each
row gives the failing case, its severity, the fix and the test or run that covers it. A test
named ``bench:NAME`` is the run ``+test=NAME`` of the top-level testbench.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With passes back to back, the last point of a pass meets the first load beats of the
       next pass two cycles behind it. If loads shifted the working hypothesis, the last five
       points of every pass would be scored against a mix of two hypotheses.
     - serious
     - Loads shift a shadow register. The first point after the loads carries a commit mark,
       and each stage copies its fields when the mark passes (see R12 for the cascade).
     - bench:back_to_back, tile unit bench (zero-gap and one-point passes)
   * - R2
     - At N = 100 the report leaves tile 7 about eight cycles before the last hit mask is
       written back. A sampler that starts at the report reads that label word as unassigned.
     - serious
     - The label pass ends when the memory controller has written its last label word. The
       sampler, the next pass and the output wait for it.
     - bench:small_objects
   * - R3
     - A tile capturing 100 ps after its neighbour launches needs about 125 ps of minimum path
       across the abutment, while a register, two buffers and the channel give about 70 ps at FF.
     - serious
     - The tile's -min input delay is written against the whole skew plus OCV, west inputs may
       take hold-delay cells, the eight tile clock pins arrive within 10 ps, and the west-bay
       chains enter tile 0 through a lockup latch.
     - flat timing script, hold across every abutment at FF in both modes (first layout pass)
   * - R4
     - During a 16-cycle reset a gated output formatter gets no clock edge and keeps a stale
       ``out_valid``. Hypothesis enables behind the load gate are never reset.
     - serious
     - ``mseg_clock_gate`` forces the gate open while reset is asserted. Valid bits stay on
       the free-running clock.
     - bench:reset runs, gate-level runs from random and all-ones starts, four-state simulation
   * - R5
     - N = 2 or a seed of 0 leaves the sampler without three distinct points, a minimum of 0
       lets a refit divide by zero, and rounds = 0 leaves nothing to refit.
     - serious
     - A draw limit of 64 for each hypothesis, seed 0 replaced by a fixed value, rounds of at
       least 1, no refit below max(minimum, 3) inliers.
     - bench:unsampleable
   * - R6
     - The model's hold arcs hold the tile's capture tree underated while flat timing derates
       it by 5%, so the top reads 12 to 18 ps more hold slack than flat.
     - serious
     - Tile views are written one corner a session, with no clk driving cell. A 5% derate of
       the check arcs at the top also grew the capture tree's credit (14.8 ps of setup, model
       against flat), so each view now takes its setup and hold arcs from a model with the
       tile's own derates and its delay arcs from one without, and the top derates no check arc.
     - model-to-flat script on the first tile hand-off
   * - R7
     - The label path to the output is about 800 um, so about six beats are in flight when
       ``out_ready`` falls, and a two-beat skid buffer loses labels.
     - serious
     - Label words are fetched by credit into a formatter FIFO of at least 8 beats.
     - bench:label_stall
   * - R8
     - ceil(9/4) = ceil(9/3), so a fourth refit lane shortens nothing.
     - minor
     - ``REFIT_LANES`` is chosen among 1, 2 and 3. A miss corrects the estimate.
     - first synthesis cell table (Sizes in the specification)
   * - R9
     - A full frame with double errors in half the points needs about 48 sampler reads in a
       round, and the pass grows to about 2,203 cycles.
     - minor
     - Sampler point reads are capped at 24 a round. A hypothesis that can't be drawn within
       them is disabled.
     - bench:inject (prints pass_cycles)
   * - R10
     - A 2048x39 macro is nearly the die's height, with its pins on one long edge, so three of
       them can't all face one channel.
     - minor
     - Macros are placed as (MY, channel, R0) and (MY, channel) with the label macro, each
       channel holding its macros' registers.
     - floorplan check script (orientation and pin sides)
   * - R11
     - Because ``rst_n`` is synchronized in two cycles, beats are still accepted at the first
       two edges after it falls, and the reset then drops them.
     - minor
     - The specification states the window and that such beats are discarded.
     - bench:reset_traffic

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R12
     - With the R1 fix as planned, every stage copies its field from the shadow when the mark
       passes. In a pass of one point, the next pass's loads enter two cycles behind the mark
       and shift the shadow before the mark reaches the adder (cycle 3) and the compare stage
       (cycle 6), so a pass of fewer than six points reads the next hypothesis's threshold.
     - serious
     - The working copies cascade: the multiply stage copies the whole hypothesis from the
       shadow, and later stages copy their fields from the earlier copy when the mark reaches
       them.
     - tile unit bench (passes of one to five points), bench:back_to_back
   * - R13
     - The 24-read cap starves the sampler once most points are labelled. A round needs 24
       point reads for eight hypotheses, and with 90% of 2,048 points labelled, 24 draws find
       fewer than three unassigned points in about 56% of rounds, so most tiles are loaded
       disabled and later objects are missed.
     - serious
     - Repeats and labels are checked on the label macro before any point read, in cycles the
       pass issue leaves free. Only an index that passes both checks spends a point read, and
       each hypothesis has 64 draws. At 90% labelled, 95% of hypotheses then find three points,
       against 6% under the first rule.
     - sampler starvation script on the model, bench:workload
   * - R14
     - The top's drop analysis counts the SRAM macros and the top's own cells but gives the
       eight tiles no current, although they hold about 176,000 of 192,000 cells. Both levels
       can pass while the drop at the tiles exceeds 3%.
     - serious
     - The top's drop analysis loads each tile with its power from its own signed-off run at
       the workload's activity, applied at the tile's M5 supply pins, and fails if a tile has
       no load.
     - top sign-off drop analysis (first layout pass)

Review of ECO 1, the frame tag
------------------------------

Release 1.1 returns a frame tag from configuration bits 123:119 in header bits 52:48, as an ECO
on release 1.0's routed top. The change was reviewed against the specification before the patch
was written. The cases were worked by hand through the release RTL with the change added. The
case ``tags`` is played by the patched bench's run ``reset_traffic`` after its own case, and by
the run ``+test=tags`` alone.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Release 1.0 reads only bits 118:0 of the accepted beat, so synthesis left no register
       for bits 123:119, and ``in_data[123:119]`` have no input buffer. An ECO that adds only
       five tag registers behind the frame settings' clock gate must take their data from the
       pins, one cycle late. A configuration packet with tag 00011 followed at once by a point
       whose bits 123:119 are 10101 then gives a header with tag 10101, and a second
       configuration packet in load would change the tag.
     - serious
     - The ECO adds ten registers: the five beat bits on the free-running clock behind new
       input buffers, as the port registers of the other bits, and the five tag bits behind
       the frame settings' clock gate, fed from them. Both groups get scan flops in a chain.
     - equivalence of the ECO netlist with the patched RTL, bench:reset_traffic (case tags) (a configuration
       packet right behind another, points with the complement of the tag in bits 123:119)
   * - E2
     - A lost point packet makes the next frame's configuration packet arrive in load, where
       it is dropped as a packet error, and the frame in load takes that frame's first point.
       Its output carries the older tag, and the specification did not say which behaviour
       is meant, so an implementation could also abort the frame.
     - minor
     - The specification states that the tag names the configuration packet that started the
       frame, what a lost point packet does, and how the object tracker sees it (a tag missing
       from the sequence, and a packet error in the tagged frame's status 0).
     - bench:reset_traffic (case tags) (a valid configuration packet in load)
   * - E3
     - No release 1.0 case sets bits 123:119 of a configuration packet, so every expected
       header has tag 0. An ECO with the tag tied to zero, with its bits swapped, or taken
       from bits 52:48 of the packet passes the whole regression.
     - serious
     - The model takes the tag from the configuration packet and returns it in the header, and
       the new case ``tags`` walks a one through the tag, toggles every bit both ways, drops
       configuration packets with N of 0, 2,049 and 4,095 and one in load, and resets in load,
       in processing and in output before tagged frames. The bench prints the count of tags
       compared and fails a ``tags`` run that compares no tag other than 0.
     - bench:reset_traffic (case tags), and the same bench on the release RTL, where it fails
   * - E4
     - The specification and the interface notes still called bits 123:119 zero and ignored,
       gave no tag field in the header, and listed no tag among the settings.
     - minor
     - The Input stream and Output stream sections and the settings table give the field for
       release 1.1 and what release 1.0 sends there.
     - document change

Review of release 2.0
---------------------

Release 2.0 changes three stores. Each SRAM macro is clocked through a clock gate of its own,
enabled by the macro's registered ``ce_in`` and opened by ``scan_en`` (commits f94a8e7 and
3568752, with the Memories section of the specification). The triad solver drives ``rotation``
and ``translation`` from the registers that its R and t jobs write, with no output copy (commit
3b4a01f). The sequencer no longer gathers the nine sums beats, and the SVD unit writes each
beat of the return bus into its register file as it arrives (commit f9221b4), with n, Sp and
Sq held behind three clock gates of their own (commit dd65371). The review worked the limits,
errors and mode changes of these port rules through the RTL, and checked them by simulation on
five sources: the RTL of commits f9221b4 and dd65371, the RTL of main with the SRAM gates
(commit 7379c12), and main with each of the two commits' changes added.

The runs were these. The testbench's twelve runs passed on each source, both in the sign-off
command's bench check (commits f9221b4, dd65371 and 7379c12) and in the simulator with a monitor
beside the testbench. On each source the monitor compared the 576 bits that the SVD unit holds
at each start with the nine beats sent (111 starts on each, no difference), checked each write
of the hypothesis bank against the solver's outputs in the cycle of ``done`` (3,613 writes on
each, no difference), and counted sums beats that arrived while the SVD unit ran or outside the
refit phase (none). A directed simulation played a frame of the case ``small_objects``, reset
the block at a chosen event, and then played the frame again against the case's expected beats.
It reset the block 26 times on each source: during the sums beats, at the SVD unit's start, in
its run and at its ``done``, at the label pass's start, at the solver's ``done`` and in its R
and t jobs. On commit f9221b4, 15 more resets one cycle apart took effect before beat 0, after
each of beats 0 to 8 and in the SVD unit's first cycles, and 13 such resets on commit dd65371.
Every replay matched all 68 expected beats. The same simulation failed, as it should, on a copy
of the RTL whose SVD unit ignored beat 4. The unit benches of the solver and the SVD unit were
also run on commits f9221b4 and dd65371 and on main. The four-state check of the top RTL (three
seeds with our SRAM models, one with the kit's) passed on each source, with no unknown
``in_ready``, ``out_valid`` or output data bit. These simulations are not part of the
repository. No synthesis, layout, equivalence, coverage, mutant or scan shift run was made.

The cases below were found safe:

* Reset while the SVD unit loads its sums. The sequencer, the collector and the SVD unit reset
  together, and the first refit after the reset sends all nine beats before its start. Beats
  still in the return stages are loaded in reset (a reset that took effect after beat 3 loaded
  beats 4 to 6 in reset), but the next refit overwrites them. From commit dd65371 on, the
  gates of n, Sp and Sq are forced open in reset, so these take the return bus's data in every
  reset cycle, and the next refit's beats 0 to 2 overwrite them too. Shown by the directed
  resets at every beat (see R2-4 for the rule that this rests on).
* Back-to-back refits. The next sums come only after the label pass and at least one scoring
  pass of the next object, so the SVD unit is idle and its result has been written to the
  record and the label pass's loads. The fewest cycles from ``done`` to the next sums over the
  twelve runs were 2,092 (``reset_traffic``).
* A frame that ends or errors during a refit. ``in_ready`` is low from the last point packet
  until the output is sent, so no packet, good or bad, is taken during a refit, and a point
  with a double error is only left out of the sums. Only a reset cuts a refit short (above).
  Read in ``mseg_stream_in``, and the runs ``inject`` and ``packets`` with the monitor.
* The solver's outputs after its next start. The sequencer is their only reader and writes them
  into the bank at the edge that ends the cycle of ``done``. The next start came one cycle after
  ``done`` at the soonest, and the first entry of R is rewritten at the edge that ends cycle 141
  of the next hypothesis (measured: the outputs first differ in cycle 142 to 148, done in 179).
* Scan shift and capture through the SRAM gates. In shift the gate is open, so the macros see
  the same edges as release 1.1's free clock, with whatever the scan flops put on their pins.
  In capture a macro gets an edge only if its ``ce_in`` flop was loaded with 1, the one case
  in which release 1.1's macro acted on its edge. The read data registers take scan data in
  shift, so the macros' contents and outputs after a shift are unknown, as before. Read, not
  simulated.
* Unknowns from the SRAM outputs. ``ce_in`` is reset, so the gates close from the first reset
  edge. The four-state check passed with both SRAM models, the kit's model driving ``rd_out``
  unknown at any edge with ``ce_in`` low.
* The SRAM gates in reset. The ``ce_in`` registers are reset, so the macros get no edge from
  the first reset edge until the first access after it. An access at one of the two edges of
  the synchronizer window completes as in release 1.1, and the macros hold no state that a
  reset must set (see R2-5). Read, and the directed resets with the kit's model.
* Setup of a gate's enable. ``ENA`` and the macro's ``ce_in`` come from the same register.
  The gate checks ``ENA`` at its clock pin, which the feed reaches a leaf buffer ahead of the
  registers, while the macro checked ``ce_in`` 50 ps ahead of its own edge. Release 1.1 left
  524.8 ps of setup slack at the enables (runs: SRAM pin margins), so the few tens of
  picoseconds that move do not matter. An estimate, not timed.
* A read whose data is used a cycle later. The point store registers ``rd_out`` at the edge
  after the access, in every cycle, so it never reads a held value (see R2-6). Read, and the
  bench's runs with the kit's model.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - At commits f9221b4 and dd65371 the specification still gives release 1.1's port rules. It
       says that the solver's ``rotation`` and ``translation`` change only at the edge that
       raises ``done`` and that a reset clears them, and that the SVD unit samples ``count`` and
       the sums at ``start``. With a start one cycle after ``done``, R first changes in cycle
       142 of the new hypothesis, 37 cycles before its ``done``. The solver's unit bench,
       written from these rules, fails at both commits (outputs not zero in reset, and with that
       check taken out, outputs changed between ``done`` pulses at cycle 340). It passes on
       main.
     - text
     - The Triad solver's Datapath and schedule and the SVD unit's Ports give the new rules,
       with R2-2 and R2-3, and the Refit accumulator and SVD unit section gives the refit order.
     - unit benches of the solver and the SVD unit, rewritten to the new rules
   * - R2-2
     - A reset does not clear the solver's R and t. The gates of the working registers are
       forced open in reset, so they take whatever the datapath forms. After a reset in cycle
       144 of a hypothesis, ``rotation`` is unknown in four states and ``translation`` is
       7fff7fff7fff, where release 1.1 gave zeros. The bank's gates are also open in reset and
       copy these values into all 16 entries. Nothing reads them, because the enables are 0,
       a disabled entry is sent as zeros and scores nothing, and ``best`` is written only by a
       greater count. A draft of the new text says that a reset leaves R and t as they were.
     - minor
     - No RTL change. The specification says that R and t mean nothing from a reset until the
       next ``done``, and that only ``enable`` is cleared.
     - four-state check, directed resets in the R and t jobs
   * - R2-3
     - The hold time of R and t has no figure yet in the draft. It must be given, since the
       sequencer's read in the cycle of ``done`` is a rule that only this figure makes safe.
     - text
     - R and t hold from ``done`` until the edge that ends cycle 141 of the next hypothesis,
       start in cycle 0 (the first entry's three products issue in cycles 136 to 138).
     - solver unit bench: a start in the cycle of ``done``, with the outputs checked up to
       cycle 141
   * - R2-4
     - ``svd_load`` is ``sums_message`` in every phase and in reset, and in the SVD unit a load
       takes priority over the run's own writes. The rule that no beat arrives from ``start``
       to ``done`` is then held only by the collector, which sends sums only after a refit
       pass's report. No input breaks it today (no sums beat outside the refit phase in any
       run), but beats in the return stages are loaded during reset, and the sequencer's own
       phase, which already tells the refit apart, does not guard the unit.
     - minor
     - Proposal for the RTL's owner: ``svd_load`` takes ``sums_message`` only in the refit
       phase, one AND gate, and the specification gives the rule at the sequencer.
     - directed resets at each sums beat, and an assertion in the SVD unit that no load comes
       while it runs
   * - R2-5
     - The Clock and reset section says that ``mseg_clock_gate`` forces its gate open while
       reset is asserted, and the module's first line says so too. The four SRAM gates tie
       ``force_open`` low, so the macros get no edge in reset. That is harmless, since the
       macros hold no reset state and their ``ce_in`` registers are reset, but the rule as
       written is wrong for them.
     - text
     - The section names the SRAM gates as the exception and gives the reason.
     - document change
   * - R2-6
     - The Memories section says that read data stay on ``rd_out`` until the next enabled
       edge. The macro's abstract promises no hold, and the kit's behavioural model, which the
       bench uses, drives ``rd_out`` unknown at every edge with ``ce_in`` low. It holds now
       only because the gate removes those edges. The design does not need the hold.
     - text
     - The section says that the point store registers ``rd_out`` at the edge after the
       access, so no gated cycle can change what it reads.
     - bench on main with the kit's model (twelve runs pass)
   * - R2-7
     - Each macro's clock now passes the feed, the gate and its buffer, one gate delay later
       than the registers around it, while the clock tree script still says that it sees about
       their latency. The hold slack at the macro inputs at FF falls by that delay (release
       1.1: 32.9 ps at write data, 40.7 ps at address, 45.8 ps at the enables, runs: SRAM pin
       margins). The gate's own enable check is timed against the feed, and the SRAM pin check
       does not cover it.
     - minor
     - The comment gives the gate delay. The SRAM pin check and the sign-off's slack on the
       first release 2.0 layout confirm the margins, and the pin check also reports the four
       gates' enable checks.
     - SRAM pin check, sign-off slack (not yet run)
   * - R2-8
     - Text that still describes the removed stores: the Scan and clock gating section lists
       the sequencer's sums among its gated stores and does not name the SRAM gates, the Sizes
       section's units table and its paragraph on the two stores describe them as in the
       design, and the interface description gives each sums beat a register of its own.
     - text
     - These sections give release 2.0's stores. The sizes come from the first release 2.0
       synthesis, with its run named.
     - document change
   * - R2-9
     - A mutant that keeps an SRAM gate open (its enable stuck at 1, or ``force_open``
       inverted) gives release 1.1's clocking, which no run of the bench can see. The mutant
       check sets such a mutant aside when its analysis of the macro pins finishes, which on
       the top it may not.
     - minor
     - A small bench of the two SRAM wrappers, with the kit's model, that checks for no clock
       edge at the macro in a cycle with ``ce_in`` low and ``scan_en`` low.
     - SRAM wrapper bench in ``make unit-benches``, with the project's macro models, failing
       on wrapper copies with the gate enable or ``force_open`` tied to 1 (runs: unit benches
       in make and CI); mutant check not yet run
   * - R2-10
     - The unit benches of the solver and the SVD unit are run by no make target and by no CI
       step. At commits f9221b4 and dd65371 the SVD unit's bench no longer compiles
       (``mseg_svd`` has no port ``count``) and the solver's fails (R2-1), while the sign-off's
       bench check, which CI runs, passes there.
     - minor
     - A make target runs both unit benches with their vectors, and the CI script calls it.
     - ``make unit-benches`` as a CI step, every unit bench on freshly generated vectors (runs:
       unit benches in make and CI); the whole CI not yet run

Every finding was closed before the release run of commit 0d77a52. R2-1, R2-2, R2-3 and R2-8:
the specification gives the new port rules, the hold of R and t through cycle 141 of the next
hypothesis and the new sizes (commits 1d5ae4f and e923eaf), and the unit benches follow the
rules (commit c2adf23). R2-4: the sequencer takes the SVD unit's loads in the refit phase alone
(commit 45504c1), and the testbench's twelve runs and the unit benches pass with it. R2-5 and
R2-6: the specification's text (commit 9fef2c9). R2-7: on the release layout the macro pins
keep at least 36.1 ps of hold against the 10 ps margin, and the sign-off's slack check, which
times the clock gates' enables, passed (runs: release 2.0 sign-off). R2-9 and R2-10: ``make
unit-benches`` runs the SRAM wrapper bench and the other unit benches in CI (commit ef101bc),
and CI passed with it. The sign-off's mutant draw on the release RTL did not land on an SRAM
gate, and its three survivors are listed in the README.

Review of release 3.0, the 1.2 GHz speed grade
-----------------------------------------------

Release 3.0 runs the block at 833 ps, as the section Speed grade of the specification plans it
(commit a344714). The review worked the limits, errors and mode changes of that plan through
the specification, the speed-grade baseline, and the RTL in progress for the stream input,
SEC-DED encoder, point store, sequencer, sampler, refit accumulator and east-bay reset (commit
17c2409), the triad solver (commit 850ce7f) and the SVD unit (commit d77577f). The tile keeps
release 2.0's RTL, and a candidate at L = 10 was read as well.

The runs were these. The top-level testbench ran in the simulator on commit 17c2409 with a
monitor bound into ``mseg`` that counted return-bus beats and credits reaching the west bay in
and after its reset, the cycle in which each bay entered reset, and the cycles from the last
refit point to ``busy`` falling. The runs ``reset_traffic``, ``reset_alone`` and
``small_objects`` with seeds 1 to 10, and ``label_stall``, all passed. A directed run forced
``rst_n`` low for 16 cycles at each of cycles 8,150 to 8,172 of ``small_objects``, around the
first sums beat of its first refit (cycle 8,163). The testbench's own checks fail after such a
reset, since it does not expect it, so only the monitor's counts were used. The same testbench
and monitor ran ``small_objects`` on main. On release 2.0's routed top (the release build of
commit 0d77a52) the path classes were taken at FF over 20,000 endpoints with main's
constraints, and the arrivals across the tile trunk's delay cells were read at SS and FF. The
non-restoring square root of the solver was run as a bit-level model of its RTL over 600,047
radicands (every r^2 - 1, r^2 and r^2 + 2r for 200,000 random roots, the roots at the widths'
limits and 3 x 2^42), and the encoder's parity mask was recomputed from the Hamming positions.
None of these runs is part of the repository. No synthesis, layout, equivalence, coverage,
mutant, scan shift or four-state run was made, the routed trunk balance itself was not run,
and the unit benches were not rerun (their logs on the three branches were read).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The route stage changes the tile trunk's delay cells after the last hold repair (at
       global route), and no step repairs or reports hold after it. Moving the tiles earlier
       takes the same amount off the hold of every path that a tile launches and the top
       captures. On release 2.0's routed top at FF the closest such class is
       ``u_tile7 -> u_refit.held_point`` (45 endpoints, +50.1 ps). On its worst path the clock
       reaches tile 7's pin at 149.9 ps, after five trunk delay cells of 13.3 to 14.9 ps each,
       and the data arrive at 309.7 ps against 259.6 ps required (``u_tile7 -> u_collector.pair_count`` +59.3 ps is
       next). The balance took two delay cells out of a copy of that database, which takes
       about 27 ps off at FF and leaves about 23 ps, and it is judged at SS alone (25.5 to
       30.7 ps a cell). With the east bay's reset taken from tile 7's ``east_rst_n``, the whole
       east bay's reset also sits on tile-launched paths. The abutment and the SRAM pins do
       not move, because the delay cells sit between the clock port and the trunk root, and
       the macros hang on the top's own tree.
     - minor
     - The route stage runs the hold repair again on the extracted parasitics after the trunk
       change (with the SRAM pin margins) and routes what it adds, or the clock-tree stage
       applies the known offset of estimates against extraction before the repairs. The
       route log reports the worst FF hold of the tile-to-top and top-to-tile classes before
       and after the change.
     - path classes at FF on the routed top, flat timing, sign-off slack
   * - R3-2
     - The section Speed grade says that no clock gate is added, and rests its scan and reset
       statements on that. Commit 850ce7f adds four to the triad solver:
       ``u_term_gate`` in ``mseg_multiply_accumulate`` (enable ``partial_valid``),
       ``u_merge_gate`` in ``mseg_triad_normalizer`` (``start``), ``u_high_gate`` for the
       upper halves of the differences (``start_accept | prepare_high``) and
       ``u_select_gate`` (``issue``, a compare of ``step`` with the job table's step). Each
       is forced open in reset and opened by ``scan_en``, so shift and capture behave as at
       the other gates. But each enable is checked at the gate's clock pin, a leaf ahead of
       the flops it feeds, and a gate whose enable sticks at 1 changes no output, so such a
       mutant survives the testbench (as R2-9 found at the SRAM gates). The L = 10 candidate
       adds one in the tile as well (``u_gate_square``, for its third working copy).
     - minor
     - The units table names the added gates with their enables, and Sizes counts them. The
       placement's path classes report the solver's gate enable checks at 833 ps. The
       solver's unit bench checks that no stage register takes a clock edge in a cycle
       without its valid bit.
     - path classes at placement, solver unit bench, mutant check
   * - R3-3
     - The section Clock and reset still has the reset return from tile 7 to the west bay
       only, with the long-wire stages cleared within three cycles by the reset of the units
       that feed them. At commit 17c2409 the collector, the refit accumulator and the output
       formatter take tile 7's ``east_rst_n``. With ``rst_n`` low from before edge 1, the
       west bay is reset from edge 3 and the east bay from edge 11, and the east bay is
       released eight edges after the west bay. In those eight cycles the east bay keeps
       working. With a 16-cycle reset placed at each of cycles 8,150 to 8,172 of
       ``small_objects``, the collector still sent up to all nine sums beats, which reached
       the west bay in its reset, the last one 6 cycles before the reset ended and none
       after it. The output formatter, whose port is closed from edge 3, keeps popping its
       FIFO (``out_valid`` is forced low, so ``pop`` is ``~fifo_empty``) and returns a credit
       for each beat. In ``reset_traffic`` 8 such credits reached the sequencer in its reset,
       the last 9 cycles before the end, and the three credit stages allow 5 at worst.
       Nothing of this shows at the ports, but the 16-cycle minimum now rests on these
       margins, which the specification does not derive.
     - minor
     - Clock and reset gives the east bay's reset (tile 7's register, entered and left eight
       cycles after the west bay), says what the east bay does in those cycles, and recounts
       the minimum reset: east bay in reset at edge 11, its last return beat at the west bay
       by edge 12 and its last credit by edge 13, the west bay released after edge 18.
     - an assertion bound into ``mseg`` in the top-level runs (no return beat or credit
       reaches the west bay from the end of its reset to the next pass), and directed
       16-cycle resets at every cycle around the sums beats and in the output phase
   * - R3-4
     - The section Speed grade says that the refit's sums complete two cycles later after the
       last inlier, and the Ports section of SVD arithmetic still bounds ``busy`` at
       ceil(9 / REFIT_LANES) + 3 cycles after the last point. At commit 17c2409 the half
       products add one cycle, and the upper 12 bits of Sp and Sq, one cycle behind the lower
       16, finish long before the last product. In ``small_objects`` at ``REFIT_LANES`` = 1,
       ``busy`` falls 13 cycles after the last point, against 12 on main. The collector waits
       on ``busy``, so no output changes. The refit unit bench only waits for ``busy`` under
       a watchdog, so no bench checks the stated bound.
     - text
     - The Ports section gives ceil(9 / REFIT_LANES) + 4, and the section Speed grade one
       cycle.
     - refit unit bench, checking ``busy`` against the stated bound at 1, 2 and 3 lanes
   * - R3-5
     - The section Speed grade changes counts and rules that other sections still give with
       release 2.0's values. The Triad solver section and Datapath and schedule give 179
       cycles, ``ready`` low from cycle 1 to 178, results held to cycle 141, a multiplier
       that cuts operand B into three parts with a product in the sum at c + 2, and release
       2.0's job table. SVD arithmetic gives 2,611 cycles and its phase table. Output stream
       counts a pass from four cycles before the first load beat, which is five now (the
       ``workload`` run reports 2,157). Timing budgets says that about 500 ps is left inside
       at the stream ports, which is now 383 and 433 ps. Sizes has no release 3.0 figures,
       although the section Speed grade refers to them. A verifier reading the solver's
       section would expect ``done`` in cycle 179.
     - text
     - Each section gives its own release 3.0 figures (183 cycles, hold to cycle 145, the new
       job table, the measured 2,693 and its phases, five cycles), and the section Speed
       grade keeps only the reasons for the changes.
     - solver unit bench (183 cycles, outputs held to cycle 145), SVD unit bench (2,693),
       ``workload`` run, document change
   * - R3-6
     - The section Speed grade keeps every other target unchanged, but the targets table of
       the README also holds release 2.0's goals for power at TT (tile 2.38 mW, top 56.1 mW),
       logic cells (37,747) and registers (10,960). At 833 ps the same activity draws 1.2
       times the dynamic power, so the tile's 2.314 mW becomes about 2.78 mW, and the added
       stages bring a few hundred registers (at commit 17c2409 the point store's decode
       register and tags alone add about 100, and each refit lane 53). The top's drop
       analysis also loads each tile with the tile's own power, which changes with the
       period.
     - minor
     - The specification says which of release 2.0's goals release 3.0 keeps and restates
       them at 833 ps. The tile's power and the top's drop analysis are run again at 833 ps.
     - power runs of both levels at 833 ps, top sign-off drop analysis

The six cases that the plan was asked to survive came out as follows.

1. Two commit marks three cycles apart, and a load beat right behind a marked point. No
   fault. Every pass starts with 16 load beats, so marks are at least 17 cycles apart at any
   depth, against the three that the cascade needs (two for the L = 10 candidate, whose copies
   at stages 2, 4, 6 and 8 each read the copy two stages back). At L = 8 the first copy is
   taken as the marked point leaves stage 1, and the load beat behind it shifts the shadow only
   at the next edge, so it belongs to the next commit. At the top the command delay line and
   the point read both grow to four cycles (``delay_valid[4]``, ``tag_issue[4]``), so beats
   reach tile 0 in the order issued.
2. A tile reset with beats in the added stages. No fault. The tile adds no stage at L = 8, and
   the L = 10 candidate clears all ten valid bits and six marks with ``reset_n``. At the top
   every added valid bit is reset (``tag_issue[4]``, ``tag_sample_point[4]``,
   ``delay_valid[4]``, ``bank_load``, the refit's ``half_valid`` and ``carry_pending``, the
   solver's select, term and compare valids), and the added data registers are read only under
   them. The solver's unit bench log on its branch shows every vector passing with 212 resets
   in mid-solve (read, not rerun).
3. A frame that ends or errors while the return path holds refit beats. No fault, with text
   and margin in R3-3 and R3-4. ``in_ready`` is low from the last point until status 1 is
   taken, so no packet is taken during a refit, and a double error only leaves a point out of
   the sums. Only a reset cuts a refit short, and the directed resets show sums beats reaching
   the west bay only while it is in reset, where ``svd_load`` is low because the sequencer's
   phase is reset. The split sums add each carry in the cycle after its point, which ``busy``
   covers and ``clear`` cancels.
4. The sequencer's waits against the new depths. No fault in the RTL, text in R3-4 and R3-5.
   The sequencer counts no tile, solver or SVD cycles, and ``REPORT_LATENCY`` covers only the
   collector's compare levels and the two return stages, which do not change. The sampler
   waits on the point store's tags, the collector on ``busy``, and the SVD unit's start still
   comes two cycles after beat 8. The solver's R and t hold to cycle 145 of the next run and
   are taken in the cycle of ``done``. With 24 sampler bubbles a pass of 2,048 points takes
   2,157 cycles at L = 8 and would take 2,173 at L = 10, within the 2,200 of the goal.
5. Scan shift and capture through the added stages and gates. No fault, text in R3-2. Every
   added register is a plain flop on the free clock or behind a gate whose test enable is
   ``scan_en``, including the four new gates of the solver, so shift reaches them all. The east
   bay's reset now comes from a scan flop in tile 7, so in capture it takes the shifted value,
   which only adds control. The scan link into tile 0 (``scan_in & scan_en``) starts the
   west-bay chains from the gate's output, which passes ``scan_in`` in shift and holds 0 in the
   functional mode.
6. Hold on the abutment and at the SRAM pins after the clock-tree change. No fault at either,
   but a margin in R3-1. The delay cells sit between the clock port and the trunk root, so the
   eight tiles move together and the abutment keeps its skew. The macros' gates hang on the
   top's own tree. The paths between the top and the tiles lose hold after the last repair.

These were found safe as well:

* The stream input's registered decode. The frame state now steps on the registered beat, and
  ``in_ready``'s next value uses the state after that beat (``next_mode``,
  ``next_last_point``) with only ``in_valid`` and the type bits of the offered beat. The last
  point of a frame (including N = 1, whose point can follow the configuration packet at once)
  still drops ``in_ready`` in the next cycle, a non-point beat in that cycle leaves it high,
  packet errors are counted in the same cycle as before, and a beat accepted at the
  second edge of a reset is decoded in the reset's first cycle, as in release 2.0. Read,
  and the testbench runs above.
* The east bay's reset against the port rules. ``in_ready`` still waits for tile 7's reset to
  return west, so it rises within 24 cycles (the runs above check it), and no beat reaches the
  east bay before its release. ``out_valid`` is closed by the port's own synchronizer from
  edge 3 while the formatter runs to edge 10, so no transfer completes while it is in reset.
  Release 2.0 relied on ``rst_n`` reaching that synchronizer in the same cycle as the central
  one, and the constraints allow a cycle more, which the later east-bay reset now covers.
* The point store's four-cycle read. Label reads, the label read-modify-write and the
  sampler's label checks keep three cycles, and the label bit of an issued point is registered
  with the decoded point, so the two stay aligned. No label write happens in a scoring pass,
  and the masks of a label pass return long after their word was issued.
* The SEC-DED encoder's parity. The mask 32'h2DA65CB7 is exactly the data bits whose Hamming
  position has an even number of ones, so the overall parity is unchanged.
* The bit-exactness of the solver and the SVD unit. The non-restoring root equals
  ``isqrt`` on every radicand of the model run above, and its 24-bit remainder is exact modulo
  2^24 because the stored remainder always fits. The split differences are exact modulo 2^17.
  The SVD divider decides ``too_wide`` on the value held before its first step and rounds on the
  final remainder. The solver's unit bench (478 vectors, 183 cycles) and the SVD unit's (400
  cases including the extremes, 2,693 cycles) pass in their branches' logs (read, not
  rerun).
* The tile's port budgets. 250 ps out, 117.5 ps of skew and variation, 30 ps of uncertainty
  and 433 ps in make up the 833 ps period once 367.5 is rounded to 370, and the -95 ps hold
  budget is unchanged because neither the skew limit nor the fastest launching register moves.

How the findings were closed. R3-1: the route stage reports the worst hold of the paths that
the tiles launch before and after the trunk change, and repairs hold on the extracted wires if
the change takes it under the margin (commit 85d8fcf). On the first full layout at 833 ps the
balance took one delay cell out, and hold from the tiles went from +44.4 to +31.0 ps, so no
repair was needed; sign-off's hold and flat timing across the tile boundaries passed there.
R3-2: the section Speed grade names the solver's four added gates with their enables (commit
57c21fd), and the solver's unit bench checks that each passes an edge exactly in the cycles
whose enable or reset is high (commit d0295d3), seen failing on copies with each enable tied
high. One of them, ``u_high_gate``, does change R and t when held open, so the row's statement
that a stuck gate changes no output holds for the other three only. R3-3: Clock and reset gives
the east bay's reset and recounts the minimum reset (commit 1697754), and a top-level reset
bench cuts a frame with 16-cycle resets at 41 points around the sums beats and in a stalled
output phase and finds no return beat or credit at the west bay after its release (commit
e49a8ba); resets of 11 cycles or fewer fail it, so the minimum keeps about four cycles of
margin. R3-4 and R3-5: the solver, SVD, Output stream and Timing budgets sections give release
3.0's figures (commits eade314 and f184d20), and the refit unit bench holds busy to
ceil(9 / REFIT_LANES) + 4 cycles at 1, 2 and 3 lanes (commit d2760e9), which it meets with no
cycle to spare. R3-6: the section Speed grade says which
goals release 3.0 keeps, and the tile's power and the top's drop analysis were run again at 833
ps in the sign-off runs.

Review of release 3.1, spare cells and ECO 2
--------------------------------------------

Release 3.1 places islands of spare cells in the base layers of both levels (the section Spare
cells of the specification, the stage ``flow/spares.tcl`` with its table
``flow/spare_island.txt``, and ``scripts/check_spares.py``). ECO 2 then sets the header's error
flags of the interface description's section Header error flags as a change of metal and vias
alone on the base's routed top. The review read the plan, ECO 2's patch applied to a copy
(``make eco-sources ECO_PATCH=eco/eco2.patch ECO_NAME=eco2``), its run record ECO 2 function,
and the routed base in the working build of commit fd4e313, the commit that added the spare
stage. That is ``build/mseg/6_final.def`` with 130 islands and ``build/mseg_tile/6_final.def``
with 14, their spare, clock and final reports, the tile's sign-off run
(``build/signoff_runs/tile_full``, PASS) and the top's (``build/signoff_runs/top_full``, which
fails only its comparison with the recorded figures of release 3.0).

The runs were these. The routed top was timed in OpenSTA with its extracted parasitics and the
project's functional and shift constraints at SS and FF. This gave the clock arrival at every
register, the arrivals at the QN pins of the 32 count registers, and the required times at
``u_sequencer.beat_data[53]`` and ``[54]``. The routed tile was timed the same way for its clock
arrivals. The ECO's paths were estimated on small netlists of spare cells whose wires were six
RC sections with the kit's M2 and M3 figures (about 41 ohm and 0.169 fF per um), timed in OpenSTA
with the kit's Liberty and the 5% derate. Short scripts read the two DEF files (islands near the
ECO's registers, the layers of the tie nets, clock leaves that drive spare flops only) and the
sign-off power tables. None of these runs is part of the repository. No synthesis, layout, ECO,
simulation, equivalence or sign-off run was made, and the RTL cases below were worked by reading
the patched sequencer, stream input and point store.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - ECO 2 needs about 32 two-input functions (15 for each 16-bit zero test and one or two to
       join each flag to the header term) and a few inverters. Five islands lie within 30 um of
       one of the 34 registers involved (``u_point_store.detected_count``,
       ``u_stream_in.packet_errors``, ``beat_data[53]`` and ``[54]``): 014, 017, 018, 021 and
       024. Together they hold 35 cells that give a two-input AND or OR (two NAND2, two NOR2,
       AOI22, OAI22 and AO22 each). The first tree level alone takes 16 of them, nearly all those
       of islands 014, 017, 018 and 021, so the later levels and the joins land on island 024 or
       020, and the trees hop 112 um from islands 014 and 018 to island 024. The longest path is
       about 170 um. Driving that hop on M2 and M3 at SS, a NAND2xp5 gives an edge of about 370
       ps and a NOR2xp33 one of 530 to 690 ps, against the library's 320 ps limit at the next
       input. With the count QN at up to 490.8 ps and
       1,103.0 ps required at the header register, the estimated slack is about +50 ps with the
       join at island 024 and about -45 ps with it at island 020.
     - serious
     - The ECO's mapping places the trees level by level, and the island's BUFx4f or BUFx2
       drives every hop longer than about 65 um from a NOR2xp33 or 95 um from a NAND2xp5 (with
       the buffer on the 112 um hop the estimate is about +275 ps). The ECO's timing report
       lists the worst edge on its nets. The plan sizes the west bay's islands for a cone of
       this size (ECO 1 took 25 gates, ECO 2 about 35), for example with more islands between
       the macros and tile 0, for which the top has room for about 23 within its 3%.
     - ``make spare-density`` on both routed tops (runs: spare density at the control
       registers)
   * - R4-2
     - The section Spare cells prices a wire at 1.3 ps per um behind a 0.5x gate and 0.22 ps
       behind the BUFx4f, which allows 39 ps for the tile's detour of 2R against its worst setup
       slack of +52.6 ps. Timed with the kit's wire figures at SS, with the slower edge at the
       next input counted, 30 um costs 65 ps behind a NAND2xp5 and 88 ps behind a NOR2xp33, and
       60 um costs 126 and 173 ps. Behind the BUFx4f 60 um costs 36 ps, plus about 20 ps for the
       buffer. A NOR-type fix from an island at the tile's full reach therefore does not fit its
       worst stage, and at the top a NOR2xp33 driving 60 um leaves a 289 ps edge. The spare
       NAND2, NOR2, AOI22, OAI22, XOR2 and XNOR2 are also the xp sizes that the flow's own list of
       unused cells bars, so an ECO path is slower than the cells around it, which the section
       says it is not.
     - moderate
     - The pitch is derived from the weakest kind with the next input's edge, and the section
       gives the longest wire that each kind may drive before the island's buffer takes over.
       In the tile, either R shrinks or a fix on a stage with less than about 90 ps of slack
       goes through the buffer. The section says why the islands use the barred sizes (the x1
       sizes make an island 6.86 um wide, which puts the top at 3.1% by the stage's measure).
     - none yet
   * - R4-3
     - The section Spare cells stitches a used spare flop into a chain by its SI and QN alone.
       Its SE stays on the island's tie-low net, so in shift the flop takes D, and every bit
       shifted through it is lost. The scan shift check, which compares the netlist's chains
       with the stitch report, also fails unless the ECO writes its own report. For 69 of the
       top's 130 spare flops, whose leaves drive spare flops only, both new scan links cross
       clock leaves, and a metal-only change can pad their hold at FF with the island's two
       buffers only.
     - moderate
     - The section lists three pins to cut from the tie net (D, SI and SE) and joins SE to the
       nearest scan enable net. An ECO that uses a flop writes its own chain report, and its
       timing covers shift hold at FF on the two new links.
     - scan shift check of the ECO layout (``make own-checks-eco``), not yet run on an ECO that
       uses a flop
   * - R4-4
     - The section Spare cells speaks of new metal and via masks but names none, and ECO 2's
       sign-off configuration has no ``[frozen]`` table, so nothing fails if the change reaches a
       layer that should be held. At the top a change can stay on M2 and M3 with V1 and V2,
       leaving the M1 pins and rails, M4 and the M5 to M7 straps as they are, but only where no
       tile or macro stands between its ends. Over a tile the top routes on M6 and M7 only, so
       an M2 or M3 path between the strips above and below the array goes round one of its
       ends, up to about 180 um from its middle. A 2048x39 macro blocks M1 to M4 over 166.6 um
       of the die's 177.12 um, which leaves the 5 um strips above and below it. The tie nets
       reach M4 as well. Each of the 130 at the top and 13 of the 14 in the tile climb to an M4
       jog of 0.18 to 0.58 um with two V3 vias over the spare flop's inputs, so freeing those
       inputs by removing their branch changes M4. The plan says nothing of a net that does not
       fit the allowed layers.
     - moderate
     - The section names the masks of a metal ECO (V1, M2, V2 and M3 at both levels) and the
       order of remedies for a net that does not fit (other islands first, then M4 and V3 with
       a written reason). A pin is freed by removing its V1 or V2, leaving held metal in place.
       ECO 2's configuration gets a ``[frozen]`` table that keeps the base layers and holds M1,
       M4 and every layer above.
     - sign-off frozen check of ECO 2 (table not yet written)
   * - R4-5
     - The tree takes every spare flop as a sink, and lone ones get leaves of their own. At the
       top 34 of the 486 leaf buffers (12 BUFx4, 18 BUFx8 and 4 BUFx12f) drive spare flops only,
       in the tile 3 of 113. In the sign-off power tables these leaves and the flops draw 254 and
       190 uW at the top and 14.5 and 20.5 uW in each tile, about 0.72 mW over the block, which
       is half of the 1.38 mW by which the base's 56.78 mW exceeds release 3.0's 55.41 mW. The
       spare flops are also the earliest sinks. The top's skew is 48.8 ps at SS and 35.2 ps at
       FF with them (earliest ``spare_062_sdff``, alone on a BUFx8 leaf), and 44.9 and 28.8 ps
       without. The route stage's trunk balance counts them in the middle of the top's flops.
       The tile's skew moves from 15.0 to 15.2 ps. Insertion is set by design flops at both
       levels.
     - minor
     - The specification gives this cost with the power goal and the clock figures. The trunk
       balance and both clock checks take the design's registers, and report the spare flops
       apart, since no path starts or ends at an unused one.
     - clock checks of both levels, top sign-off power (none yet for the split)
   * - R4-6
     - The section Floorplan sizes the tile from 1,600.88 um2 of synthesized cells at 58%,
       which gives the 2,777 um2 goal, and leaves the spares out. With the 14 islands (21.43
       um2) the starting utilization is 58.4%, and the 58% rule would ask for 2,797 um2. The
       floorplan check measures before the spare stage, so it never sees them. The 3% share is
       also measured three ways. The stage takes the cells at global placement (tile 1.29%, top
       2.55% of 7,804.91 um2), the check the final cells without fill (1.23% and 2.39% of
       8,315.83 um2), and the specification quotes 2.54% of 7,832.9 um2.
     - minor
     - The section Floorplan says that the outline stays at 2,777 um2 with the islands in it
       (0.77% of the tile's standard-cell area, 58.4% at the start, within the check's 3 points
       of 58%). The section Spare cells gives one base for the 3% that the stage and the check
       both use, with the figures of the build that it quotes.
     - ``make check-spares``, floorplan check

The five cases that the plan was asked to survive came out as follows.

1. ECO 2's flags against status 0. No fault. The sequencer forms the header at the first edge
   H of the header phase with a credit, and status 0 at a later edge S, both from the count
   registers themselves. Packet errors made in idle before the configuration packet count from
   the previous frame's clear (edge S + 1) or from the end of reset, so they show in both beats.
   A packet error in load is decoded before the N-th point. The latest one, right before the
   N-th point of a frame that runs no pass, is counted at edge P, the point's ``frame_loaded``
   is set at P + 1, the object phase starts at P + 2, the alignment takes nine edges, and H is
   P + 13. A double error is counted when the point store decodes a pass's or a sampler's read
   (``tag_issue[4]``, ``tag_sample_point[4]``), and the sampler starts a round only while
   ``rounds_started`` is below ``rounds``, so no read is outstanding when the object loop ends.
   Both counts saturate at 65,535 and each flag is the OR of all 16 bits, so a saturated count
   sets its flag as its status 0 shows it. A reset clears both counts ahead of any increment. A
   header taken before it keeps its flags, and its frame sends no status 0, as the interface
   states. In frames back to back, ``count_clear`` is set at S and the counts clear at S + 1,
   status 1 is taken at S + 7 at the earliest, ``in_ready`` rises six edges later, and the next
   frame's first count comes at S + 14. The clear outranks an increment in both counters, so a
   count in its cycle would be lost, but none can arrive there.
2. The ECO cone's reach at 833 ps. Fault R4-1, and the pitch behind it in R4-2. Hold needs no
   new cell (see below).
3. Spare flops on the tree and in scan. Faults R4-3 and R4-5.
4. A route that needs a held layer. Fault R4-4.
5. The tile's spares against its outline. Text in R4-6. The islands fit the 41.472 x 66.960 um
   outline, the tile's sign-off passes with 0 DRC markers at 63.7% utilization, and the tile's
   tree is unchanged within 0.2 ps.

These were found safe as well:

* Hold of ECO 2's paths with spares only. At FF the count registers' QN is at 241.8 ps at the
  earliest, and the header registers need their data after 240.4 ps (their own path through two
  hold buffers keeps 45.5 ps). The two tree levels of each kind and the join add at least 43 ps
  with no wire at all, and about 115 ps with the shortest wires that the islands allow, so the
  flags keep about 45 ps of hold or more wherever they join. If the join bypasses the two hold
  buffers, the existing path still keeps about 26 ps.
* The count registers' own paths. They keep 185 to 268 ps of setup slack at SS, more than the
  ECO's branch on a QN net costs (about 45 ps for 33 um of wire).
* Reach, contents and ties of the base. The spare check passes at both levels (rerun with the
  arguments of ``make check-spares``). At the top the worst point is 27.81 um from an island
  (limit 30), in the tile 12.96 um (limit 15), every island holds all 16 kinds, 4,030 and 434
  inputs sit on their own island's tie net, and no unused spare drives a net. On island 017
  every logic input hangs from an M2 trunk along the island through a V1 of its own, so removing
  that V1 frees it.
* Insertion delay. The latest sinks at both levels are design registers (362.4 ps at the top,
  169.2 ps in the tile at SS), and the spare flops end between 313.6 and 350.6 ps at the top.

No ECO layout was built, so the mapping, routing, DRC and timing of ECO 2 on the spares rest on
the estimates above, which use lumped wires without coupling. The congestion of M2 and M3 around
the cone was not measured. Shift-mode hold of a stitched spare flop was not timed, and no
simulation or equivalence run was made on the patched RTL.

How the findings were closed. R4-1: the metal ECO stage builds each header bit as its old data
net OR'd with a term of register outputs (not reset, phase HEADER, a credit left, count not
zero), so no late select net of the header gains a load, and the island's buffers drive every
hop beyond a drive's reach (40 um from a 0.33x cell, 80 um from a 0.5x cell). The stage fails on
any slew or capacitance violation and maps again. ECO 2 took 62 spares in 10 islands, and the
sign-off runs on its layout read setup +18.4 ps and hold +13.6 ps with no electrical violation
(runs: ECO 2). An earlier mapping without the reaches passed slack at +5.1 ps and failed
electrical on five spare inputs (353 to 555 ps against 320 ps), which is what the finding
predicted. The base was not changed. The islands of the west bay carried the cone, but only with
spares up to 69 um away. Release 4.0 adds islands between the macros and tile 0 at both tops, as
the finding proposes: the spare stage finds the registers of narrow buses in the west bay's
control units and places islands where they lack 36 two-input functions within 30 um, within the
3% (the specification's section Spare cells, commit 00d835f). ECO 2's registers now reach 13
islands and 117 two-input functions within 30 um, against 5 and 45, on the 5:1 top (153 islands,
2.80%) and on the compact top (82, 1.39%), and ``make spare-density`` counts them for each group
of control registers (runs: spare density at the control registers). On the compact top
``scripts/spare_cone_reach.py``, the cover of R5-2, reads 10 islands and 70 two-input AND or OR
cells within 30 um of the cone, the 32nd at 14.0 um, against 4, 28 and 44.7 um. R4-2: the
section Spare cells now prices the wire with the next input's edge and gives each drive's
longest hop (commit d4e9f5c). The stage's reaches are shorter than that estimate (a NOR2xp33
failed at 55 um), and the record gives both. R4-3: the section lists D, SI and SE to cut and the
chain report to write (commit d4e9f5c). The stage still refuses a patch that adds registers, so
no ECO has used a spare flop, and the scan shift check has run only on ECO 2's layout, which has
none. This stays open. R4-4: the section names the masks of a metal ECO (commit d4e9f5c), ECO
2's configuration holds V3 and M4 to M9 in its frozen table, and the frozen check passes. M1 is
not in the list, because the check counts the M1 enclosure of every new VIA12 at a cell pin as
an M1 change, although no M1 wire changes. No net needed V3 or M4. R4-5: the section gives the
tree's cost (0.72 mW, skew 48.8 ps against 44.9 ps without the spare flops). The clock checks
still count the spare flops with the design's registers, and the trunk balance takes them in its
mean, which we accept within the 70 ps skew goal. R4-6: the sections Floorplan and Spare cells
now give the islands inside the tile's 2,777 um2 and one base for the 3%, the one that ``make
check-spares`` measures.

Review of release 4.0, the compact top
--------------------------------------

Release 4.0 adds ``mseg_compact``, the 5:1 top's netlist and tile macro in an outline of at most
85,000 um2, with the tiles in two rows of four and the north row rotated by 180 degrees. The review
read the specification's sections Compact derivative, Timing budgets, Floorplan and Spare cells,
the settings of both tops (``flow/mseg_compact.tcl``, ``flow/mseg.tcl``), the floorplan, clock
tree, route and grid stages, the compact's sign-off configuration and limits, and the top's and the
tile's constraints. The layout was main's working build of commit 368721a, whose layout stages are
those of commit a720d3e. That is ``build/mseg_compact/6_final.def`` with its parasitics, netlist,
logs and reports, and the tile's views in ``build/mseg_tile``. The 5:1 top of the same build and
release 3.1's routed top served for comparison. The compact's whole sign-off run
(``build/signoff_runs/compact_w1``) was read, not run. It passes every check of layout, timing,
electrical rules, IR drop, DRC and LVS, and fails only on levels (the tile's sign-off report is
older than the change to ``rtl/mseg_sequencer.v``) and on record (no row yet for the compact).

The runs were these, all with the scripts of commit 76ace4d on copies of the build.
``scripts/compact_flat_review.tcl`` timed the compact flat in OpenSTA, with the tiles' own netlist
and parasitics and the functional constraints, once at SS and once at FF.
``scripts/abutment_wires.py`` measured the routed wires of every abutment,
``scripts/tile_grid_vias.py`` the grid's vias on each tile's straps, and
``scripts/spare_cone_reach.py`` the islands around ECO 2's registers, on the compact and on the 5:1
top (the last also on release 3.1's top). ``scripts/check_spares.py`` ran on the compact with the
arguments of ``make check-spares``. OpenROAD, reading the compact's DEF with the tiles' views, gave
the slew at each tile's ``west_scan_en`` with the case analysis lifted, and the turn nets'
capacitance was read from the layout's parasitics. The tile's views were compared with release
3.1's by checksum.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - The tile trunk clocks the tiles late, and the route stage has no way to bring them
       earlier. The trunk's root stands by the clock pin at (220.1, 175.0) um and drives the
       second level at (317.0, 89.1) um over about 180 um of wide wire, and three levels of
       BUFx12f follow. The tiles' clock pins see the edge at 156.7 to 157.5 ps at SS and their
       flops at 298.0 to 314.2 ps (mean 309.7). The top's own tree, in half the 5:1 top's area,
       reaches its registers at 248.0 to 280.8 ps (mean 262.7). The tiles therefore sit 47.0 ps
       after the top's mean at SS and 28.4 ps at FF. The trunk's delay cells can only add delay,
       and the route stage reads a gap of -41.1 ps, asks for two cells fewer and finds none (the
       5:1 top of the same build took one out and ended 6.1 ps apart). The skew over the design's
       registers is 66.2 ps at SS, and 68.4 ps with the spare flops, against the goal of 70 ps,
       while the top's registers alone spread over 32.8 ps. Sign-off's clock check times the
       top's registers alone (34.1 ps), the project's insertion check has not run on the
       compact in main's build, and the flow's clock report gives 76.7 ps because it counts
       the SRAMs' clock pins as sinks.
     - moderate
     - When the tiles are late, the clock tree and route stages put the delay cells between the
       clock port and the register tree's root, in the same steps (about 25 ps a cell at SS, two
       here). Insertion then stays under about 380 ps at SS (the SRAMs' clock pins) against 595.
       The paths between the top and the tiles move by the same amount. Setup from the sequencer
       into tile 0 keeps +165.7 ps at SS, and hold from tile 7 into the collector keeps +44.4 ps
       at FF, which would lose about 28 ps, so the route stage's hold report on the tiles'
       outputs (finding R3-1) covers it. The flow's clock report takes flops and latches alone,
       as the insertion check does.
     - insertion check on the compact (``make check-clock-top top_build=build/mseg_compact``
       after flat timing), ``scripts/compact_flat_review.tcl``, the route log's trunk line
   * - R5-2
     - ECO 2's 34 registers (``u_point_store.detected_count``, ``u_stream_in.packet_errors``,
       ``u_sequencer.beat_data[53]`` and ``[54]``) stand at x 141.0 to 172.6 um and y 82.1 to
       97.2 um in the compact, and four islands lie within 30 um of them (017, 021, 025 and 020,
       at 8.9 to 29.3 um) with 28 two-input AND or OR cells. ECO 2 needed about 32 such
       functions, and the 32nd cell lies 44.7 um away, beyond the 40 um that the ECO stage lets a
       NOR2xp33 drive without a buffer. The 5:1 top of the same netlist has five islands and 35
       cells within 30 um (the 32nd at 29.5 um), as release 3.1's top had (28.6 um). Ten islands,
       as many as ECO 2 used, reach out to 51.7 um here and 58.0 um in the 5:1 top, so the
       shortfall is in the nearest islands, where the first levels of a cone go. Finding R4-1
       was closed with islands between the macros and tile 0 planned for the next revision, but
       the compact keeps one reach of 30 um over the whole level (59 islands, 1.00% of its cells
       by ``make check-spares``), although its west bay now also holds the collector and the
       refit accumulator.
     - moderate
     - The spare stage seeds the west bay and the collector's box on a lattice for a reach of
       20 um, and the rest of the level for 30 um. That is about 20 more islands (about 30 um2),
       which brings the level to about 1.35% of its cells against the limit of 3%. The section
       Compact derivative gives the bay's reach and this cone as its sizing case.
     - ``scripts/spare_cone_reach.py`` on the layout (at least five islands and 35 two-input
       cells within 30 um of the 34 registers), ``make check-spares``
   * - R5-3
     - The turn sets the level's worst slew, and no step of the flow can mend it. Its 113 nets
       run 40.0 to 177.1 um (mean 108.8 um) on M2 to M7 through a halo without rows, against
       5.2 um on every other abutment, and load tile 3's east drivers with 6.9 to 28.8 fF, where
       the tile's output budget was set at 5 fF. Sign-off's electrical check reads 282.3 ps at
       SS at ``u_tile4/west_scan_in[3]`` against 320 ps, and flat timing 260.5 ps on the chain's
       data pins (15.7 ps behind the other abutments). The tile's outputs leave 188.7 ps after
       tile 3's mean clock arrival, against 133.3 ps into an ordinary abutment. That leaves 37.7
       ps of slew. The section Compact derivative gives the turn's lengths but not its slew or
       load, and every turn wire grows with the middle strip's height, so a taller strip would
       cross the limit with nothing in the flow to repair it.
     - minor
     - The section Compact derivative gives the turn's worst slew and load with their limits
       (282 of 320 ps, 28.8 of 92.16 fF), and the compact's floorplan check holds the middle
       strip's height. A floorplan that needs a taller strip puts rows for repeaters in the turn
       halo.
     - sign-off electrical check (slew at SS), ``scripts/abutment_wires.py``, compact floorplan
       check
   * - R5-4
     - Three figures of the section Compact derivative don't follow from the layout. The width
       table's parts add up to 448.56 um, but the die is 447.552 um. The macros, channels and
       halo end at 128.888 um (the label macro at 115.344 um, 8.36 um wide, with its 5.184 um
       halo), and the array starts at 226.368 um once the 97.2 um of west-bay logic is rounded
       up to nine M5 pitches. The sentence on 8,682 um2 of cells at 52.8% mixes two figures. The
       52.8% is the layout's design area (41,849 um2, with the 32,728 um2 of macros and tiles)
       over the die, while the final cells take 9,031 um2 of the 34,990 um2 of rows (26%). The
       spares are given as 1.18% of the cells at global placement, where finding R4-6 settled on
       the base of ``make check-spares``, which reads 1.00% of 9,030.59 um2 here.
     - note
     - The table gives 128.89 um and the rounding, the cells' share is given against the rows,
       and the spares against the check's base.
     - document change, floorplan report, ``make check-spares``

The six cases that the compact was asked to survive came out as follows.

1. The area against 85,000 um2 and 3:1. No fault in the outline, text in R5-4. The die is
   447.552 x 177.12 um, 79,270 um2, which sign-off's goal check reads too, 6.7% under 85,000 um2
   with 32.35 um of width to spare. It holds 32,728 um2 of macros and tiles and 34,990 um2 of
   rows, and the rest is halos, tile channels and the turn halo. At this height 85,000 um2
   allows 479.9 um of width (2.71:1), so the area binds before 3:1 (531.4 um). The compact is
   2.53:1.
2. The turn. No fault in its timing, and its slew margin is R5-3. In flat timing at SS the
   latest output leaves 188.7 ps after tile 3's mean clock arrival (budget 250) and reaches
   tile 4 235.9 ps after tile 4's mean (budget 370), with 4.0 to 62.7 ps from driver to first
   load. Setup keeps +192.8 ps at ``u_tile4/stage1_payload[14]``. At FF the earliest input
   comes 40.7 ps after tile 4's mean (budget -95), and hold keeps +165.0 ps at
   ``u_tile4/stage1_kind[0]``. The two tiles' clock pins are 0.0 ps apart at both corners, so the
   turn takes no skew.
3. The tree. Fault R5-1. Insertion is 314.2 ps at SS at the tiles' latest flops (322.6 ps at
   the SRAMs' clock pins) against 595, and the skew is 66.2 ps at SS and 40.0 ps at FF against
   100. The tiles' clock pins lie within 0.8 ps of each other at SS and 0.7 ps at FF. The stream
   port registers are clocked 13.2 to 1.6 ps before the top's mean arrival at SS and within 3.5
   ps of it at FF, and sign-off's port skew reads 10.4 ps against 41.65 ps.
4. The grid and the IR drop. No fault. Every tile, in either orientation, takes six M5 to M6
   vias on each of its eight VDD and eight VSS straps, as in the 5:1 top. Sign-off's analysis,
   with 2.906 mW for each tile, reads 0.764% on VDD and 0.713% on VSS (5.35 and 4.99 mV at tile
   1) against the top's 2.0%. On VDD the south row (R0) drops 4.93 to 5.35 mV and the north row
   (R180) 3.95 to 4.55 mV, less than the 6.04 to 6.43 mV of the tiles in release 3.1's top.
5. The output stream. No fault. The register centroids step from the sequencer through the
   three label stages to the output formatter in hops of 103.9, 68.5, 84.8 and 20.1 um (277.3
   um), and the requests go back to the point store in hops of 31.3, 81.6, 71.7 and 189.3 um,
   all within 250 um. Setup into each stage keeps at least +385.2 ps at SS and hold at least
   +23.2 ps at FF. Sign-off's worst output setup is +142.1 ps (``in_ready``), so every
   ``out_`` port keeps at least that within its 400 ps budget, and the worst output hold is
   +48.0 ps at FF (``out_data[22]``). The last stage stands 20 um from the formatter and buys
   nothing here, but both tops share one netlist.
6. The spares against ECO 2's cone. Fault R5-2. The reach itself passes. The worst point of the
   standard-cell area is 27.65 um from island 007 (limit 30), every island holds its 16 kinds,
   and all 1,829 spare inputs sit on their own island's tie net.

These were found safe as well:

* The tile's views. The LEF, the three Liberty views, the netlist, the SPEF and the GDS that
  the compact reads have the same checksums as release 3.1's.
* The chain's ends at the top. Setup from the sequencer into tile 0 keeps +165.7 ps at SS and
  hold +119.2 ps at FF, and from tile 7 into the collector +78.6 ps and +44.4 ps (flat timing).
* Scan enable across the turn. With the case analysis lifted, tile 4's ``west_scan_en`` sees a
  131.3 ps edge at SS, against 68.8 ps behind the other abutments.
* The compact's whole layout in sign-off. Setup keeps +34.1 ps at SS (``in_data[119]`` into
  the stream input) and hold +10.7 ps at FF, DRC and LVS pass, and the workload draws 55.92 mW
  against the goal of 58.9 mW.

No layout, synthesis, simulation, equivalence, scan shift or model-to-flat run was made on the
compact, and of the project's own checks only the spare check ran on it. Flat timing read the
flow's own parasitics rather than sign-off's extraction, and only the functional mode. The
delay cells of R5-1 and the denser lattice of R5-2 were not built, so their delays, counts and
areas are estimates. Crosstalk between the turn's parallel wires was not analysed. The grid's
connectivity and the IR drop were read from sign-off's run and not run again. A change on
``scan_en`` reaches tile 7 about 3.5 ns after the port at SS through the tiles' feed-throughs,
and no mode times that path, since both hold scan enable constant. This was seen and not
judged.

How the findings were closed. R5-1: the delay cells ahead of the register tree's root were
built at the tree stage and tried on the compact (runs: compact top, closure). One cell brought
the tiles to 4.9 ps of the top's flops, but setup fell from +48.3 to +35.5 ps and the flow's
skew did not improve (68.0 against 66.0 ps), so the change was not kept. On the recorded layout
(commit 8e0b23d) the insertion check ``make check-clock-top`` on the compact reads 307.1 ps and
56.7 ps of skew at SS, within the goal of 70 ps, and the finding stays open as a margin, not a
miss. R5-2: closed by the islands at the control registers (commit 00d835f, specification,
Spare cells). On the recorded layouts ``scripts/spare_cone_reach.py`` with a reach of 30 um
finds 8 islands and 56 two-input cells around ECO 2's registers in the compact (the 32nd within
22.4 um) and 12 islands and 84 cells in the 5:1 top (16.1 um). R5-3: closed in the flow rather
than the document. Global placement now holds only the nets whose pins face each other across a
channel (commit 7cc1943), so repair buffers the turn, and the worst slew at tile 4's chain pins
is 58.7 ps at SS on the recorded layout (flow timing on extracted wires). R5-4: the section
Compact derivative was corrected (commit 642a1df).
