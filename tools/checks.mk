# Simulator command lines of the project's own checks; flow/checks.mk includes
# this file. Poppy runs in four states unless told otherwise, so no option
# here randomizes the start.

sim_latency_run = $(SIM) sim --top check_latency_tb
sim_xcheck_top_run = $(SIM) sim --top mseg_xcheck_tb
sim_xcheck_tile_run = $(SIM) sim --top mseg_tile_xcheck_tb

# Annotated delays: the late values at the slow corner, the early at the fast
sim_max_delays = -sdf_mtm max
sim_min_delays = -sdf_mtm min
