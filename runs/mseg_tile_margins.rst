Tile margins by path class
==========================

The signed-off tile closes with +4.3 ps of setup and +2.7 ps of hold (sign-off of both levels,
fourth run). We read its 200 worst endpoints of each check on the routed tile with
``make path-classes-mseg_tile`` (scripts/path_classes.tcl), setup at SS and hold at FF in the
functional mode, on the flow's extracted wires. The script groups each path by the register
groups at its two ends and splits its data delay into cells and wires. The database is the one
of commit 72bcb3c, identical to the signed-off tile (same DEF checksum). The script's figures
run about 2 ps below sign-off's at the worst endpoint (2.4 against 4.3 ps for setup, 3.4
against 2.7 ps for hold), since it reads the flow's extraction, not sign-off's.

Classes
-------

=====  =====================================  =========  ===========  ========  =========  =======
check  class (start -> end)                   endpoints  worst, ps    cells,    wires, ps  skew,
                                              under 10                ps                   ps
=====  =====================================  =========  ===========  ========  =========  =======
setup  west inputs -> first stage             9          2.4          300       1          -113
setup  multiplier, stage 3 -> stage 4         0          29.6         743       3          +58
hold   west inputs -> first stage             50         3.4          132       1          -106
hold   scan links, QN -> next flop's SI       39         6.6          0         0.1        -21
=====  =====================================  =========  ===========  ========  =========  =======

(Cells and wires are the means of the class's data path after the launching register, skew
the mean of capture less launch clock. No path of either check runs through a clock gate.)

West inputs. Both checks bind at the same endpoints: every west input runs through hold-delay
cells straight into a first-stage register (``stage1_payload``, ``stage1_inlier``,
``stage1_kind``, ``valid``). The port budgets (specification, Timing budgets) leave these paths a
window, at least 95 ps + 8 ps + the flop's hold time late at FF and at most 1,000 - 600 - 30 ps
less the setup time early at SS. The delay cells are LVT, whose delay grows 1.9 times from FF to
SS, the smallest ratio of the three flavours. Padding that just meets hold at FF therefore fills
the SS window within a few ps. The class has no fix that costs nothing: more padding loses setup
one for one, and a wider window takes time from the neighbour's 600 ps or from the 95 ps
abutment hold budget, both of which the top relies on. No fix was taken.

Scan links. The second hold class is the direct wire from a flop's QN to the next flop's scan
input, with the capture flop clocked about 21 ps after the launch flop. Repair pads these to the
flow's 8 ps hold margin on estimated wires, and they come out at 6.6 to 10 ps. They could take a
larger margin at no cost in setup, since shift runs at 10 ns and the functional mode holds the
scan enable low. That would not raise the tile's worst hold, which the west inputs set at the
same time, so no fix was taken.

Setup inside the tile starts at +29.6 ps, in the rotation multipliers (``stage3`` to
``g_row.stage4_rotated``), well clear of the worst class.

Report lines
------------

::

    path_classes: mseg_tile SS, 200 endpoints, worst 2.4 ps
    path_classes: mseg_tile FF, 200 endpoints, worst 3.4 ps
    2.4   west_payload[3]  stage1_payload[3]$_DFF_P_/D   cells 317.6  wires 0.9  skew -113.8
    6.6   stage5_kind[1]$_DFF_P_/QN  valid[5]$_DFF_P_/SI  cells 0.0  wires 0.1  skew -25.5

Not run: the shift mode's checks (its setup has over 4 ns to spare, and its hold paths are the
scan links above).
