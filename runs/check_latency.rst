Tile latency
============

``make check-latency`` runs ``scripts/check_latency.sv`` on the tile's RTL and on its routed
netlist with the slow-corner (late) and fast-corner (early) delays. After 16 cycles of reset the
bench sends two loads, eight beats of each kind, twelve bubbles and then 4,000 cycles of random
kinds with a quarter of the cycles empty. Beats keep their order, so the i-th valid beat out is
matched with the i-th beat in, and each match is confirmed by its inlier bits (shifted one place)
and its payload (unchanged for points, shifted by 12 bits for reports, and the half loaded two
loads earlier for loads). A bubble must leave an empty slot exactly the latency later.

The run on the routed tile of commit 4165acd::

    rtl check_latency: kind 0 point, 780 sent, latency 8 to 8 cycles
    rtl check_latency: kind 1 excluded point, 713 sent, latency 8 to 8 cycles
    rtl check_latency: kind 2 load, 750 sent, latency 8 to 8 cycles
    rtl check_latency: kind 3 report, 798 sent, latency 8 to 8 cycles
    rtl check_latency: bubble, 1019 sent, latency 8 to 8 cycles
    rtl check_latency: PASS, 8 cycles for every kind and bubble (limit 10, specification 8)
    netlist_SS check_latency: PASS, 8 cycles for every kind and bubble (limit 10, specification 8)
    netlist_FF check_latency: PASS, 8 cycles for every kind and bubble (limit 10, specification 8)

The netlist runs print the same counts as the RTL run. The cell models are the kit's behavioural
RVT models, with the netlist and delays mapped onto RVT names. The delays are those that the flow
writes from its shift-mode session, whose cell and wire delays do not depend on the mode.

Bad inputs
----------

A copy of the RTL with ``east_valid`` taken from ``valid[7]`` instead of ``valid[8]`` failed::

    check_latency: beat of kind 0 taken at edge 22 left with payload 000000000000000000000000, expected eb8a207f871f76acb8445bd0
    check_latency: kind 0 point, 780 sent, latency 7 to 7 cycles
    ...
    check_latency: bubble, 1019 sent, latency 7 to 7 cycles
    FATAL: scripts/check_latency.sv:222: check_latency: FAIL, 8299 faults

A copy of both delay files with every flop's clock to output set to 1.2 ns made the script exit
1, while its RTL run still passed::

    netlist_SS check_latency: beat of kind 0 taken at edge 22 left with payload 2a88202f820d408db94b5810, expected eb8a207f871f76acb8445bd0
    netlist_SS check_latency: kind 0 point, 780 sent, latency 0 to 19 cycles
    netlist_SS check_latency: bubble, 1019 sent, latency 16 to 16 cycles

So the delays are annotated, and a latency that moves in the netlist alone is caught.
