Speed-grade baseline: release 2.0's RTL at 833 ps
=================================================

Before any RTL change we ran release 2.0's RTL at the 1.2 GHz speed grade's period of 833 ps,
with the constraints of commit 53a873d: both levels synthesized for 833 ps, scan flops swapped
in, clock gates in place, 5% derates and 30 ps of setup uncertainty. The tile went through
placement, its clock tree and routing (its views are what the top places), and the top
through placement. The path classes come from ``PATH_COUNT=20000 make path-classes-placed-mseg``
and ``PATH_COUNT=5000 make path-classes-placed-mseg_tile`` (setup at SS on wires estimated from
placement, ideal clock), and for the tile's clock-tree stage from the same script with
``PATH_STAGE=4_1_cts`` at SS and FF. A class groups the paths by the register group at each end;
cell and wire delay are the class's means, the slack is its worst.

One run was thrown away. The first baseline synthesized both levels with no clock, since the mode
constraints could not yet source ``constraints/periods.tcl`` from synthesis (its note FLOW-040,
"no path is timed, so the design is built for area"). Built for area, the top missed by 566 ps
at placement. Synthesis now reads the constraints folder (tools/synth.tcl), and every figure
below comes from the run after that fix.

Summary
-------

======================  =================  ==============  ===================
level                   stage              setup (ps)      failing endpoints
======================  =================  ==============  ===================
tile                    placement          +44.7           0
tile                    clock tree         +25.0           0 (hold +8.0 at FF)
tile                    routed             +22.9           0 (hold +8.1 at FF)
top                     placement          -165.1          103, TNS -3,098 ps
======================  =================  ==============  ===================

The tile meets 833 ps as it stands, once its port budgets are re-derived (below). The top misses
in seven units, all by under 61 ps apart from the scan link into tile 0.

Tile
----

The tile's compute stages carry 350 to 590 ps of cells each. Worst classes at placement:

=========================================================  ======  =========  =======
class                                                      ends    slack ps   cell ps
=========================================================  ======  =========  =======
square: ``stage5_residual -> stage6_lower_square``          45      +44.7      364
square: ``stage5_residual -> stage6_mixed``                 51      +47.6      446
multiplier: ``stage2_payload -> stage3_low``               130      +49.3      472
multiplier: ``rotate_hypothesis -> stage3_high``           120      +52.5      495
adder tree: ``stage3_low -> stage4_rotated``                90      +73.8      459
sum of squares: ``stage6_mixed -> stage7_distance``         20      +80.7      549
residual: ``stage4_rotated -> stage5_residual``             46      +82.1      567
compare: ``compare_threshold -> inlier_count``              12      +88.2      519
=========================================================  ======  =========  =======

West-input window. With release 2.0's split of 60% of the period outside the tile (500 ps of
833 on each side) the west inputs failed at the clock-tree stage: setup -3.7 ps into
``stage1_payload`` at SS and hold -17.2 ps at FF, and -31.1 ps into the first stage's clock
gate. The hold padding that the -95 ps budget needs at FF (about 125 ps of delay cells) grows to
about 300 ps at SS, and 500 ps of input budget left no room for it. The budgets were re-derived
from the placed tile's latest output, ``east_rst_n`` at 230 ps after the mean clock arrival at
SS: an output must leave within 250 ps, and an input may arrive 250 + 117.5 ps later, rounded
to 370 ps (constraints/mseg_tile/tile.sdc). With them the window holds at the clock-tree stage:

====================================  ==============  ============
west input class                      setup at SS     hold at FF
====================================  ==============  ============
``west_payload -> stage1_payload``    +49.7           +12.4
``west_inlier -> stage1_inlier``      +71.3           +12.2
``west_rst_n -> reset_n``             --              +11.9
``west_valid ->`` first stage gate    +65.1           +32.5
====================================  ==============  ============

Outputs leave from registers: ``stage8_payload -> east_payload`` has 47 ps of cells and +74.8 ps
against the new 583 ps output budget.

Top
---

Worst slack and failing endpoints by the unit that ends the path:

==================================  ==========  ==========  ==========================================================
unit                                worst ps    failing     worst class
==================================  ==========  ==========  ==========================================================
scan link into tile 0               -165.1      4           ``port scan_in -> u_tile0`` (placement only, see below)
stream input port                   -60.4       17          ``port in_data -> u_stream_in.mode``, 322 ps of cells
triad solver                        -52.6       35          multiply-accumulate ``held_a -> product_middle``, 585 ps
SVD unit                            -51.5       20          ``operand_a -> product_high``, 591 ps
refit accumulator                   -43.4       24          lane ``operand_p -> product``, 633 ps
sampler                             -17.6       1           ``product -> index``, 597 ps
point store (SRAM write)            -15.8       1           ``u_stream_in.beat_data -> point1_wd`` through the encoder
sequencer (SRAM read)               -4.1        1           ``point0_rd_data -> chain_payload`` through the decoder
==================================  ==========  ==========  ==========================================================

The items that the speed grade asks about, with their worst class at placement:

* Refit lane: ``operand_p -> product`` -43.4 ps (24 endpoints), ``sum_p -> sum_p`` -10.5 ps, and
  the reset into ``u_refit.count`` -14.9 ps, of which 204 ps is wire from the central reset
  synchronizer to the east bay.
* SVD unit: the multiplier ``operand_a -> product_high`` -51.5 ps and ``product_low`` -35.8 ps,
  ``operand_b -> product_low`` -25.0 ps, and the divider's ``k -> too_wide`` -47.9 ps (730 ps of
  cells, the step counter's decode into the divider).
* Triad solver: the shared multiply-accumulate (``held_a``/``held_b -> product_*`` -52.6 to
  -19.3 ps, ``partial_subtract -> sum`` -21.3 ps), ``sum -> degenerate`` -5.5 ps and the integer
  square root's remainder -4.8 ps.
* Best-hypothesis compare over the eight counts: ``u_sequencer.delay_valid -> best`` +110.0 ps.
* Return path from tile 7: ``u_tile7 -> u_collector.pair_count`` +155.3 ps, the collector's
  ``half_count1 -> return_data`` +113.8 ps, and the return stages +417.9 ps or more.
* SRAM read through the SEC-DED decoder: ``point0_rd_data -> u_sequencer.chain_payload``
  -4.1 ps (597 ps of cells, 49 ps of wire), ``point1_rd_data`` +11.4 ps, into the sampler +75.9 ps.
* SRAM write through the encoder: ``beat_data -> point1_wd`` -15.8 ps.
* Stream ports at their fixed budgets (450 ps west, 400 ps east): ``in_data`` into the input
  port's decode -60.4 ps (``mode``, ``last_point``, ``ready``, ``remaining``, ``beat_start``,
  about 320 ps of cells behind the 450 ps budget), ``in_valid -> beat_point`` -4.2 ps,
  ``out_ready -> u_stream_out.fill`` +40.0 ps, ``in_ready`` +77.9 ps and ``out_data`` +224.4 ps.
* Abutment between tiles: +322.1 ps on every pair, since each east pin leaves a register; the
  sequencer into tile 0 +191.1 ps.

The scan link into tile 0. Before the chains are stitched, the top's ``scan_in`` ports drive tile
0's ``west_scan_in`` pins directly, and the 450 ps input budget plus the tile's own clock
latency (160.7 ps, in its view) makes the -165.1 ps. Stitched, the link runs from the last flop
of each west-bay chain segment through a lockup latch, and in release 2.0's flat timing it was
the closest functional path into tile 0 (+6.8 ps at 1,000 ps). In the functional mode the scan
enable is low, but the scan flops' Liberty times SI against the clock whatever SE holds, so the
path stays timed until the link itself is held by the mode.

Not run at this stage: the top's clock tree and routing, flat timing, hold at the top, power and
sign-off. Release 2.0's top skew (92.9 of 100 ps) comes from its routed run and is taken up with
the clock plan.
