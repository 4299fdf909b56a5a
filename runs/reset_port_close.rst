Stream ports in reset
=====================

No port may accept a transfer while the logic behind it is in reset. Release 4.0 closed each
stream port with a two-flop synchronizer of ``rst_n`` of its own (``u_port_reset_sync`` in the
stream input and in the stream output), beside the central one (``u_reset_sync``) that resets
the west bay. The three first stages take ``rst_n`` on separate wires, each held within one
period, so they can sample its fall a cycle apart, and a first stage that goes metastable can
add one more.

Cause
-----

Counting edge 1 as the first edge at which the central first stage samples ``rst_n`` low, the
west bay is in reset from edge 3. When the stream input's first stage took the fall one edge
later, ``in_ready`` (``ready & port_open``) stayed high at edge 3. ``ready`` itself is reset at
edge 3, so only that one edge was open, but a beat offered there was taken by a stream input
that was already in reset and lost without a trace. At two edges later the result is the same.
The top-level bench could not see this, since in RTL simulation ``rst_n`` reaches every first
stage in the same cycle.

The stream output has the same structure, but the logic behind it, the east bay, takes its reset
from tile 7 at edge 11. Its first stage samples the fall at an edge from -1 to 3 (one edge either
way from the wire, one more from a late resolution of either first stage), so ``out_valid`` is
low from an edge from 1 to 5. No output beat is taken in the east bay's reset, but the documents
gave edge 3 alone.

Mend
----

``in_ready`` is now ``ready & port_open`` with ``port_open`` taken from the central
synchronizer's output (``sync_rst_n``), the same net that resets the west bay. The port then
closes in exactly the cycle in which the west bay's reset is asserted, for any skew and any
resolution, and without skew the edges are those of release 4.0. The stream input's own
synchronizer and its ``async_rst_n`` input are gone, so ``rst_n`` now feeds two synchronizers. A
first stage still feeds only its own second stage, and only the last stage fans out, as the
crossing check's synchronizer scheme requires.

The stream output keeps its own synchronizer, because the central net can't reach the east edge
within the 400 ps output budget. Closing it from tile 7's reset instead would move ``out_valid``
to edge 11, and a third stage to edge 4, against the reset table that the top-level bench
checks. The specification (Clock and reset), the Interface page (Ports and Reset), the
integration notes, the reset comment of the constraints and the crossing reasons now give edge 3
for ``in_ready`` and edges 1 to 5 for ``out_valid``.

The layout side is not part of this change. ``sync_rst_n`` now drives ``in_ready`` through one
AND gate against the 450 ps output budget, so the central synchronizer has to sit by the west
port and that path has to be timed on a layout.

The new test
------------

``tb/unit/mseg_reset_skew_tb.sv`` (run ``reset_skew`` of ``make unit-benches``) forces the
central synchronizer's first stage to sample an ``rst_n`` of its own, so that the pin, which
feeds the port synchronizers, falls and rises from two cycles before to two cycles after it
(the offset, positive when the ports are late). A force on the synchronizer's ``async_rst_n`` port was
tried first, but the simulator merged it with the pin's net and moved all first stages together.
The bench now checks from the two first stages that the offset took effect. At each offset it
resets once with a point on offer during load, once in the output phase with ``out_ready``
high, and once with the output stalled until the FIFO is full and ``out_ready`` back at edge 9.
It fails on a beat that is taken while the west bay (input) or east bay (output) is in reset, on
``in_ready`` high after edge 2 or falling before it, and on ``out_valid`` high later than two
edges after the output port's first stage. A last whole segment of ``small_objects`` is then
compared beat by beat. The bench refers only to names that exist in both RTLs (``dut.reset``,
``dut.east_reset``, ``dut.u_reset_sync.first_stage``, ``dut.u_stream_out.u_port_reset_sync``).

On release 4.0's RTL (commit 3226f37, taken with ``git archive`` into ``build/rtl_4_0``), with
``make unit-benches unit_rtl_dir=build/rtl_4_0 unit_dir=build/unit_4_0``::

    FAIL  reset_skew   exit 0   BENCH FAIL 6 errors
    ERROR: in_ready last high at edge 0 of reset, not 2 (offset -2)
    ERROR: in_ready last high at edge 1 of reset, not 2 (offset -1)
    ERROR: input beat taken at edge 3 of reset (offset 1) with the west bay in reset
    ERROR: in_ready last high at edge 3 of reset, not 2 (offset 1)
    ERROR: input beat taken at edge 3 of reset (offset 2) with the west bay in reset
    ERROR: in_ready last high at edge 3 of reset, not 2 (offset 2)

On commit ec2501a, with ``make unit-benches``::

    offset 1, input port: first stages low at edges 1 and 2, in_ready last high at edge 2, beats taken at edges 1 2
    offset 2, output port: first stages low at edges 1 and 3, out_valid last high at edge 4, beats taken at edges 1 2 3 4
    offset 2, stalled output port: first stages low at edges 1 and 3, out_valid last high at edge 4, beats taken at edges none
    pass  reset_skew   exit 0   BENCH PASS 15 skewed resets
    unit-benches: 14 passed, 0 failed

The edges at which each port was last seen open, from the runs with a point on offer and with
``out_ready`` high:

======================  ==========================  ===================  ======================
offset of the port's    ``in_ready``, release 4.0   ``in_ready``,        ``out_valid``, both
first stage                                         commit ec2501a
======================  ==========================  ===================  ======================
-2                      0                           2                    0
-1                      1                           2                    1
0                       2                           2                    2
+1                      3, beat taken in reset      2                    3
+2                      3, beat taken in reset      2                    4
======================  ==========================  ===================  ======================

The bench was also seen to fail on two bad copies of the new RTL in ``build/``. With
``out_valid = valid`` (no port gate at the output) the stalled runs took beats at edges 9, 10
and 11, and every offset reported ``output beat taken at edge 11 of reset (offset N) with the
east bay in reset`` (15 errors in all, the others for ``out_valid`` high at edges 8 and 11).
With ``in_ready = ready`` every offset reported ``input beat taken at edge 3 of reset (offset N)
with the west bay in reset`` (10 errors), and the smoke run failed as well, on one cycle with an
unknown handshake.

Other runs on commit ec2501a
----------------------------

* ``make unit-benches``: all 14 checks passed (the vectors and 13 runs).
* The top-level bench, every one of the twelve runs of ``designs/mseg.json`` with the
  simulator of ``tools/tools.mk`` at 4 threads and ``+period_ns=0.833``: all ended in
  ``BENCH PASS``. The workload printed ``FIGURE pass_cycles 2157`` and ``FIGURE pass_points
  2048``, the figures of release 4.0. The same twelve also passed in Verilator (``--binary --timing``, with the
  clock gate and SRAM models of ``tb/unit/``).
* The four-state run of the top's RTL (``tb/mseg_xcheck_tb.sv``, seeds 1 to 3, the command of
  ``scripts/sim_four_state.sh``): ``xcheck: PASS`` each, with ``in_ready`` and ``out_valid``
  never unknown after reset.

Not checked
-----------

Nothing was synthesized or laid out. The sign-off crossing check, the timing of ``sync_rst_n``
to ``in_ready``, the equivalence check, the gate-level runs, coverage and mutants were not run
on this change. The metastable first stage is modelled only as a whole-cycle offset. The sizes
table of the specification still lists three synchronizers, since its counts are those of
releases 1.1 to 3.0.
