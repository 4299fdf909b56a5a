# Clock periods of the segmenter (ps). Every constraint, flow script, bench run
# and model that needs a period reads it from here.
#
# Functional mode: the 1.2 GHz speed grade, 833 ps at SS, 0.63 V, 100 C
# (statement of work, Timing; the sign-off limits give 0.833 ns).
set func_period_ps 833
# Scan shift mode: 100 MHz.
set shift_period_ps 10000
