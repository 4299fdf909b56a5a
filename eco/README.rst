Functional ECOs
===============

A functional change to a frozen release goes in here as a patch to its RTL, model, cases and
testbench (``eco/NAME.patch``), with its own sign-off configuration
(``signoff/mseg_NAME.toml``, including the locked limits, a ``[frozen]`` table and the ECO's
goals). ``make eco ECO_PATCH=eco/NAME.patch ECO_NAME=NAME`` applies the patch to a copy of the
sources in ``build/NAME/``, synthesizes it, plans the cells that the routed top in ``ECO_START``
(default ``build/mseg``) lacks and adds them on that database in ``build/mseg_NAME/``.
``make gds-eco``, ``make signoff-eco`` and ``make own-checks-eco`` follow with the same
variables. Release 1.1's ECO 1 (the frame tag) is the example: its patch and configuration are
in commit db937fd.

Release 3.1's ECO 2 (``eco/eco2.patch``) sets header bits 54 and 53 when the frame's packet
error and detected counts are not zero. Its RTL change is the two OR reductions where the
sequencer forms the header, and its patched bench checks every header against its frame's
status 0. CI applies it with ``make eco-sources ECO_PATCH=eco/eco2.patch ECO_NAME=eco2`` and
runs the bench, coverage and mutants of ``signoff/mseg_eco2.toml`` on the copy. With the same
two variables, ``make eco2-flag-margins`` and ``make eco2-flag-bits`` check that the counts
stand still between the header and status 0, and that the cases see every count bit.

An ECO that connects spare cells lists them in ``build/mseg_NAME/spares_used.txt``, one instance
name at the start of each line (``#`` starts a comment, and an empty table is allowed). The spare
check of ``make own-checks-eco`` then requires of a listed spare only that it stands where it
stood in ``ECO_START``'s layout, and holds every other spare to the release's rules. Without the
table the check fails.
