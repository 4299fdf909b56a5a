# Own checks of both levels: what sign-off does not measure

include tools/checks.mk

.PHONY: check-periods check-vt-share check-latency sim-four-state flat-timing model-to-flat check-clock-top check-sram-pins check-handoff \
    check-spares spare-density own-checks scan-shift-top own-checks-eco own-checks-compact

# The top level that the top's checks read (its settings and constraints),
# its routed build, their output folder and the top's RTL. The ECO and
# compact twins below set them, and the ECO the spares that it used.
top_level = mseg
top_build = build/$(top_level)
checks_dir = build/own_checks
top_rtl = $(mseg_RTL)
tile_final = build/mseg_tile/6_final.v build/mseg_tile/6_final_shift_SS.sdf build/mseg_tile/6_final_shift_FF.sdf

# The top's latest stage, unless one is named
TOP_STAGE ?= $(basename $(notdir $(firstword $(wildcard \
    $(top_build)/6_final.odb $(top_build)/5_2_route.odb $(top_build)/4_1_cts.odb $(top_build)/3_3_scan_stitch.odb \
    $(top_build)/3_2_detail_place.odb))))

# Runs a check script in the layout tool, with the settings given, and prints
# its result lines.
own_check = mkdir -p $(checks_dir)/logs && LEVEL=$(top_level) $(2) $(call pnr_run,scripts/$(1).tcl,$(checks_dir)/logs/$(1).log); \
    status=$$?; grep -E '^(pass|FAIL|note|$(1)|Error)' $(checks_dir)/logs/$(1).log; exit $$status

# The periods of the design descriptions and limits against constraints/periods.tcl
check-periods:
	python3 scripts/check_periods.py

# SLVT share of each level from its latest database: by default every level
# of the release, and in the own checks the tile and the top under check
release_levels = mseg_tile mseg mseg_compact
vt_levels = $(release_levels)

check-vt-share:
	$(call own_check,check_vt_share,VT_LEVELS="$(vt_levels)")

check-latency: $(tile_final)
	SIM_RUN="$(sim_latency_run)" SIM_MAX_DELAYS="$(sim_max_delays)" SIM_MIN_DELAYS="$(sim_min_delays)" \
	    scripts/check_latency.sh build/mseg_tile $(checks_dir)/latency

sim-four-state: $(tile_final) $(top_rtl)
	SIM_TOP_RUN="$(sim_xcheck_top_run)" SIM_TILE_RUN="$(sim_xcheck_tile_run)" \
	    SIM_MAX_DELAYS="$(sim_max_delays)" SIM_MIN_DELAYS="$(sim_min_delays)" \
	    scripts/sim_four_state.sh build/mseg_tile $(checks_dir)/four_state $(top_rtl)

flat-timing: $(top_build)/$(TOP_STAGE).odb build/mseg_tile/6_final.v build/mseg_tile/6_final.spef
	$(call own_check,flat_timing,LEVEL_BUILD=$(top_build) TOP_STAGE=$(TOP_STAGE) FLAT_OUT=$(checks_dir)/flat_timing)

# These two read the top's netlist and parasitics and the slacks of the last
# flat run, so they follow flat-timing, also where it found negative slack.
# The views are those of the routed tile, which the top's sign-off reads.
model-to-flat:
	$(MAKE) --no-print-directory views-tile mseg_tile_VIEW_STAGE=6_final
	$(call own_check,model_to_flat,FLAT_OUT=$(checks_dir)/flat_timing)

check-clock-top:
	$(call own_check,check_clock_top,LEVEL_BUILD=$(top_build) FLAT_OUT=$(checks_dir)/flat_timing)

# Margins at the SRAM macros' pins, setup at SS and hold at FF, each corner in
# a session of its own
check-sram-pins: $(top_build)/6_final.odb $(top_build)/6_final.spef
	status=0; \
	for corner in SS FF; do \
	    ( $(call own_check,check_sram_pins,LEVEL_BUILD=$(top_build) SRAM_CORNER=$$corner SRAM_OUT=$(checks_dir)/sram_pins) ) || status=1; \
	    cp $(checks_dir)/logs/check_sram_pins.log $(checks_dir)/logs/check_sram_pins_$$corner.log; \
	done; \
	exit $$status

# Worst paths of a routed level by class (a report, not a check)
path-classes-%: build/%/6_final.odb build/%/6_final.spef
	mkdir -p $(checks_dir)/logs
	for corner in SS FF; do \
	    LEVEL=$* PATH_CORNER=$$corner PATH_OUT=$(checks_dir)/path_classes \
	        $(call pnr_run,scripts/path_classes.tcl,$(checks_dir)/logs/path_classes_$*_$$corner.log) || exit 1; \
	    tail -1 $(checks_dir)/logs/path_classes_$*_$$corner.log; \
	done

# The same for a placed level, setup at SS on wires estimated from placement
path-classes-placed-%: build/%/3_2_detail_place.odb
	mkdir -p $(checks_dir)/logs
	LEVEL=$* PATH_CORNER=SS PATH_STAGE=3_2_detail_place PATH_OUT=$(checks_dir)/path_classes \
	    $(call pnr_run,scripts/path_classes.tcl,$(checks_dir)/logs/path_classes_placed_$*.log) || exit 1; \
	tail -1 $(checks_dir)/logs/path_classes_placed_$*.log

# The hand-off constraints read alone, against the source constraints and
# their slacks on the same routed layouts. Those are read first, one level a
# session, because they load the sign-off's SDC procedures that the check must not see.
# Then OpenSTA reads each file, as an integrator's timing tool would, one
# session a level, mode and corner, and compares the slack of every port with
# the layout tool's on the source constraints. Both parts run, and either
# fails the target.
OPENSTA ?= sta

handoff_check_out = HANDOFF_CHECK_OUT=$(checks_dir)/handoff_sdc

handoff_opensta = for mode in func shift; do \
        for corner in SS FF; do \
            log=$(checks_dir)/logs/check_handoff_opensta_$(1)_$${mode}_$$corner.log; \
            HANDOFF_LEVEL=$(2) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(handoff_check_out) $(3) \
                $(OPENSTA) -no_init -exit scripts/check_handoff_opensta.tcl > $$log 2>&1 || status=1; \
            grep -E '^(pass|FAIL|note|     )' $$log || { echo "FAIL $(1) $$mode $$corner: no result in $$log"; status=1; }; \
        done; \
    done

check-handoff: $(call handoff_sdc,mseg_tile) $(call handoff_sdc,$(top_level))
	mkdir -p $(checks_dir)/logs
	for level in mseg_tile $(top_level); do \
	    HANDOFF_REFERENCE=$$level $(handoff_check_out) \
	        $(call pnr_run,scripts/check_handoff_sdc.tcl,$(checks_dir)/logs/check_handoff_sdc_$$level.log) \
	        || { tail -20 $(checks_dir)/logs/check_handoff_sdc_$$level.log; exit 1; }; \
	done
	status=0; \
	( $(call own_check,check_handoff_sdc,HANDOFF_LEVELS="mseg_tile $(top_level)" $(handoff_check_out)) ) || status=1; \
	$(call handoff_opensta,mseg_tile,mseg_tile); \
	$(call handoff_opensta,$(top_level),$(top_level)); \
	exit $$status

# Spare islands of both routed levels: every kind in each island, the
# distance from the standard-cell area to the nearest island, tied inputs,
# free outputs and flops on the clock tree. After an ECO, the spares that it
# connected are listed in spares_used and checked only for their place in
# the layout that it started from (spares_base).
spare_reach_mseg_tile = 15
spare_reach_mseg = 30
spare_reach_mseg_compact = 30
spares_used =
spares_base =
spare_lef_views = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach sram,fakeram7_2048x39 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)
check_spares = python3 scripts/check_spares.py --kinds flow/spare_island.txt

check-spares: build/mseg_tile/6_final.def $(top_build)/6_final.def build/mseg_tile/mseg_tile.lef \
    flow/spare_island.txt scripts/check_spares.py
	mkdir -p $(checks_dir)/logs
	status=0; \
	$(check_spares) --def build/mseg_tile/6_final.def --reach $(spare_reach_mseg_tile) --lef $(spare_lef_views) \
	    > $(checks_dir)/logs/check_spares_mseg_tile.log 2>&1 || status=1; \
	$(check_spares) --def $(top_build)/6_final.def --reach $(spare_reach_$(top_level)) \
	    --lef $(spare_lef_views) build/mseg_tile/mseg_tile.lef \
	    $(if $(spares_used),--used $(spares_used) --base $(spares_base)) \
	    > $(checks_dir)/logs/check_spares_$(top_level).log 2>&1 || status=1; \
	grep -hEv '^pass clock' $(checks_dir)/logs/check_spares_mseg_tile.log $(checks_dir)/logs/check_spares_$(top_level).log; \
	exit $$status

# Spare two-input functions, buffers and inverters within reach of groups of
# control registers (scripts/spare_groups.txt), on the routed top or on the DEF
# given as SPARE_DENSITY_DEF. It counts and fails only on an input that it
# cannot read or a pattern that matches no register.
SPARE_DENSITY_DEF ?= $(top_build)/6_final.def
spare-density: $(SPARE_DENSITY_DEF) build/mseg_tile/mseg_tile.lef scripts/spare_density.py scripts/spare_groups.txt
	python3 scripts/spare_density.py --def $(SPARE_DENSITY_DEF) --reach $(spare_reach_mseg) \
	    --lef $(spare_lef_views) build/mseg_tile/mseg_tile.lef

# Scan shift of the routed top through every chain, with the tiles' own
# netlist and delays, at SS and FF. Each chain is loaded in full and then
# gives 256 more bits of random data, not a full unload, because a corner
# shifts only four to five cycles a second. A full load and unload would
# take about 50 minutes a corner.
scan_shift_top_unload = 256
scan-shift-top: $(top_build)/6_final.v $(top_build)/6_final_shift_SS.sdf $(top_build)/6_final_shift_FF.sdf \
    $(top_build)/reports/scan_chains.txt $(tile_final) scripts/scan_shift_top.sv scripts/scan_chain_trace.py
	$(scan_shift_top_run) $(top_build) build/mseg_tile $(checks_dir)/scan_shift_top $(scan_shift_top_unload)

# Every check runs, and the target fails if any of them failed.
rtl_checks = check-periods check-latency sim-four-state
own_checks = check-periods check-spares check-vt-share check-latency sim-four-state flat-timing model-to-flat check-clock-top \
    check-sram-pins scan-shift-top check-handoff

own-checks:
	status=0; \
	for check in $(own_checks); do \
	    $(MAKE) --no-print-directory $$check vt_levels="mseg_tile $(top_level)" || status=1; \
	done; \
	exit $$status

# An ECO's layout
# The same checks on an ECO's routed top and patched RTL, in a folder of their
# own, e.g. make own-checks-eco ECO_NAME=NAME
own-checks-eco:
	$(MAKE) --no-print-directory own-checks top_build=build/mseg_$(ECO_NAME) checks_dir=build/own_checks_$(ECO_NAME) \
	    top_rtl="$(patsubst rtl/%,build/$(ECO_NAME)/rtl/%,$(mseg_RTL))" \
	    spares_used=build/mseg_$(ECO_NAME)/spares_used.txt spares_base=$(ECO_START)/6_final.def

# The compact top: every check of its routed layout, into a folder of its own.
# The periods, the tile's latency and the four-state runs read the RTL and the
# tile alone, which both tops share, so own-checks has run them already.
own-checks-compact:
	$(MAKE) --no-print-directory own-checks top_level=mseg_compact checks_dir=build/own_checks_compact \
	    own_checks="$(filter-out $(rtl_checks),$(own_checks))"
