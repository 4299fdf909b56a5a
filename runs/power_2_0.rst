Release 2.0 power against release 1.1
=====================================

Release 2.0 takes the top from 57.60 mW to 48.20 mW and the tile from 2.513 mW to 2.314 mW, at
TT on the workload run, against the goals of 56.1 mW and 2.38 mW. We chose the changes from the
split of release 1.1's power (runs: power of release 1.1).

Release 1.1's figures are those of its release run on commit db937fd. Release 2.0's come from
the sign-off runs on the working build of commit 0d77a52 (tile: ``make signoff-tile
SIGNOFF_FLAGS=--record``; top: ``signoff run signoff/mseg.toml --record``, both SIGNOFF PASS) and
from ``make power-record`` on that build, which splits the sign-off's instance power and
matches its figures to four places (its tables are in power_2_0_tile.txt and
power_2_0_top.txt). The release run of release 2.0 (runs: release 2.0
sign-off) repeats these runs from a clean checkout.

Changes and what each gave
--------------------------

===================================================  ==========  =============  =====================
change                                               expected    measured       where
===================================================  ==========  =============  =====================
SRAM clock gates, open with the macro's ``ce_in``    7.70 mW     7.71 mW        SRAM Liberty power,
                                                                                11.31 to 3.60 mW
tile hold padding with SLVT delay cells              0.10 mW     0.118 mW       tile (runs: tile power)
tile clock tree of BUFx4, BUFx6f and BUFx8           0.05 mW     0.051 mW       tile
tile clock leaves aimed at 60 ps of slew             -           0.018 mW       tile
tile total, counted eight times at the top           -           1.60 mW        tiles, 20.11 to 18.51
triad solver's output registers removed              under 0.01  -              area: 156 flops
sequencer's copy of the refit sums removed           under 0.01  -              area: 576 flops
===================================================  ==========  =============  =====================

The two removed stores saved area, not power, since their clock gates were shut in all but about
one cycle in a thousand. The tile's measured saving on the tile's own run is 0.199 mW, of which
0.013 mW comes from the workload's activity at tile 0 on the release 2.0 RTL (2.327 mW on the
release 1.1 RTL, runs: tile power). The top's own standard cells drew 6.19 mW and draw 6.09 mW.

Before and after
----------------

==========================  ==============  ==============  ==============  ==============
figure                      tile 1.1        tile 2.0        top 1.1         top 2.0
==========================  ==============  ==============  ==============  ==============
power                       2.513 mW        2.314 mW        57.60 mW        48.20 mW
clock network               0.465 mW        0.398 mW        2.367 mW        2.309 mW
registers                   1.108 mW        1.104 mW        3.116 mW        3.064 mW
combinational               0.940 mW        0.812 mW        0.705 mW        0.721 mW
SRAMs (Liberty)             -               -               11.31 mW        3.60 mW
tiles (8 x own run)         -               -               20.11 mW        18.51 mW
SRAMs (stated)              -               -               20.0 mW         20.0 mW
internal / switching        1.622 / 0.882   1.462 / 0.844   14.99 / 1.944   7.238 / 1.856
leakage                     0.008 mW        0.009 mW        0.564 mW        0.600 mW
hold cells                  1,617, 0.185    866, 0.074      2,344, 0.059    2,050, 0.063
logic cells (synthesized)   9,185           9,185           38,747          37,609
registers                   2,073           2,073           11,692          10,960
placed cells                11,387          10,668          45,177          43,474
setup at SS / hold at FF    +4.3 / +2.7 ps  +4.4 / +6.6 ps  +31.2 / +9.6    +44.7 / +9.9 ps
insertion / skew at SS      168.0 / 21.4    166.6 / 14.7    377.4 / 61.1    425.6 / 92.9 ps
static IR drop, VDD         0.15%           0.14%           1.63%           0.78%
==========================  ==============  ==============  ==============  ==============

The top's insertion and skew count the tiles' flops (own check of the clock at the top). The
top's leakage rose by 0.036 mW with the SLVT cells that setup repair chose (6.9% to 14.8% of
cells, limit 28%).

Margin that the change cost
---------------------------

The skew over the top's and the tiles' registers rose from 61.1 to 92.9 ps at SS, against the
limit of 100 ps. The tile's clock pins now arrive at 268 to 272 ps, 52 ps later than in release
1.1, while the top's earliest register (``u_return_pipe0``) arrives at 332.7 ps. The clock tree
step puts delay cells on the tiles' trunk until the middle of the tiles' flops' arrivals meets
the middle of the top's registers' range, both estimated on the placed wires. With the new tile
it stopped at five cells with the tiles estimated 6.1 ps after the top's middle (release 1.1:
three cells, 10.7 ps before). On the routed layout the tiles' latest flops set the top's
insertion and the top's earliest register the other end of the skew. Balancing the trunk on
routed rather than estimated arrivals might win back part of it, but that was not tried in this
release. The SRAM clock pins arrive 34 to 45 ps
later behind their gates, and the hold at the macro pins stayed at least 36.1 ps against the
10 ps margin (release 1.1: 33.0 ps).

The tile's setup (+4.4 ps) and hold (+6.6 ps) margins are no thinner than release 1.1's. Flat
timing from the top into tile 0 has +6.8 ps of setup at SS, against +25.2 ps in release 1.1.
