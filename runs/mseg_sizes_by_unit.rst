Top sizes by unit
=================

``make sizes-units`` synthesized the top with its module hierarchy kept, ``REFIT_LANES`` = 1 and
the tile as a hard macro, and counted cells, registers and area by unit from that netlist. It
then checked the rows against the flat netlist of the same inputs, which ``make sizes-top`` makes
for one lane. Both ran with ``BUILD_THREADS=4`` on the RTL, constraints and tile views of commit
a92c46f (the RTL frozen at 9333ae4, the views of the routed tile). The hierarchical synthesis
took 5.4 s (7.8 s of CPU), the flat one 5.7 s, and the count 9 s.

The flat netlist is the flow's own, byte for byte: it equals the ``build/mseg/1_synth.v`` that
the routed top was built from, and the flow's synthesis with the new option in the script but
not set gave the same bytes again (md5 a348b857).

Result
------

::

    unit                      cells  registers   area_um2
    -----------------------------------------------------
    stream input                519        287      104.1
    sequencer                  9951       5113     1938.9
    point store                1667        564      286.1
    sampler                    1278        438      219.9
    triad solver               6719       1593     1034.2
    refit accumulator          3837        752      536.6
    SVD unit                  10849       1784     1472.8
    collector                   963        193      137.7
    stream output               980        598      218.4
    long-wire stages            646        354      116.0
    SRAM macros                 202          0    10414.2
    scoring tiles                 8          0    13791.4
    clock gates                 147          0       29.1
    reset synchronizers           9          6        1.9
    top level                  1227          0      101.1
    -----------------------------------------------------
    sum of rows               39002      11682    30402.3
    hierarchical netlist      39002      11682    30402.3
    flat netlist              39002      11682    30402.3
    pass: rows add up to the flat netlist

The hierarchical total equals the flat one exactly, because synthesis still optimizes across the
module borders and only then groups the cells into modules. The price is that a cell serving
several units is left in the top module (1,227 cells), and the inverters behind the point
store's macro registers land in the SRAM wrappers (198). The specification's Sizes section gives
what each unit's registers hold.

The earlier sizing run gave 39,207 cells, 11,682 registers and 29,278.8 um2 for one lane. The RTL
has not changed since, but the tile's views and the top's constraints have. The tile's view now
comes from the routed tile, at 1,723.9 um2 instead of 1,580.5 um2 for the placed tile, which
adds 1,147.7 um2 over the eight tiles. The top's own logic fell by 205 cells and 24.3 um2 (from
6,229.6 to 6,205.3 um2). Its register count is unchanged. We did not rerun the old inputs to
split those 205 cells between the new views and the constraints (the tiles' scan outputs are
now held at 0 in the functional mode). ``make sizes-top`` was rerun on the same inputs:

=============  ======  =========  =========  ===============
REFIT_LANES    cells   registers  area, um2  own logic cells
=============  ======  =========  =========  ===============
1              39,002  11,682     30,402.3   38,990
2              39,543  11,756     30,504.9   39,531
3              41,259  11,830     30,680.2   41,247
=============  ======  =========  =========  ===============

The cell counts include the 12 macros, and own logic leaves them out.

Attribution by name
-------------------

The first synthesis record attributed cells to units by their names in the flat netlist. A flat
netlist keeps the RTL's names only on registers and on the clock gates that the RTL
instantiates, and every other cell gets a number. Those counts were therefore the units'
registers and clock gates alone, exactly:

=================  ===============  =========================  =============
unit               by name (flat)   registers + clock gates    by unit now
=================  ===============  =========================  =============
sequencer          5,140            5,113 + 27                 9,951
SVD unit           1,785            1,784 + 1                  10,849
triad solver       1,636            1,593 + 43                 6,719
refit accumulator  753              752 + 1                    3,837
no unit            27,428           -                          1,227 (top level)
=================  ===============  =========================  =============

The clock gates now have a row of their own, so the units' rows leave them out.

Checks of the count on bad input
--------------------------------

The count was run on four damaged copies of the hierarchical netlist, and each run failed with
exit code 1:

- the sampler's instance renamed to ``u_sampler_spare``: ``FAIL instance u_sampler_spare
  (mseg_sampler) belongs to no unit``, ``FAIL unit sampler has no instance in mseg``, and
  ``FAIL rows total 37718 cells, 11244 registers, 30181.23 um2 against 39002, 11682, 30402.26``
- one inverter of the SVD unit deleted: ``FAIL flat total 39001 cells, 11682 registers, 30402.22
  um2 against 39002, 11682, 30402.26``
- a cell of an unknown master: ``sizes_by_unit: INVx1_ASAP7_75t_Q is neither a module nor a
  Liberty cell``
- one instance written on a single line: ``sizes_by_unit: ...:193: line not understood``

What was not checked
--------------------

Two figures of the specification were counted once from the connections of the flat netlist,
with a short script that is not kept: the 5,548 inverters whose input is a flop's output (of
8,558), and the 469 cells behind the triad solver's output registers (156 flops, 156 NOR2, 156
inverters and one clock gate). The hierarchical netlist serves the count alone. It was neither
placed nor checked for equivalence. Which module a border cell lands in is the synthesis tool's
choice. The placed top (42,126 cells) adds scan flops, buffers and hold cells that are not split
by unit, and only one lane was counted by unit.
