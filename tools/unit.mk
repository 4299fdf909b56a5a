# Simulator command line of the unit benches; flow/unit.mk includes this file.
# One thread a run, since the benches are small and run one after another.

sim_unit_run = $(SIM) sim --threads 1 --top $(1)
