Release 1.1 power by group and unit
===================================

Release 1.1 signs off at 2.513 mW for the tile and 57.60 mW for the top, at TT on the workload
run (``+test=workload`` of the testbench, 231,391 cycles at 1 GHz, two frames). Release 2.0 asks
for at most 2.38 mW and 56.1 mW. This record splits both figures so that we can pick the changes.

All power figures come from the release run of commit db937fd (``make signoff
SIGNOFF_FLAGS=--release``, runs: Release 1.1 sign-off): the per-instance power and the pin
activity of the sign-off's power check in ``signoff_runs/tile_full`` and
``signoff_runs/eco1_full``, and the routed netlists ``mseg_tile/6_final.v`` and
``mseg_eco1/6_final.v``. ``make power-record POWER_BUILD=<release build> POWER_TOP=mseg_eco1 POWER_TOP_RUN=eco1_full`` (flow/power_record.mk) runs scripts/power_record.py on them, and the SRAM access
counts come from one testbench run of the release 1.1 RTL with scripts/power_record_monitor.sv
beside it. The full generated tables are in power_1_1_tile.txt and power_1_1_top.txt. The script
only reads the sign-off's files and adds up its instance figures, and it stops if the groups do
not add up to the sign-off's figures. It stopped as intended when given the tile netlist with
the top's run (``11359 netlist instances have no power``).

Groups
------

The clock network is traced in the routed netlist from the ``clk`` port through buffers and the
kit's clock gates (ICGx1) down to the register, tile and macro clock pins. Every register was
reached. Registers are the scan flops and latches, and all other standard cells count as
combinational, data buffers and hold buffers included. Both levels add up exactly to the
sign-off's report:

========================  ======  ======  ======  ======  =======  ======  ======  ======
level, figure (mW)        clock   regs    comb.   macro   int.     sw.     leak.   total
========================  ======  ======  ======  ======  =======  ======  ======  ======
tile, report              0.4646  1.1083  0.9403  0       1.6224   0.8824  0.0084  2.5132
tile, this split          0.4646  1.1083  0.9403  0       1.6224   0.8824  0.0084  2.5132
top, report               2.3667  3.1163  0.7046  51.416  14.989   1.944   0.564   57.603
top, this split           2.3667  3.1163  0.7046  51.416  14.989   1.944   0.564   57.603
========================  ======  ======  ======  ======  =======  ======  ======  ======

The top's macro figure is the four SRAMs' Liberty power (11.31 mW) plus 40.11 mW that no
instance carries: eight tiles at 2.513 mW from the tile's own run and the 20 mW of
``macro_mw``. The top's own standard cells are 6.19 mW. The kinds above count the instances only.

=============================  =====  ======  =====  ======  ====================================
part (mW)                      cells  int.    sw.    total   cells
=============================  =====  ======  =====  ======  ====================================
tile clock gates               12     0.008   0.004  0.011   ICGx1
tile gated-clock buffers       75     0.110   0.192  0.302   BUFx12f
tile tree buffers              27     0.101   0.050  0.151   11 BUFx12f, 3 BUFx8, 13 BUFx4
tile registers                 2077   0.971   0.136  1.108   SDFHx1 to x3, 4 lock-up latches
tile combinational             9196   0.433   0.501  0.940   of which 1617 hold buffers, 0.185
top clock gates                85     0.030   0.001  0.031   ICGx1
top gated-clock buffers        404    0.048   0.107  0.158   325 BUFx12f, 73 BUFx8, 6 BUFx4
top tree buffers (clkbuf*)     186    0.802   1.186  1.988   67 BUFx12f, 94 BUFx8, 25 BUFx4
top trunk and SRAM clock bufs  15     0.068   0.122  0.190   tile trunk and delay, SRAM clock
top registers                  11696  3.039   0.074  3.116   SDFHx1, x2, 6 DFFHQNx1, 4 latches
top combinational              32791  0.236   0.428  0.705   of which 2344 hold buffers, 0.059
SRAMs (Liberty)                4      10.767  0.027  11.310  leakage 0.516
=============================  =====  ======  =====  ======  ====================================


Each SRAM draws 2.692 mW of internal power, the Liberty's 1.345 pJ on each of 2e9 clock edges a
second, whatever the enables do.

Top units
---------

Unit rows hold the unit's named registers and clock gates' registers, and the cells that the
netlist left without a hierarchical name (all of the top's combinational cells but seven), each
given to the unit that most of its fan-out belongs to. Glue is the port buffers, the logic at the
tile links and cells whose fan-out reaches no unit. Clock network and hold buffers have rows of
their own.

=====================  =========  ===========  ===========  ========  ========
unit                   registers  register mW  other cells  other mW  total mW
=====================  =========  ===========  ===========  ========  ========
u_sequencer            5113       0.685        5717         0.096     0.781
u_point_store          564        0.718        1476         0.056     0.774
u_svd                  1784       0.287        7882         0.045     0.333
u_sampler              438        0.177        1523         0.153     0.331
u_collector            193        0.245        873          0.028     0.273
u_triad_solver         1593       0.174        4426         0.087     0.261
u_refit                752        0.183        2632         0.063     0.246
u_stream_in            299        0.206        470          0.006     0.213
u_return_pipe0, 1      142        0.163        313          0.009     0.173
u_label_data_pipe0..2  198        0.236        418          0.001     0.237
u_stream_out           600        0.019        523          0.001     0.020
other pipes and reset  16         0.019        38           0.000     0.019
glue                   4          0.003        4156         0.100     0.103
hold buffers                                   2344         0.059     0.059
clock network                                  690          2.367     2.367
sum                    11696      3.116        33481        3.071     6.188
=====================  =========  ===========  ===========  ========  ========

Clock gates and ungated registers
---------------------------------

Registers behind each gate were counted by following the gated clock through its buffers to the
register clock pins. The enable duty is the ENA pin's from the sign-off's activity. In the
tile, 2046 of 2077 registers sit behind 12 gates. The eight stage gates open with a point beat
(duty 0.339, 1551 registers at 1.06 mW, and 0.31 mW more in the gates and their gated-clock
buffers). The settings
gates (compare, rotate, shadow, translate, 495 registers) have duties of 0.0002 to 0.0027 and cost
0.01 mW. The 31 ungated tile registers (valid, inlier_count, mark, reset and the lock-up
latches) draw 0.037 mW.

At the top, 9506 of 11696 registers sit behind 85 gates:

===================================  =====  =========  ===============  =======  ========
gate (top)                           gates  registers  ENA duty         regs mW  gate and
                                                                                 buffers mW
===================================  =====  =========  ===============  =======  ========
u_refit.u_clock_gate                 1      732        0.173            0.159    0.070
u_svd.u_clock_gate                   1      1675       0.079            0.156    0.068
u_triad_solver, 43 gates             43     1507       0.0009 to 0.082  0.068    0.035
u_sequencer.g_hypothesis[0..15]      16     2496       0.0001           0.002    0.007
u_sequencer.g_sums[0..8]             9      576        0.0001           0.004    0.003
u_sequencer best, record gates       2      1501       0.0001, 0.0002   0.001    0.001
u_sampler.u_slot1..3_gate            3      310        0.0009           0.029    0.002
u_stream_in.u_settings_gate          1      124        0.0001           0.001    0.000
u_stream_out, 9 gates                9      585        0.0002, 0.0013   0.001    0.003
===================================  =====  =========  ===============  =======  ========

The 2190 ungated top registers draw 2.70 mW of the 3.12 mW, about 1.2 uW each against under
0.01 uW behind a gate that is nearly always shut. Of them 1581 (1.86 mW) have an output that
toggles in fewer than 1 % of cycles, and 782 already have an enable multiplexer:

=====================  =======  =====  ===========  =====  ==========================================
unit                   ungated  mW     enable mux   quiet  largest (bits, mW, Q toggles per cycle)
=====================  =======  =====  ===========  =====  ==========================================
u_point_store          564      0.718  106          338    point0..2_rd_data (117, 0.179, 0.19),
                                                           point0..2_wd (117, 0.136, 0.008),
                                                           mask_queue (68, 0.077, 0.0005)
u_sequencer            540      0.679  385          414    chain_payload (96, 0.151, 0.19),
                                                           beat_data (64, 0.076, 0.0003),
                                                           pass and longest statistics (0.15)
u_collector            193      0.245  30           73     return_data (64, 0.073, 0.011)
u_stream_in            175      0.206  24           173    beat_data (124, 0.144, 0.008)
u_sampler              128      0.149  67           124    product (59, 0.070, 0.001)
u_svd                  109      0.132  106          95
u_triad_solver         86       0.106  40           56
u_label_data_pipe0..2  198      0.236  0            198    data_out (66 each, 0.079 each, 0.0004)
u_return_pipe0, 1      142      0.163  0            68     data_out (71 each, 0.082 each, 0.011)
others                 55       0.064  24           42
sum                    2190     2.698  782          1581
=====================  =======  =====  ===========  =====  ==========================================

Hold buffers
------------

The hold repair names its cells ``hold<n>`` in both routed netlists (BUFx2 almost all). Each
cell is placed by the chain it sits on, traced back through hold and port buffers to its source
and forward to its sinks:

==========  ===================================  ======  =====  =====
level       place                                chains  cells  mW
==========  ===================================  ======  =====  =====
tile        west inputs: west_payload            176     1162   0.159
tile        west inputs: inlier, kind, valid,    20      122    0.002
            rst_n
tile        scan links (SI pins, west_scan_in)   279     324    0.024
tile        other                                2       9      0.001
tile        all                                  477     1617   0.185
top         SRAM pins                            122     579    0.010
top         tile outputs                         42      135    0.018
top         scan links (SI pins)                 124     189    0.001
top         other                                569     1441   0.030
top         all                                  857     2344   0.059
==========  ===================================  ======  =====  =====

The tile's payload chains average 6.6 BUFx2 a bit and toggle with the payload, so they are 6.3 %
of the tile and 1.27 mW over the eight tiles.

SRAM accesses
-------------

Phases are the sequencer's, with idle split at the first point write of a frame. Figures are
enables and writes per cycle from ``make power-record`` (the testbench's workload run with the
monitor, BENCH PASS, 231,390 clock edges counted), and the whole-run enable duty equals the
sign-off activity's ``ce_in`` duty to four places.

========================================  ======  ===============  ===============
phase                                     cycles  u_point_mem0..2  u_label_mem
                                                  ce / we          ce / we
========================================  ======  ===============  ===============
reset                                     18      0 / 0            0 / 0
configuration and idle                    52      0 / 0            0 / 0
point load                                4096    1.000 / 1.000    0.125 / 0.125
object start                              9       0 / 0            0 / 0
rounds (sampling, solving, scoring)       63620   0.782 / 0        0.124 / 0
refit pass                                129726  0.111 / 0        0.014 / 0
SVD                                       18291   0 / 0            0 / 0
label pass                                14998   0.956 / 0        0.317 / 0.099
output (header, records, labels, status)  580     0 / 0            0.883 / 0
whole run                                 231390  0.357 / 0.018    0.067 / 0.009
========================================  ======  ===============  ===============

The three point macros are clocked with no access in 64.4 % of cycles, the label macro in
93.3 %. The refit pass streams one point in nine cycles and is 56 % of the run. Gating each
macro's clock on its ``ce_in`` would save 1.731 mW at each point macro and 2.511 mW at the label
macro, 7.70 mW in all, by the Liberty's 1.345 pJ an edge. The 20 mW of ``macro_mw`` does not
change.

Candidate changes
-----------------

Savings are at TT on the same workload. A tile saving counts eight times at the top. Figures
marked "estimate" assume a fraction that was not checked by a layout.

=========================================  ==========  ==========  ==================================
change                                     tile mW     top mW      cost or risk
=========================================  ==========  ==========  ==================================
SRAM clock gated by ce_in (decided)        -           7.70        four gates at the macros' clock
                                                                   pins, ce_in now meets the gate's
                                                                   setup, macro pin hold margins
                                                                   to be checked again
Triad solver output registers removed      -           under 0.01  registers 0.0003, gate and
(decided)                                                          buffers 0.0005, the 469 cells
                                                                   mostly leak (estimate)
Sequencer's copy of the refit sums         -           under 0.01  registers 0.0035, gates and
removed (decided)                                                  buffers 0.0034
Gate the quiet ungated top registers       -           up to 1.8   1581 registers, 782 with an
(stream_in beat_data, label_data and                   (estimate)  enable already; enable logic
return pipes, point_store write and                                and gate timing, equivalence
mask registers, statistics counters)                               with the gating, scan enables
Tile west-input hold padding as delay      about 0.10  about 0.8   HB cells are on the dont-use
cells in place of BUFx2 chains             (estimate)  (estimate)  list; hold at FF and the port
                                                                   budgets to be met again
Tile gated-clock buffers smaller (75       up to 0.05  up to 0.4   tile insertion 168 of 350 ps at
BUFx12f)                                   (estimate)  (estimate)  SS, but the top's trunk matches
                                                                   it, so the top is laid out again
Top tree buffers fewer or smaller (186,    -           up to 0.3   377 of 595 ps insertion and 61
1.99 mW, 0.80 of it internal)                          (estimate)  of 100 ps skew at SS
Oversized data cells after routing         under 0.02  under 0.2   all data buffers of x3 and up are
                                                                   0.045 mW a tile, 0.06 mW at top
=========================================  ==========  ==========  ==================================

The decided SRAM gating alone takes the top from 57.60 to about 49.9 mW, under the 56.1 mW
goal. The decided register removals save area, not power, since their gates are shut in all
but about one cycle in a thousand. The tile needs 0.133 mW and no single change found here gives
it. The west-input padding and the gated-clock buffers together give about 0.15 mW on the
estimates above, which leaves little margin.

Not checked
-----------

No change was made or laid out, so each saving above is a reading of release 1.1's figures.
Glitch power is outside the sign-off's activity. The top's unit split gives unnamed cells to the
unit of their fan-out, which is a convention and not the synthesis hierarchy. The delay of an
HB cell against a BUFx2 chain was not timed.
