# Tools of each step and their options; the Makefile includes this file

# Synthesis and layout results depend on the thread count, so it is fixed for
# them; THREADS sets the checks' and sign-off's jobs alone.
BUILD_THREADS := 8
THREADS ?= 8

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
synth_run = THREADS=$(BUILD_THREADS) $(SYNTH) $(SYNTH_SCRIPT)

# Place and route (takes OpenROAD's commands)
PNR := laypnr
PNR_FLAGS := -exit -no_init -no_splash -threads $(BUILD_THREADS)
pnr_run = $(PNR) $(PNR_FLAGS) $(1) > $(2) 2>&1

# The metal ECO stage routes a few nets beside other work, on a thread count
# of its own, which its stamp holds.
ECO_THREADS := 4
eco_pnr_command = $(PNR) -exit -no_init -no_splash -threads $(ECO_THREADS)

# Simulation
SIM := poppy
sim_bench_run = $(SIM) sim --top mseg_tb --threads $(THREADS)

# Equivalence
EQUIV := eqcheck

# Tool versions go into the stage stamps, so a new tool reruns its stages.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) --version 2>&1 | head -1)

# Scan shift through the chains of a routed level, in the simulator
scan_shift_run = SIM_RUN="$(SIM) sim --top scan_shift_tb" tools/scan_shift.sh
scan_shift_top_run = SIM_RUN="$(SIM) sim --top scan_shift_top_tb" tools/scan_shift_top.sh
