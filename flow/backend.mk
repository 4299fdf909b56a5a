# Scan stitching, clock tree, routing, GDS, hand-off views and sign-off of a level

.PHONY: scan-tile cts-tile route-tile final-tile gds-tile views-tile picture-tile \
    check-clock-tile check-pins-tile scan-shift-tile signoff-tile \
    scan-top cts-top route-top final-top gds-top picture-top-routed signoff-top

KLAYOUT ?= klayout
OPENROAD ?= openroad
MAGICK ?= magick
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
# --release for the release bars, --record to add the figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

backend_inputs = flow/backend.tcl $(layout_inputs)

# Scan chains, stitched on the placed level
build/%/3_3_scan_stitch.sha: build/%/3_2_detail_place.odb flow/scan_stitch.tcl $$(layout_inputs) FORCE
	@$(stamp)

build/%/3_3_scan_stitch.odb: build/%/3_3_scan_stitch.sha
	$(call layout_stage,scan_stitch)

# Clock tree and repair behind it
build/%/4_1_cts.sha: build/%/3_3_scan_stitch.odb flow/cts.tcl $$(backend_inputs) FORCE
	@$(stamp)

build/%/4_1_cts.odb: build/%/4_1_cts.sha
	$(call layout_stage,cts)

# Global and detailed routing
build/%/5_2_route.sha: build/%/4_1_cts.odb flow/route.tcl $$(backend_inputs) FORCE
	@$(stamp)

build/%/5_2_route.odb: build/%/5_2_route.sha
	$(call layout_stage,route)

# Fill, final database, DEF, netlist, parasitics, constraints and delays. The
# other files follow the database, which the stage writes first, so make
# reaches the stage through the database alone.
build/%/6_final.sha: build/%/5_2_route.odb flow/finish.tcl $$(backend_inputs) FORCE
	@$(stamp)

build/%/6_final.odb: build/%/6_final.sha
	$(call layout_stage,finish)

build/%/6_final.def build/%/6_final.v build/%/6_final.spef build/%/6_final_func.sdc build/%/6_final_shift.sdc \
    build/%/6_final_shift_SS.sdf build/%/6_final_shift_FF.sdf: build/%/6_final.odb ;

# GDS: the DEF with the cells' own layouts, streamed by KLayout. The top
# takes the tile's GDS, and the kit's SRAMs stay black boxes.
mseg_MACRO_GDS := build/mseg_tile/6_final.gds
mseg_MACRO_LEFS = $(abspath build/mseg_tile/mseg_tile.lef) $(foreach sram,fakeram7_2048x39 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)
mseg_GDS_ARGS = -rd macro_lefs="$(mseg_MACRO_LEFS)" -rd macro_gds="$(mseg_MACRO_GDS)" -rd black_boxes="fakeram7_*"
mseg_compact_MACRO_GDS := $(mseg_MACRO_GDS)
mseg_compact_GDS_ARGS = $(mseg_GDS_ARGS)

build/%/6_final.gds: build/%/6_final.def flow/merge_gds.py flow/platform.tcl flow/$$*.tcl $$($$*_MACRO_GDS)
	LEVEL=$* $(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ $($*_GDS_ARGS) > build/$*/logs/merge_gds.log 2>&1 \
	    || { tail -20 build/$*/logs/merge_gds.log; exit 1; }

# Layout pictures of routed databases, each drawn with its level's settings.
# The highlights are drawn by the GUI alone, so the tool runs with -gui on an
# offscreen display. A palette of 64 colours keeps the files small (at 32 the
# paler unit colours merged), and leaving out the date chunks lets a redraw of
# the same layout give the same file.
layout_pictures := runs/mseg_tile_layout.png runs/mseg_layout.png runs/mseg_compact_layout.png
picture_level_mseg_tile := mseg_tile
picture_level_mseg := mseg
picture_level_mseg_compact := mseg_compact

$(layout_pictures): runs/%_layout.png: build/%/6_final.def flow/picture.tcl flow/platform.tcl \
    flow/$$(picture_level_$$*).tcl flow/$$(picture_level_$$*)_picture.tcl
	mkdir -p build/$*/logs
	LEVEL=$(picture_level_$*) PICTURE_DEF=$< PICTURE=build/$*/layout.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -gui -exit -no_init -no_splash flow/picture.tcl > build/$*/logs/picture.log 2>&1 \
	    || { tail -20 build/$*/logs/picture.log; exit 1; }
	$(MAGICK) build/$*/layout.png -colors 64 -define png:exclude-chunks=date,time PNG8:$@

# Tile
scan-tile: build/mseg_tile/3_3_scan_stitch.odb
cts-tile: build/mseg_tile/4_1_cts.odb
route-tile: build/mseg_tile/5_2_route.odb
final-tile: build/mseg_tile/6_final.odb
gds-tile: build/mseg_tile/6_final.gds

# LEF and Liberty come from the views rule with mseg_tile_VIEW_STAGE=6_final.
views-tile: build/mseg_tile/6_final.gds build/mseg_tile/6_final.v build/mseg_tile/6_final.spef \
    build/mseg_tile/6_final_func.sdc build/mseg_tile/6_final_shift.sdc

picture-tile: runs/mseg_tile_layout.png

# Own checks of the routed tile
check-clock-tile: build/mseg_tile/6_final.def
	LEVEL=mseg_tile CLOCK_DEF=$< $(call pnr_run,scripts/check_clock.tcl,build/mseg_tile/logs/check_clock.log); \
	    status=$$?; grep -E '^(pass|FAIL|check_clock|Error)' build/mseg_tile/logs/check_clock.log; exit $$status

# The LEF of the routed tile, not of the placed one that the views rule makes
# by default
check-pins-tile:
	$(MAKE) views-tile mseg_tile_VIEW_STAGE=6_final
	tclsh scripts/check_pins.tcl build/mseg_tile/mseg_tile.lef

scan_shift_dir = build/mseg_tile/scan_shift
scan-shift-tile: build/mseg_tile/6_final.v build/mseg_tile/6_final_shift_SS.sdf build/mseg_tile/6_final_shift_FF.sdf
	$(scan_shift_run) build/mseg_tile $(scan_shift_dir)

# Whole sign-off of the routed tile, then the checks that it leaves to us. Every
# step runs, and the target fails if any of them failed.
signoff-tile: build/mseg_tile/6_final.gds build/mseg_tile/6_final.def
	status=0; \
	$(SIGNOFF) run signoff/mseg_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_runs/tile_full || status=1; \
	$(MAKE) check-clock-tile scan-shift-tile check-pins-tile || status=1; \
	exit $$status

# Top
scan-top: build/mseg/3_3_scan_stitch.odb
cts-top: build/mseg/4_1_cts.odb
route-top: build/mseg/5_2_route.odb
final-top: build/mseg/6_final.odb
gds-top: build/mseg/6_final.gds

picture-top-routed: runs/mseg_layout.png

# Compact top
.PHONY: scan-compact cts-compact route-compact final-compact gds-compact picture-compact signoff-compact
scan-compact: build/mseg_compact/3_3_scan_stitch.odb
cts-compact: build/mseg_compact/4_1_cts.odb
route-compact: build/mseg_compact/5_2_route.odb
final-compact: build/mseg_compact/6_final.odb
gds-compact: build/mseg_compact/6_final.gds
picture-compact: runs/mseg_compact_layout.png

signoff-compact: build/mseg_compact/6_final.gds build/mseg_compact/6_final.def
	$(SIGNOFF) run signoff/mseg_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_runs/compact_full
