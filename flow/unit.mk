# Unit benches of the solver and its multiply-accumulate unit, SVD unit, refit
# accumulator, sampler, tile chain, top, top in reset (with rst_n on time and
# skewed) and SRAM wrappers, on vectors that the model's generators write into
# the build folder. make unit-benches unit_rtl_dir=DIR runs them on a copy of
# rtl/.

include tools/unit.mk

.PHONY: unit-benches

unit_dir = build/unit
unit_vectors = $(unit_dir)/vectors
unit_rtl_dir = rtl
unit_rtl = $(patsubst rtl/%,$(unit_rtl_dir)/%,$(mseg_RTL))
unit_models = tb/unit/ICGx1_ASAP7_75t_R.sv tb/unit/models/fakeram7_2048x39.v tb/unit/models/fakeram7_256x32.v

# Vectors
unit_triad = $(unit_vectors)/triad/vectors.hex
unit_svd = $(addprefix $(unit_vectors)/svd/,svd_cases.hex refit_points.hex refit_sums.hex)
unit_tile = $(addprefix $(unit_vectors)/tile/,length.hex stimulus.hex expected.hex)

$(unit_triad): tb/unit/triad_vectors.py $(wildcard model/*.py)
	mkdir -p $(unit_dir)/logs
	python3 tb/unit/triad_vectors.py vectors --out $(@D) > $(unit_dir)/logs/vectors_triad.log 2>&1 \
	    || { tail -5 $(unit_dir)/logs/vectors_triad.log; exit 1; }

$(unit_svd) &: tb/unit/svd_vectors.py $(wildcard model/*.py)
	mkdir -p $(unit_dir)/logs
	python3 tb/unit/svd_vectors.py --out $(unit_vectors)/svd > $(unit_dir)/logs/vectors_svd.log 2>&1 \
	    || { tail -5 $(unit_dir)/logs/vectors_svd.log; exit 1; }

$(unit_tile) &: tb/unit/tile_vectors.py
	mkdir -p $(unit_dir)/logs
	python3 tb/unit/tile_vectors.py --out $(unit_vectors)/tile > $(unit_dir)/logs/vectors_tile.log 2>&1 \
	    || { tail -5 $(unit_dir)/logs/vectors_tile.log; exit 1; }

# Runs: the bench of each and its plusargs
unit_runs = triad triad_reset multiply svd refit sampler_1 sampler_2 tile smoke reset reset_skew sram_gate_1 sram_gate_2

unit_top_triad = mseg_triad_solver_tb
unit_args_triad = +test=vectors +vectors=$(unit_triad)
unit_top_triad_reset = mseg_triad_solver_tb
unit_args_triad_reset = +test=reset +seed=2 +vectors=$(unit_triad)
unit_top_multiply = mseg_multiply_accumulate_tb
unit_args_multiply = +seed=1
unit_top_svd = mseg_svd_tb
unit_args_svd = +vectors=$(unit_vectors)/svd/svd_cases.hex
unit_top_refit = mseg_refit_tb
unit_args_refit = +points=$(unit_vectors)/svd/refit_points.hex +sums=$(unit_vectors)/svd/refit_sums.hex
unit_top_sampler_1 = mseg_sampler_tb
unit_args_sampler_1 = +seed=1
unit_top_sampler_2 = mseg_sampler_tb
unit_args_sampler_2 = +seed=2
unit_top_tile = mseg_tile_tb
unit_args_tile = +case=$(unit_vectors)/tile
unit_top_smoke = mseg_smoke_tb
unit_args_smoke = +case=tests/cases/back_to_back
unit_top_reset = mseg_reset_tb
unit_args_reset = +case=tests/cases/small_objects
unit_top_reset_skew = mseg_reset_skew_tb
unit_args_reset_skew = +case=tests/cases/small_objects
unit_top_sram_gate_1 = mseg_sram_gate_tb
unit_args_sram_gate_1 = +seed=1
unit_top_sram_gate_2 = mseg_sram_gate_tb
unit_args_sram_gate_2 = +seed=2

# A run passes when the simulator exits 0, its last line starts with BENCH
# PASS and no line says BENCH FAIL, so a run that can't start or stops early
# fails. The line shown is the run's last BENCH line, else its last line.
unit_run = log=$(unit_dir)/logs/$(1).log; \
    $(call sim_unit_run,$(unit_top_$(1))) $(unit_models) $(unit_rtl) tb/unit/$(unit_top_$(1)).sv $(unit_args_$(1)) \
        > $$log 2>&1; \
    code=$$?; \
    last=$$(grep -v '^[[:space:]]*$$' $$log | tail -1); \
    shown=$$(grep 'BENCH' $$log | tail -1); \
    if [ $$code -eq 0 ] && echo "$$last" | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
        passed=$$((passed + 1)); result=pass; \
    else \
        failed=$$((failed + 1)); result=FAIL; \
    fi; \
    printf '%-5s %-12s exit %-3s %.90s\n' $$result $(1) $$code "$${shown:-$$last}";

# The vectors committed in tests/cases, which the benches read by default,
# must be the generators' own.
unit_committed = triad/vectors.hex $(patsubst $(unit_vectors)/%,%,$(unit_svd) $(unit_tile))

unit-benches: $(unit_triad) $(unit_svd) $(unit_tile)
	@mkdir -p $(unit_dir)/logs
	@passed=0; failed=0; stale=; \
	for file in $(unit_committed); do cmp -s $(unit_vectors)/$$file tests/cases/$$file || stale="$$stale $$file"; done; \
	if [ -z "$$stale" ]; then \
	    passed=$$((passed + 1)); printf '%-5s %-12s %s\n' pass vectors "generated vectors equal tests/cases"; \
	else \
	    failed=$$((failed + 1)); printf '%-5s %-12s %s\n' FAIL vectors "not as in tests/cases:$$stale"; \
	fi; \
	$(foreach run,$(unit_runs),$(call unit_run,$(run))) \
	echo "unit-benches: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
