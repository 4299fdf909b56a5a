# Functional ECO on the routed top
# A change to a frozen release goes in as a patch to its RTL, model, cases and
# bench. Make applies the patch to a copy of the sources, synthesizes the copy,
# plans the logic that the routed top lacks and builds it on that database:
#
#     make eco ECO_PATCH=eco/NAME.patch [ECO_NAME=NAME] [ECO_START=build/mseg]
#
# ECO_START is the folder of the routed top that the ECO starts from, which
# make builds from the committed sources. The ECO's sign-off configuration,
# with its [frozen] table and goals, is ECO_CONFIG. ECO_STAGE chooses how:
# cells adds new cells around the locked layout (release 1.1), and metal
# builds the logic from the base's spare cells and changes wires alone
# (release 3.1). make eco-metal is make eco with ECO_STAGE=metal.

.PHONY: eco-sources synth-eco eco eco-metal gds-eco signoff-eco

ECO_NAME ?= eco
ECO_START ?= build/mseg
ECO_STAGE ?= cells
ECO_CONFIG ?= signoff/mseg_$(ECO_NAME).toml
eco_dir := build/$(ECO_NAME)
eco_build := build/mseg_$(ECO_NAME)

eco_patch_given = $(if $(ECO_PATCH),,$(error ECO_PATCH names no patch: an ECO needs one, e.g. ECO_PATCH=eco/NAME.patch))

# The patched copy holds every file of rtl/, tb/, model/ and tests/.
eco_inputs := $(shell find rtl tb model tests -type f 2> /dev/null | sort)
eco_RTL := $(patsubst rtl/%,$(eco_dir)/rtl/%,$(mseg_RTL))
eco_copies := $(patsubst %,$(eco_dir)/%,$(eco_inputs))

$(eco_dir)/sources.sha: $(ECO_PATCH) $(eco_inputs) FORCE
	@$(eco_patch_given)
	@$(stamp)

$(eco_dir)/applied: $(eco_dir)/sources.sha
	rm -rf $(eco_dir)/rtl $(eco_dir)/tb $(eco_dir)/model $(eco_dir)/tests
	mkdir -p $(eco_dir)
	cp -r rtl tb model tests $(eco_dir)/
	patch -p1 -s --no-backup-if-mismatch -d $(eco_dir) < $(ECO_PATCH)
	touch $@

$(eco_copies): $(eco_dir)/applied ;

eco-sources: $(eco_dir)/applied

# Synthesis of the patched RTL, with the release's script and settings
$(eco_build)/1_synth.sha: $(eco_RTL) $(mseg_MACRO_VIEWS) $(SYNTH_SCRIPT) flow/platform.tcl flow/mseg.tcl \
    $(wildcard constraints/mseg/*.sdc) FORCE
	@$(stamp)

$(eco_build)/1_synth.v: $(eco_build)/1_synth.sha
	mkdir -p $(eco_build)/logs
	LEVEL=mseg SYNTH_TOP=mseg SYNTH_RTL="$(eco_RTL)" SYNTH_SDC=constraints/mseg/func.sdc SYNTH_OUT=$(eco_build) \
	    $(synth_run) > $(eco_build)/logs/synth.log 2>&1 || { tail -20 $(eco_build)/logs/synth.log; exit 1; }

synth-eco: $(eco_build)/1_synth.v

# The plan: registers that the patch adds or changes, and the cells of their
# cones that the routed release lacks. Pin directions come from the LEF views
# and cell functions from the slow corner's Liberty.
eco_lef_views = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach sram,fakeram7_2048x39 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef) \
    build/mseg_tile/mseg_tile.lef
eco_liberty_views = $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

$(eco_build)/eco_plan.sha: $(ECO_START)/1_synth.v $(eco_build)/1_synth.v $(ECO_START)/6_final.v flow/eco_cones.py \
    $(mseg_tile_views) FORCE
	@$(stamp)

$(eco_build)/eco_plan.tcl $(eco_build)/eco_plan.json &: $(eco_build)/eco_plan.sha
	python3 flow/eco_cones.py $(ECO_START)/1_synth.v $(eco_build)/1_synth.v $(ECO_START)/6_final.v \
	    $(eco_lef_views) $(eco_liberty_views) --prefix $(ECO_NAME)_ --plan $(eco_build)/eco_plan.tcl \
	    --json $(eco_build)/eco_plan.json --report $(eco_build)/eco_cones.txt

ifeq ($(ECO_STAGE),metal)
# The metal stage (flow/eco_metal.sh): the plan's logic on free spare cells
# of the base, and only the wires that their pins need, routed with every
# other wire held
#
# 1. eco_spares.py maps the new logic onto the spares and writes the pin
#    edits and the spares' table.
# 2. Each round prunes the shapes that served the pins that nets lose, on
#    the ECO's masks only (a net wholly on M2 and M3 is routed again in full
#    instead), routes the new nets and the taps of the nets that gain pins in
#    a scratch session, joins their wiring into the base's DEF and checks the
#    design rules. A marker beside a used spare, or a spare pin that held
#    metal shuts in, leaves that spare free in a new mapping, and a marker
#    beside a pruned net sends it to be routed in full in the next round.
# 3. OpenROAD extracts the final DEF as sign-off does, and the final session
#    writes the database's hand-off files and times the ECO's paths. A miss
#    maps the logic again with the arrivals of the nets that it reads, at
#    most ECO_TIMING_ROUNDS times. eco_compare.py then checks the layout's
#    netlist against the patched synthesis ahead of sign-off's proofs.
#
# The new wires keep to ECO_BOTTOM_LAYER to ECO_TOP_LAYER, which leaves every
# mask above as the base has it.
ECO_BOTTOM_LAYER ?= M2
ECO_TOP_LAYER ?= M3
ECO_ROUNDS ?= 4
ECO_TIMING_ROUNDS ?= 3

# A join file (eco/NAME.join) rewrites the plan so that each changed register
# keeps its old data net and gains one early term (flow/eco_join.py).
ECO_JOIN ?= $(wildcard eco/$(ECO_NAME).join)
eco_metal_plan = $(if $(ECO_JOIN),$(eco_build)/eco_joined.json,$(eco_build)/eco_plan.json)

$(eco_build)/eco_joined.json: $(eco_build)/eco_plan.json $(ECO_START)/6_final.v $(ECO_JOIN) flow/eco_join.py
	python3 flow/eco_join.py $(eco_build)/eco_plan.json $(ECO_START)/6_final.v $(ECO_JOIN) --bypass-buffers --out $@ \
	    --report $(eco_build)/eco_join.txt

eco_metal_views = $(eco_lef_views) $(eco_liberty_views)
# The final parasitics come from OpenROAD's extraction with sign-off's
# settings, since the layout tool's own read 36 ps of slack away on ECO 2.
eco_extract_command = $(OPENROAD) -exit -no_init -no_splash -threads $(ECO_THREADS)

$(eco_build)/6_final.sha: $(eco_metal_plan) $(ECO_START)/6_final.def flow/eco_metal.sh flow/eco_spares.py \
    flow/eco_splice.py flow/eco_compare.py flow/eco_metal.tcl flow/eco_final.tcl flow/eco_extract.tcl flow/backend.tcl flow/common.tcl \
    flow/platform.tcl flow/mseg.tcl $(wildcard constraints/mseg/*.sdc) FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS) threads $(ECO_THREADS) layers $(ECO_BOTTOM_LAYER) $(ECO_TOP_LAYER) rounds $(ECO_ROUNDS) $(ECO_TIMING_ROUNDS)" \
	    $(filter-out FORCE,$^)

$(eco_build)/6_final.odb: $(eco_build)/6_final.sha
	ECO_BUILD=$(eco_build) ECO_START=$(ECO_START) ECO_PLAN=$(eco_metal_plan) ECO_LEFS="$(eco_lef_views)" \
	    ECO_VIEWS="$(eco_metal_views)" \
	    ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_ROUNDS=$(ECO_ROUNDS) \
	    ECO_TIMING_ROUNDS=$(ECO_TIMING_ROUNDS) ECO_PNR="$(eco_pnr_command)" ECO_EXTRACT="$(eco_extract_command)" \
	    flow/eco_metal.sh

else
# The ECO stage: the plan's cells on the routed release, placed, routed and
# filled around its locked cells, with the release's final outputs
$(eco_build)/6_final.sha: $(eco_build)/eco_plan.tcl $(ECO_START)/6_final.odb flow/eco.tcl flow/backend.tcl \
    flow/common.tcl flow/platform.tcl flow/mseg.tcl $(wildcard constraints/mseg/*.sdc) FORCE
	@$(stamp)

$(eco_build)/6_final.odb: $(eco_build)/6_final.sha
	mkdir -p $(eco_build)/logs
	LEVEL=mseg LEVEL_BUILD=$(eco_build) ECO_START=$(ECO_START) ECO_PLAN=$(eco_build)/eco_plan.tcl \
	    $(call pnr_run,flow/eco.tcl,$(eco_build)/logs/eco.log) || { tail -30 $(eco_build)/logs/eco.log; exit 1; }
endif

$(eco_build)/6_final.def $(eco_build)/6_final.v $(eco_build)/6_final.spef $(eco_build)/6_final_func.sdc \
    $(eco_build)/6_final_shift.sdc $(eco_build)/6_final_shift_SS.sdf $(eco_build)/6_final_shift_FF.sdf: \
    $(eco_build)/6_final.odb ;

$(eco_build)/6_final.gds: $(eco_build)/6_final.def flow/merge_gds.py flow/platform.tcl flow/mseg.tcl $(mseg_MACRO_GDS)
	LEVEL=mseg $(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ $(mseg_GDS_ARGS) \
	    > $(eco_build)/logs/merge_gds.log 2>&1 || { tail -20 $(eco_build)/logs/merge_gds.log; exit 1; }

eco: $(eco_build)/6_final.odb
gds-eco: $(eco_build)/6_final.gds

eco-metal:
	$(MAKE) eco ECO_STAGE=metal

# Sign-off of the ECO layout, which reads the tile's run as the top's does
signoff-eco: $(eco_build)/6_final.gds $(eco_build)/6_final.def $(eco_build)/1_synth.v $(eco_dir)/applied
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_runs/$(ECO_NAME)_full
