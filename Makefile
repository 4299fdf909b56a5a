# cutia-mseg build; the tools of each step are named in tools/tools.mk

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export THREADS

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: signoff handoff FORCE synth-tile place-tile timing-tile check-tile views-tile synth-top place-top timing-top check-top picture-top clean-tile clean-top \
    place-compact timing-compact check-compact

# Functional clock period (ns), read from the one file that holds the periods
FUNC_PERIOD_NS := $(shell awk '$$1 == "set" && $$2 == "func_period_ps" {printf "%.3f", $$3 / 1000}' constraints/periods.tcl)
ifeq ($(FUNC_PERIOD_NS),)
$(error constraints/periods.tcl gives no func_period_ps)
endif

# Sources of each level
mseg_tile_RTL := rtl/mseg_tile.v rtl/mseg_clock_gate.v
mseg_RTL := $(filter-out $(mseg_tile_RTL),$(wildcard rtl/*.v)) $(mseg_tile_RTL)

# Views of the hardened levels that a level places
mseg_MACRO_VIEWS = $(mseg_tile_views)

# Files that every layout stage of a level reads. The compact top's settings
# source the 5:1 top's, so its stages follow both files.
mseg_compact_SETTINGS := flow/mseg.tcl
layout_inputs = flow/common.tcl flow/platform.tcl flow/$*.tcl $($*_SETTINGS) $(wildcard constraints/$*/*.sdc)

# A stage runs when its stamp changes, and its stamp changes only with the
# content of its inputs, the tools' versions and the fixed thread count
# (flow/stamp.sh).
stamp = flow/stamp.sh $@ "$(TOOL_VERSIONS) threads $(BUILD_THREADS)" $(filter-out FORCE,$^)

# Runs one layout stage of a level from the repository's root.
layout_stage = mkdir -p build/$*/logs && LEVEL=$* $(call pnr_run,flow/$(1).tcl,build/$*/logs/$(1).log) \
    || { tail -30 build/$*/logs/$(1).log; exit 1; }

# Synthesis
build/%/1_synth.sha: $$($$*_RTL) $$($$*_MACRO_VIEWS) $(SYNTH_SCRIPT) flow/platform.tcl flow/$$*.tcl $$(wildcard constraints/$$*/*.sdc) FORCE
	@$(stamp)

build/%/1_synth.v: build/%/1_synth.sha
	mkdir -p build/$*/logs
	LEVEL=$* SYNTH_TOP=$* SYNTH_RTL="$($*_RTL)" SYNTH_SDC=constraints/$*/func.sdc SYNTH_OUT=build/$* \
	    $(synth_run) > build/$*/logs/synth.log 2>&1 || { tail -20 build/$*/logs/synth.log; exit 1; }

# Floorplan, scan flops and power grid
build/%/2_1_floorplan.sha: build/%/1_synth.v $$($$*_MACRO_VIEWS) flow/floorplan.tcl $$(layout_inputs) FORCE
	@$(stamp)

build/%/2_1_floorplan.odb: build/%/2_1_floorplan.sha
	$(call layout_stage,floorplan)

build/%/2_2_scan.sha: build/%/2_1_floorplan.odb flow/scan_swap.tcl $$(layout_inputs) FORCE
	@$(stamp)

build/%/2_2_scan.odb: build/%/2_2_scan.sha
	$(call layout_stage,scan_swap)

build/%/2_3_power.sha: build/%/2_2_scan.odb flow/power.tcl $$(layout_inputs) FORCE
	@$(stamp)

build/%/2_3_power.odb: build/%/2_3_power.sha
	$(call layout_stage,power)

# Placement
build/%/3_1_global_place.sha: build/%/2_3_power.odb flow/global_place.tcl $$(layout_inputs) FORCE
	@$(stamp)

build/%/3_1_global_place.odb: build/%/3_1_global_place.sha
	$(call layout_stage,global_place)

build/%/3_1_spares.sha: build/%/3_1_global_place.odb flow/spares.tcl flow/spare_island.txt $$(layout_inputs) FORCE
	@$(stamp)

build/%/3_1_spares.odb: build/%/3_1_spares.sha
	$(call layout_stage,spares)

build/%/3_2_detail_place.sha: build/%/3_1_spares.odb flow/detail_place.tcl $$(layout_inputs) FORCE
	@$(stamp)

build/%/3_2_detail_place.odb: build/%/3_2_detail_place.sha
	$(call layout_stage,detail_place)

# Timing of a placed level in each mode, at the slow corner
build/%/reports/timing_placed.sha: build/%/3_2_detail_place.odb flow/timing.tcl $$(layout_inputs) FORCE
	@$(stamp)

build/%/reports/timing_placed.txt: build/%/reports/timing_placed.sha
	$(call layout_stage,timing)

# Abstract views of the tile for the top: LEF and one Liberty a corner, each
# corner in a session of its own
mseg_tile_VIEW_STAGE ?= 6_final
view_corners := SS TT FF
mseg_tile_views := build/mseg_tile/mseg_tile.lef $(foreach corner,$(view_corners),build/mseg_tile/mseg_tile_$(corner).lib)

build/mseg_tile/views.sha: build/mseg_tile/$(mseg_tile_VIEW_STAGE).odb flow/views.tcl flow/splice_view.py flow/common.tcl flow/platform.tcl \
    flow/mseg_tile.tcl $(wildcard constraints/mseg_tile/*.sdc) FORCE
	@$(stamp)

$(mseg_tile_views) &: build/mseg_tile/views.sha
	mkdir -p build/mseg_tile/logs
	for corner in $(view_corners); do \
	    LEVEL=mseg_tile VIEW_STAGE=$(mseg_tile_VIEW_STAGE) VIEW_CORNER=$$corner \
	        $(call pnr_run,flow/views.tcl,build/mseg_tile/logs/views_$$corner.log) \
	        || { tail -20 build/mseg_tile/logs/views_$$corner.log; exit 1; }; \
	done

# Tile
synth-tile: build/mseg_tile/1_synth.v
place-tile: build/mseg_tile/3_2_detail_place.odb
timing-tile: build/mseg_tile/reports/timing_placed.txt
views-tile: $(mseg_tile_views)
check-tile: build/mseg_tile/3_2_detail_place.odb
	LEVEL=mseg_tile $(call pnr_run,scripts/check_floorplan.tcl,build/mseg_tile/logs/check_floorplan.log); \
	    status=$$?; grep -E '^(pass|FAIL|check_floorplan|Error)' build/mseg_tile/logs/check_floorplan.log; exit $$status

# Top
synth-top: build/mseg/1_synth.v
place-top: build/mseg/3_2_detail_place.odb
timing-top: build/mseg/reports/timing_placed.txt
check-top: build/mseg/3_2_detail_place.odb build/mseg/3_3_scan_stitch.odb build/mseg_tile/6_final.v
	LEVEL=mseg $(call pnr_run,scripts/check_floorplan.tcl,build/mseg/logs/check_floorplan.log); \
	    status=$$?; grep -E '^(pass|FAIL|check_floorplan|Error)' build/mseg/logs/check_floorplan.log; exit $$status

# Pictures of the placed levels, cut to a palette of 32 colours so that they
# stay small enough to commit
OPENROAD ?= openroad
MAGICK ?= magick
picture_resolution_mseg := 0.25
picture_resolution_mseg_compact := 0.25
picture_resolution_mseg_tile := 0.04

runs/%_placed.png: build/%/3_2_detail_place.odb flow/picture_placed.tcl
	LEVEL=$* PICTURE_DEF=build/$*/3_2_detail_place.def PICTURE=build/$*/placed.png PICTURE_RESOLUTION=$(picture_resolution_$*) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash flow/picture_placed.tcl \
	    > build/$*/logs/picture_placed.log 2>&1 || { tail -20 build/$*/logs/picture_placed.log; exit 1; }
	$(MAGICK) build/$*/placed.png -resize 50% -colors 32 PNG8:$@

picture-top: runs/mseg_placed.png runs/mseg_tile_placed.png

# Compact top: the top's own netlist in an outline of its own
mseg_compact_MACRO_VIEWS = $(mseg_tile_views)

build/mseg_compact/1_synth.v: build/mseg/1_synth.v
	mkdir -p build/mseg_compact
	cp $< $@

place-compact: build/mseg_compact/3_2_detail_place.odb
timing-compact: build/mseg_compact/reports/timing_placed.txt
check-compact: build/mseg_compact/3_2_detail_place.odb build/mseg_compact/3_3_scan_stitch.odb build/mseg_tile/6_final.v
	LEVEL=mseg_compact $(call pnr_run,scripts/check_floorplan.tcl,build/mseg_compact/logs/check_floorplan.log); \
	    status=$$?; grep -E '^(pass|FAIL|check_floorplan|Error)' build/mseg_compact/logs/check_floorplan.log; exit $$status

clean-tile:
	rm -rf build/mseg_tile
clean-top:
	rm -rf build/mseg

# Clock tree, routing, GDS and hand-off views
include flow/backend.mk

# Hand-off constraints that read alone: each mode's constraint files in one,
# with the port reference of the routed layout written in, one file a corner
handoff_sdc = $(foreach mode,func shift,$(foreach corner,SS FF,build/$(1)/handoff/$(1)_$(mode)_$(corner).sdc))
handoff_sdc_inputs = build/$(1)/6_final.odb build/$(1)/6_final.spef flow/handoff_sdc.tcl flow/backend.tcl \
    flow/common.tcl flow/platform.tcl flow/$(1).tcl $($(1)_SETTINGS) $(wildcard constraints/$(1)/*.sdc)
handoff_sdc_run = mkdir -p build/$(1)/logs && LEVEL=$(1) $(call pnr_run,flow/handoff_sdc.tcl,build/$(1)/logs/handoff_sdc.log) \
    || { tail -20 build/$(1)/logs/handoff_sdc.log; exit 1; }

$(call handoff_sdc,mseg_tile) &: $(call handoff_sdc_inputs,mseg_tile)
	$(call handoff_sdc_run,mseg_tile)

$(call handoff_sdc,mseg) &: $(call handoff_sdc_inputs,mseg) $(mseg_MACRO_VIEWS)
	$(call handoff_sdc_run,mseg)

$(call handoff_sdc,mseg_compact) &: $(call handoff_sdc_inputs,mseg_compact) $(mseg_compact_MACRO_VIEWS)
	$(call handoff_sdc_run,mseg_compact)

# Sizing: the top's own cells at each refit lane count (specification, Sizes)
build/lanes/%/1_synth.v: $(mseg_RTL) $(mseg_MACRO_VIEWS) $(SYNTH_SCRIPT) flow/platform.tcl flow/mseg.tcl
	mkdir -p build/lanes/$*
	LEVEL=mseg SYNTH_TOP=mseg SYNTH_RTL="$(mseg_RTL)" SYNTH_SDC=constraints/mseg/func.sdc SYNTH_OUT=build/lanes/$* \
	    SYNTH_PARAMETERS="REFIT_LANES=$*" $(synth_run) > build/lanes/$*/synth.log 2>&1 || { tail -20 build/lanes/$*/synth.log; exit 1; }

sizes-top: build/lanes/1/1_synth.v build/lanes/2/1_synth.v build/lanes/3/1_synth.v
	@for lanes in 1 2 3; do printf 'REFIT_LANES=%s ' $$lanes; grep -m1 -i 'cells' build/lanes/$$lanes/synth_results.txt; done

# The top's cells, registers and area by unit, from a synthesis that keeps the
# module hierarchy, checked against the flat netlist at one refit lane
.PHONY: sizes-units
build/sizes_units/1_synth.v: $(mseg_RTL) $(mseg_MACRO_VIEWS) $(SYNTH_SCRIPT) flow/platform.tcl flow/mseg.tcl
	mkdir -p build/sizes_units
	LEVEL=mseg SYNTH_TOP=mseg SYNTH_RTL="$(mseg_RTL)" SYNTH_SDC=constraints/mseg/func.sdc SYNTH_OUT=build/sizes_units \
	    SYNTH_PARAMETERS="REFIT_LANES=1" SYNTH_KEEP_HIERARCHY=1 $(synth_run) > build/sizes_units/synth.log 2>&1 \
	    || { tail -20 build/sizes_units/synth.log; exit 1; }

sizes-units: build/sizes_units/1_synth.v build/lanes/1/1_synth.v scripts/sizes_by_unit.tcl
	tclsh scripts/sizes_by_unit.tcl build/sizes_units/1_synth.v build/lanes/1/1_synth.v build/sizes_units/units.txt

# Frame time: the count by the specification's schedule, with the case's waits
# for the sampler as built, and one testbench run on the case, by default the
# longest frame that the settings allow
.PHONY: frame-time
FRAME_CASE ?= frame_time
frame_time_dir = build/$(FRAME_CASE)
frame-time: $(mseg_RTL) tb/mseg_tb.sv model/frame_time.py tests/cases/$(FRAME_CASE)/in.hex
	mkdir -p $(frame_time_dir)
	python3 model/frame_time.py > $(frame_time_dir)/model.txt
	python3 model/frame_time.py --case tests/cases/$(FRAME_CASE) --sampler >> $(frame_time_dir)/model.txt
	cat $(frame_time_dir)/model.txt
	$(sim_bench_run) tb/unit/ICGx1_ASAP7_75t_R.sv tb/unit/models/fakeram7_*.v $(mseg_RTL) tb/mseg_tb.sv \
	    +test=workload +case=$(FRAME_CASE) +period_ns=$(FUNC_PERIOD_NS) > $(frame_time_dir)/bench.log 2>&1; \
	    status=$$?; grep -E '^(test|frame|compared|FIGURE|ERROR|BENCH)' $(frame_time_dir)/bench.log; \
	    grep -qx 'BENCH PASS' $(frame_time_dir)/bench.log || status=1; exit $$status

# Power record of a release build
include flow/power_record.mk

# Unit benches
include flow/unit.mk

# Proofs of the top's mutant survivors
include flow/mutants.mk

# Own checks that the sign-off command does not make
include flow/checks.mk

# Functional ECOs on the routed top
include flow/eco.mk

# Whole sign-off: every level from its RTL to GDS, the sign-off command on
# each (tile first, since the tops' runs need the tile's), and the own checks
# of each top, one sign-off run at a time
signoff-top: build/mseg/6_final.gds build/mseg/6_final.def
	$(SIGNOFF) run signoff/mseg.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_runs/top_full

# Outline, pins, supplies, routing layers, keep-outs and abutment of each
# routed level, as the integration notes give them, with the tiles' rows and
# orientations at each top
build/%/layout_facts.txt: build/%/6_final.odb scripts/layout_facts.tcl
	mkdir -p build/$*/logs
	LEVEL=$* $(call pnr_run,scripts/layout_facts.tcl,build/$*/logs/layout_facts.log) \
	    || { tail -20 build/$*/logs/layout_facts.log; exit 1; }

.PHONY: layout-facts
layout-facts: build/mseg_tile/layout_facts.txt build/mseg/layout_facts.txt build/mseg_compact/layout_facts.txt

# Hand-off views (doc/integration.rst), listed with their sizes and checksums
handoff_tile = build/mseg_tile/6_final.gds $(mseg_tile_views) build/mseg_tile/6_final.v build/mseg_tile/6_final.spef \
    $(call handoff_sdc,mseg_tile)
handoff_base = build/mseg/6_final.gds build/mseg/6_final.v build/mseg/6_final.spef $(call handoff_sdc,mseg)
handoff_compact = build/mseg_compact/6_final.gds build/mseg_compact/6_final.v build/mseg_compact/6_final.spef \
    $(call handoff_sdc,mseg_compact)

list_files = for file in $(1); do \
    printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-16) $$file; \
    done > $(2); cat $(2)

# Release 4.1 hands off the tile and both tops, each with its own routed
# views and constraints.
handoff_files = $(handoff_tile) $(handoff_base) $(handoff_compact)

.PHONY: handoff
handoff: $(handoff_files)
	$(call list_files,$(handoff_files),build/handoff.txt)

# Figures of each level's routed layout into runs/signoff.csv, one run a
# level. A release records from the layouts that it then signs off, so the
# release run's layouts must equal these byte for byte.
# The groups that give the recorded figures are the default. The tops' power
# takes the tile's from the tile's whole sign-off report, so the tile's run is
# a whole one.
RECORD_GROUPS ?= size,bench,placement,routing,power,slack,sdc,constrained,exceptions
.PHONY: record
record: build/mseg_tile/6_final.gds build/mseg/6_final.gds build/mseg_compact/6_final.gds
	$(SIGNOFF) run signoff/mseg_tile.toml -j $(SIGNOFF_JOBS) --record --out build/signoff_runs/tile_full
	$(SIGNOFF) run signoff/mseg.toml -j $(SIGNOFF_JOBS) --record --only $(RECORD_GROUPS) --out build/signoff_runs/top_record
	$(SIGNOFF) run signoff/mseg_compact.toml -j $(SIGNOFF_JOBS) --record --only $(RECORD_GROUPS) --out build/signoff_runs/compact_record
	sha256sum build/mseg_tile/6_final.def build/mseg/6_final.def build/mseg_compact/6_final.def > runs/signoff_layouts.sha256

# One sign-off run at a time. The top's own checks run beside the compact
# top's sign-off, once the compact layout stands.
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory gds-compact || status=1; \
	$(MAKE) --no-print-directory -j2 signoff-compact own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-compact || status=1; \
	exit $$status
