# Simulator command line of the power record's SRAM access count;
# flow/power_record.mk includes this file
sim_power_record_run = $(SIM) sim --top mseg_tb --top power_record_monitor --threads $(THREADS)
