# ECO 2's error flags on the patched copy of the sources: the edges between the
# error counts and the header in every run of the ECO's bench, and each count
# bit left out of its flag in turn. Both read the copy that
#
#     make eco-sources ECO_PATCH=eco/eco2.patch ECO_NAME=eco2
#
# makes, so they take the same two variables.

include tools/eco2.mk

.PHONY: eco2-flag-margins eco2-flag-bits

eco2_copy_given = $(if $(filter eco2,$(ECO_NAME)),,$(error ECO_NAME is $(ECO_NAME): these targets read ECO 2's copy, so give ECO_NAME=eco2 ECO_PATCH=eco/eco2.patch))
eco2_flags_dir = build/eco2_flags
eco2_models = tb/unit/ICGx1_ASAP7_75t_R.sv $(wildcard tb/unit/models/fakeram7_*.v)

# A sequencer in place of the patched one, to see the checks fail on it
FLAG_SEQUENCER ?= $(eco_dir)/rtl/mseg_sequencer.v
eco2_rtl = $(filter-out %/mseg_sequencer.v,$(eco_RTL)) $(FLAG_SEQUENCER)

# Every run of designs/mseg_eco2.json with the monitor beside the bench
eco2-flag-margins: $(eco_dir)/applied scripts/error_flag_monitor.sv
	@$(eco2_copy_given)
	mkdir -p $(eco2_flags_dir)/margins
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    designs/mseg_eco2.json > $(eco2_flags_dir)/margins/runs.txt
	status=0; run=0; \
	while read -r plusargs; do \
	    run=$$((run + 1)); log=$(eco2_flags_dir)/margins/run_$$run.log; \
	    $(sim_flag_monitor_run) $(eco2_models) $(eco2_rtl) $(eco_dir)/tb/mseg_tb.sv scripts/error_flag_monitor.sv \
	        $$plusargs +period_ns=$(FUNC_PERIOD_NS) > $$log 2>&1 || status=1; \
	    grep -qx 'BENCH PASS' $$log || status=1; \
	    grep -qx 'FLAGS faults 0' $$log || status=1; \
	    echo "$$plusargs"; grep -E '^(ERROR|BENCH|FLAGS)' $$log | head -8 | sed 's/^/    /'; \
	done < $(eco2_flags_dir)/margins/runs.txt; \
	least() { awk -v pattern="$$1" '$$0 ~ pattern && $$(NF-1) >= 0 {print $$(NF-1)}' \
	    $(eco2_flags_dir)/margins/run_*.log | sort -n | head -1; }; \
	echo "eco2-flag-margins: $$run runs; least edges from the last count to the header" \
	    "$$(least '^FLAGS header after the last count'), from the last detected word" \
	    "$$(least '^FLAGS header after the last detected'), from a clear to the next count $$(least '^FLAGS next')"; \
	exit $$status

# The run that plays the error_flags case, on copies of the sequencer that each
# leave one bit of one count out of its flag
FLAG_BITS_CASE ?= packets,error_flags

eco2-flag-bits: $(eco_dir)/applied scripts/flag_bits.py
	@$(eco2_copy_given)
	python3 scripts/flag_bits.py --rtl $(eco2_rtl) --models $(eco2_models) --bench $(eco_dir)/tb/mseg_tb.sv \
	    --run "$(sim_bench_run)" --out $(eco2_flags_dir)/bits \
	    +test=packets +case=$(FLAG_BITS_CASE) +case_dir=$(eco_dir)/tests/cases +period_ns=$(FUNC_PERIOD_NS)
