# Power record of a signed-off release: tables by group, unit, clock gate and
# hold buffer from the routed netlists and the sign-off's power and activity,
# and the SRAM accesses of the workload run by frame phase
include tools/power_record.mk

.PHONY: power-record
# Release 1.1's top was ECO 1's: POWER_TOP=mseg_eco1 POWER_TOP_RUN=eco1_full
POWER_BUILD ?= build
POWER_TOP ?= mseg
POWER_TOP_RUN ?= top_full
power_record_dir = build/power_record

$(power_record_dir)/bench.log: $(mseg_RTL) tb/mseg_tb.sv tests/cases/workload/in.hex scripts/power_record_monitor.sv
	mkdir -p $(power_record_dir)
	$(sim_power_record_run) tb/unit/ICGx1_ASAP7_75t_R.sv tb/unit/models/fakeram7_*.v $(mseg_RTL) tb/mseg_tb.sv \
	    scripts/power_record_monitor.sv +test=workload +period_ns=$(FUNC_PERIOD_NS) > $@.part 2>&1; \
	    status=$$?; grep -qx 'BENCH PASS' $@.part || status=1; \
	    if [ $$status -ne 0 ]; then tail -5 $@.part; exit 1; fi; mv $@.part $@

power-record: $(power_record_dir)/bench.log scripts/power_record.py
	python3 scripts/power_record.py tile $(POWER_BUILD)/mseg_tile/6_final.v $(POWER_BUILD)/signoff_runs/tile_full \
	    > $(power_record_dir)/tile.rst
	python3 scripts/power_record.py top $(POWER_BUILD)/$(POWER_TOP)/6_final.v $(POWER_BUILD)/signoff_runs/$(POWER_TOP_RUN) \
	    $(power_record_dir)/bench.log > $(power_record_dir)/top.rst
