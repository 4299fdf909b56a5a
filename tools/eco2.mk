# Simulator command line of ECO 2's error flag margins; flow/eco2.mk includes
# this file
sim_flag_monitor_run = $(SIM) sim --top mseg_tb --top error_flag_monitor --threads $(THREADS)
