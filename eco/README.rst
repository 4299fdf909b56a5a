Functional ECOs
===============

A functional change to a frozen release goes in here as a patch to its RTL, model, cases and
testbench (``eco/NAME.patch``), with its own sign-off configuration
(``signoff/mseg_NAME.toml``, including the locked limits, a ``[frozen]`` table and the ECO's
goals). ``make eco ECO_PATCH=eco/NAME.patch ECO_NAME=NAME`` applies the patch to a copy of the
sources in ``build/NAME/``, synthesizes it, plans the cells that the routed top in ``ECO_START``
(default ``build/mseg``) lacks and adds them on that database in ``build/mseg_NAME/``.
``make gds-eco``, ``make signoff-eco`` and ``make own-checks-eco`` follow with the same
variables, and ``make eco-sources`` makes the patched copy alone. No ECO is open on this
release, so the folder holds no patch.

Both earlier ECOs are now part of the base RTL, and each is rebuilt from the commit that holds
its patch and configuration:

=====  =======  ==============================================  =====  =======  ==============
ECO    release  change                                          stage  commit   in the RTL
=====  =======  ==============================================  =====  =======  ==============
ECO 1  1.1      frame tag in header bits 52:48                  cells  db937fd  from 2.0
ECO 2  3.1      error flags in header bits 54 and 53, from the  metal  cf2ae26  from 4.0
                packet error and detected counts
=====  =======  ==============================================  =====  =======  ==============

In commit cf2ae26 the metal stage is the default for ``ECO_NAME=eco2``, and the commit also
holds ECO 2's join file and its flag checks.

An ECO that connects spare cells lists them in ``build/mseg_NAME/spares_used.txt``, one instance
name at the start of each line (``#`` starts a comment, and an empty table is allowed). The spare
check of ``make own-checks-eco`` then requires of a listed spare only that it stands where it
stood in ``ECO_START``'s layout, and holds every other spare to the release's rules. Without the
table the check fails.

Metal ECOs
----------

From release 3.1 the base layers of both levels carry spare islands, and a change can be made
from them with wires alone. ``ECO_STAGE`` defaults to ``cells`` for every ``ECO_NAME``, and the
metal stage is chosen with ``ECO_STAGE=metal`` or ``make eco-metal``. The plan's new gates are
mapped again onto what the islands can give. An
unused input stays on the island's tie-low net. No input is tied high, because the tie-high
cells' outputs are open in the base and sign-off's frozen check counts a cell that gains its
first connection as added.

==========  ==================================================================================
kind        functions
==========  ==================================================================================
nand2       NAND2
nor2        NOR2, and an inverter with one input low
inv         INV
aoi22       AOI22, and NAND2 with one pair low
oai22       OAI22, and OAI21 or NAND2 with inputs low
ao22        AO22, and AND2 with one pair low
xor2        XOR2, and a buffer with one input low
xnor2       XNOR2, and an inverter with one input low
buf2, buf4  buffers
==========  ==================================================================================

A join file (``eco/NAME.join``) can rewrite the plan first (``flow/eco_join.py``). It suits a
patch that sets a register bit where the release loads 0 under a condition that registers give
early: the new data net is then the old one OR'd with one term, and the late logic before the
register keeps its loads. The old data net is taken ahead of any buffers that drive the
register pin alone. ECO 2's file (commit cf2ae26) wrote header bits 53 and 54 as the old data
OR'd with (not reset, phase HEADER, a credit left, count not zero).

Each mapped gate takes the nearest free spare that gives its function, the latest gates first,
with late wires, wires from release nets and wires from weak drives weighted. Each drive has a
reach (40 um for the xp33 cells, 80 um for the xp5 cells, 20 um for a new wire on a release
net), and a wire past it costs more. A hop over 15 um or a tap on a release net that logic
drives goes through an island buffer where one is near, or through an XOR2 with one input low
in a weak gate's own island. A net that loses pins
keeps its wiring less the shapes that served those pins on the ECO's masks (a spare pin leaves
its tie net by its V1 alone), or is routed again in full where all its wiring lies on M2 and M3.
Nets that gain pins keep their wiring and gain a branch. The new wires run on
``ECO_BOTTOM_LAYER`` to ``ECO_TOP_LAYER`` (M2 and M3) with every other wire held. A design-rule
marker beside a used spare puts that spare on an avoid list, and the logic is mapped again. A
timing miss, or a slew or capacitance violation, maps it again with the arrivals that the layout
gave. The final timing reads parasitics that OpenROAD extracts from the final DEF with
sign-off's settings. The stage writes
the spares that it used, with their island, distance from the cone and slack, to
``build/mseg_NAME/spares_used.txt``. A patch that adds registers is refused: the stage does not
yet take spare flops. ECO 2 of release 3.1 (the header's two error flags) has been its only use,
and its run record, "ECO 2: the header's error flags from spare cells", gives the figures.
