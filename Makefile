# Care-area rasterizer build

DESIGN := care_raster

# Every stage runs at one thread count, because placement and routing repeat exactly only at a
# fixed count, and the stage stamps hold the command line
FLOW_THREADS := 8
ifneq ($(origin THREADS),undefined)
ifneq ($(THREADS),$(FLOW_THREADS))
$(error THREADS=$(THREADS): the flow runs at $(FLOW_THREADS) threads only)
endif
endif
override THREADS := $(FLOW_THREADS)
BASE_DIR := build/$(DESIGN)
RESULT_DIR := $(BASE_DIR)
PLATFORM_DIR := build/platform/asap7
KIT_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TMPDIR := /tmp

export THREADS RESULT_DIR PLATFORM_DIR RTL_FILES TMPDIR

STAGE := flow/run_stage.sh
PYTHON_EXE ?= python3
OPENROAD := openroad -exit -no_init -threads $(THREADS)
SETTINGS := flow/settings.tcl flow/load.tcl
PLATFORM_STAMP := $(BASE_DIR)/stamps/platform.sha256
CONSTRAINTS := constraints/care_raster.sdc constraints/care_raster_func.sdc constraints/care_raster_shift.sdc \
	constraints/care_raster_1200_func.sdc constraints/care_raster_1200_shift.sdc constraints/care_raster_flow.sdc \
	/opt/signoff/sdc.tcl

.PHONY: all platform synth floorplan scan spares place check-floorplan check-floorplan-selftest \
	test-withdrawn-macro clean-flow

all: place

# Run-time platform copy without the withdrawn RAM
platform:
	@$(STAGE) platform $(PLATFORM_DIR)/lef flow/setup_platform.sh $(KIT_DIR) -- \
		flow/setup_platform.sh $(PLATFORM_DIR)

synth: platform
	@$(STAGE) 1_synth $(RESULT_DIR)/1_synth.v $(RTL_FILES) flow/synth.tcl $(SETTINGS) $(PLATFORM_STAMP) -- \
		yosys -c flow/synth.tcl
	@grep -E "^ +[0-9]+ .* cells$$|Chip area" $(RESULT_DIR)/reports/1_synth_stat.txt

floorplan: synth
	@$(STAGE) 2_floorplan $(RESULT_DIR)/2_floorplan.odb $(RESULT_DIR)/1_synth.v flow/floorplan.tcl flow/pdn.tcl \
		$(SETTINGS) $(PLATFORM_STAMP) -- $(OPENROAD) flow/floorplan.tcl
	@grep -E "floorplan: +(standard|scan|macros|core|utilization)" $(RESULT_DIR)/logs/2_floorplan.log

scan: floorplan
	@$(STAGE) 3_scan $(RESULT_DIR)/3_scan.odb $(RESULT_DIR)/2_floorplan.odb flow/scan.tcl $(SETTINGS) -- \
		$(OPENROAD) flow/scan.tcl
	@grep "scan: " $(RESULT_DIR)/logs/3_scan.log

spares: scan
	@$(STAGE) 3_spares $(RESULT_DIR)/3_spares.odb $(RESULT_DIR)/3_scan.odb flow/spares.tcl flow/pass_bands.tcl $(SETTINGS) -- \
		$(OPENROAD) flow/spares.tcl
	@grep "spares: .*groups" $(RESULT_DIR)/logs/3_spares.log

place: spares
	@$(STAGE) 4_place $(RESULT_DIR)/4_place.odb $(RESULT_DIR)/3_spares.odb flow/place.tcl flow/stitch.tcl flow/pass_bands.tcl flow/layout_boxes.tcl \
		$(CONSTRAINTS) $(SETTINGS) -- \
		$(OPENROAD) flow/place.tcl
	@for mode in func shift; do \
		MODE=$$mode $(STAGE) 4_place_timing_$$mode $(RESULT_DIR)/reports/4_place_timing_$$mode.txt \
			$(RESULT_DIR)/4_place.odb flow/report_timing.tcl $(CONSTRAINTS) $(SETTINGS) -- \
			env MODE=$$mode $(OPENROAD) flow/report_timing.tcl || exit 1; \
	done
	@$(STAGE) 4_place_image $(RESULT_DIR)/reports/4_place.png $(RESULT_DIR)/reports/4_place_boxes.txt flow/layout_image.py -- \
		klayout -b -r flow/layout_image.py -rd box_file=$(RESULT_DIR)/reports/4_place_boxes.txt \
		-rd png_file=$(RESULT_DIR)/reports/4_place.png -rd width=1600 -rd height=1000
	@cat $(RESULT_DIR)/reports/4_place_summary_func.txt $(RESULT_DIR)/reports/4_place_summary_shift.txt

# Setup path families within 5% of the core period, at placement
.PHONY: path-families pass-hop
path-families: place
	STAGE=4_place $(OPENROAD) flow/path_families.tcl
	@cat $(RESULT_DIR)/reports/4_place_path_families.txt

# Floorplan and scan targets on the placed database
check-floorplan: place
	$(OPENROAD) flow/check_floorplan.tcl

check-floorplan-selftest: place
	tests/check_floorplan_selftest.sh

test-withdrawn-macro: synth
	tests/withdrawn_macro.sh

# Scan shift simulation on the final netlist, or the placed one until routing exists
.PHONY: scan-shift scan-shift-selftest
scan-shift:
	tests/scan_shift.sh

scan-shift-selftest:
	tests/scan_shift_selftest.sh

clean-flow:
	rm -rf $(RESULT_DIR) $(PLATFORM_DIR)

# Continuous integration: lock and design of both grades, bench with coverage and mutants once (both
# grades share it), the flow through placement, early sign-off of the 1.2 GHz grade, own checks
.PHONY: ci ci-bench ci-design ci-early random-start random-start-selftest four-state four-state-selftest vt-mix vt-mix-selftest

# The 1.2 GHz grade, which the flow implements, and the specification's 1.06 GHz grade, both on one database
SIGNOFF_CONFIG := signoff/$(DESIGN)_1200.toml
SIGNOFF_CONFIG_1060 := signoff/$(DESIGN).toml

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench

ci-design:
	signoff run $(SIGNOFF_CONFIG_1060) --only lock,design --out build/signoff/ci_design_1060

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULT_DIR)/4_place.odb --out build/signoff/ci_early

random-start:
	tests/random_start.sh -j $(THREADS) build/random_start

# The check must fail on a bench copy that never resets the ring
random-start-selftest:
	tests/random_start_selftest.sh -j $(THREADS) build/random_start/selftest

four-state: synth
	tests/four_state.sh $(RESULT_DIR)/1_synth.v build/four_state

# The check must fail when the ring domain never sees its reset
four-state-selftest: synth
	! tests/four_state.sh $(RESULT_DIR)/1_synth.v build/four_state_selftest +skip_ring_reset

vt-mix: place
	VT_MIX_ODB=$(RESULT_DIR)/4_place.odb $(OPENROAD) tests/vt_mix.tcl

# The check must fail on a copy with most cells swapped to SLVT
vt-mix-selftest: place
	mkdir -p build/vt_mix_selftest
	VT_MIX_ODB=$(RESULT_DIR)/4_place.odb VT_MIX_BAD_ODB=build/vt_mix_selftest/bad.odb $(OPENROAD) tests/vt_mix_selftest.tcl
	! VT_MIX_ODB=build/vt_mix_selftest/bad.odb $(OPENROAD) tests/vt_mix.tcl

# The function checks and the flow share no file, so they run side by side
.PHONY: ci-function ci-flow
ci:
	@$(MAKE) -j2 ci-function ci-flow
	@echo "ci: all checks passed"

ci-function:
	$(MAKE) ci-bench
	$(MAKE) ci-design
	$(MAKE) random-start
	$(MAKE) random-start-selftest
	$(MAKE) lef-compare-selftest

# The checks on the placed database write separate folders, so they run four at a time
ci-flow:
	$(MAKE) place
	$(MAKE) -j4 ci-early check-floorplan check-floorplan-selftest test-withdrawn-macro \
		four-state four-state-selftest vt-mix vt-mix-selftest

# Clock tree, routing, fill and hand-off views
HANDOFF_DIR ?= build/handoff/2.2
RELEASE ?= 2.2
SIGNOFF_DIR ?= build/signoff/$(DESIGN)_1200
SIGNOFF_DIR_1060 ?= build/signoff/$(DESIGN)
export HANDOFF_DIR
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CUT_LAYERS := 21/0 25/0 35/0 45/0 55/0 65/0 75/0 85/0

.PHONY: cts route final netlist views views-withdrawn-selftest eco power-sources signoff signoff-1060

# Timing of both modes, picture and Vt mix of a stage, with the parasitics in $(2) if given
define stage_reports
	@for mode in func shift; do \
		$(STAGE) $(1)_timing_$$mode $(RESULT_DIR)/reports/$(1)_summary_$$mode.txt \
			$(RESULT_DIR)/$(1).odb $(2) flow/report_stage.tcl flow/clock_tree.tcl $(CONSTRAINTS) $(SETTINGS) -- \
			env MODE=$$mode STAGE=$(1) $(if $(2),SPEF=$(2)) $(OPENROAD) flow/report_stage.tcl || exit 1; \
	done
	@$(STAGE) $(1)_image $(RESULT_DIR)/reports/$(1).png $(RESULT_DIR)/reports/$(1)_boxes.txt flow/layout_image.py -- \
		klayout -b -r flow/layout_image.py -rd box_file=$(RESULT_DIR)/reports/$(1)_boxes.txt \
		-rd png_file=$(RESULT_DIR)/reports/$(1).png -rd width=1600 -rd height=1000
	@$(STAGE) $(1)_vt_mix $(RESULT_DIR)/reports/$(1)_vt_mix.txt $(RESULT_DIR)/$(1).odb tests/vt_mix.tcl -- \
		sh -c 'VT_MIX_ODB=$(RESULT_DIR)/$(1).odb openroad -exit -no_init tests/vt_mix.tcl > $(RESULT_DIR)/reports/$(1)_vt_mix.txt'
	@$(STAGE) $(1)_hold_buffers $(RESULT_DIR)/reports/$(1)_hold_buffers.txt $(RESULT_DIR)/$(1).odb flow/report_hold_buffers.tcl -- \
		env ODB=$(RESULT_DIR)/$(1).odb REPORT=$(RESULT_DIR)/reports/$(1)_hold_buffers.txt openroad -exit -no_init flow/report_hold_buffers.tcl
	@cat $(RESULT_DIR)/reports/$(1)_summary_func.txt $(RESULT_DIR)/reports/$(1)_summary_shift.txt \
		$(RESULT_DIR)/reports/$(1)_vt_mix.txt $(RESULT_DIR)/reports/$(1)_hold_buffers.txt
endef

cts: place
	@$(STAGE) 5_cts $(RESULT_DIR)/5_cts.odb $(RESULT_DIR)/4_place.odb flow/cts.tcl flow/clock_tree.tcl flow/layout_boxes.tcl \
		$(CONSTRAINTS) $(SETTINGS) -- $(OPENROAD) flow/cts.tcl
	$(call stage_reports,5_cts)

route: cts
	@$(STAGE) 5_route $(RESULT_DIR)/5_route.odb $(RESULT_DIR)/5_cts.odb flow/route.tcl flow/layout_boxes.tcl \
		$(CONSTRAINTS) $(SETTINGS) -- $(OPENROAD) flow/route.tcl
	@$(STAGE) 5_route_spef $(RESULT_DIR)/5_route.spef $(RESULT_DIR)/5_route.odb flow/extract.tcl $(SETTINGS) -- \
		env STAGE=5_route $(OPENROAD) flow/extract.tcl
	$(call stage_reports,5_route,$(RESULT_DIR)/5_route.spef)

# The second, third and fourth ECO rounds each repair the round before's extracted result in a folder of
# their own, where that result stands as the routed stage: a hold buffer in front of one load
# speeds the driver's other loads, and only the extraction after routing shows their hold
ECO_ROUND := mkdir -p $(RESULT_DIR)/eco2 && ln -sf ../5_eco.odb $(RESULT_DIR)/eco2/5_route.odb && \
	ln -sf ../5_eco.spef $(RESULT_DIR)/eco2/5_route.spef && RESULT_DIR=$(RESULT_DIR)/eco2 $(OPENROAD) flow/eco.tcl && \
	cp $(RESULT_DIR)/eco2/5_eco.odb $(RESULT_DIR)/5_eco2.odb
ECO_ROUND3 := mkdir -p $(RESULT_DIR)/eco3 && ln -sf ../5_eco2.odb $(RESULT_DIR)/eco3/5_route.odb && \
	ln -sf ../eco2/5_eco.spef $(RESULT_DIR)/eco3/5_route.spef && RESULT_DIR=$(RESULT_DIR)/eco3 $(OPENROAD) flow/eco.tcl && \
	cp $(RESULT_DIR)/eco3/5_eco.odb $(RESULT_DIR)/5_eco3.odb
ECO_ROUND4 := mkdir -p $(RESULT_DIR)/eco4 && ln -sf ../5_eco3.odb $(RESULT_DIR)/eco4/5_route.odb && \
	ln -sf ../eco3/5_eco.spef $(RESULT_DIR)/eco4/5_route.spef && RESULT_DIR=$(RESULT_DIR)/eco4 $(OPENROAD) flow/eco.tcl && \
	cp $(RESULT_DIR)/eco4/5_eco.odb $(RESULT_DIR)/5_eco4.odb

final: route
	@$(MAKE) --no-print-directory final-stages

# Timing ECO, fill, GDS, parasitics and reports of the result folder
.PHONY: final-stages
final-stages:
	@$(STAGE) 5_eco $(RESULT_DIR)/5_eco.odb $(RESULT_DIR)/5_route.odb $(RESULT_DIR)/5_route.spef flow/eco.tcl \
		flow/eco_report.tcl flow/extract.tcl $(CONSTRAINTS) $(SETTINGS) -- $(OPENROAD) flow/eco.tcl
	@cat $(RESULT_DIR)/reports/5_eco_summary.txt
	@$(STAGE) 5_eco2 $(RESULT_DIR)/5_eco2.odb $(RESULT_DIR)/5_eco.odb $(RESULT_DIR)/5_eco.spef \
		flow/eco.tcl flow/eco_report.tcl flow/extract.tcl $(CONSTRAINTS) $(SETTINGS) -- \
		sh -c '$(ECO_ROUND)'
	@cat $(RESULT_DIR)/eco2/reports/5_eco_summary.txt
	@$(STAGE) 5_eco3 $(RESULT_DIR)/5_eco3.odb $(RESULT_DIR)/5_eco2.odb $(RESULT_DIR)/eco2/5_eco.spef \
		flow/eco.tcl flow/eco_report.tcl flow/extract.tcl $(CONSTRAINTS) $(SETTINGS) -- \
		sh -c '$(ECO_ROUND3)'
	@cat $(RESULT_DIR)/eco3/reports/5_eco_summary.txt
	@$(STAGE) 5_eco4 $(RESULT_DIR)/5_eco4.odb $(RESULT_DIR)/5_eco3.odb $(RESULT_DIR)/eco3/5_eco.spef \
		flow/eco.tcl flow/eco_report.tcl flow/extract.tcl $(CONSTRAINTS) $(SETTINGS) -- \
		sh -c '$(ECO_ROUND4)'
	@cat $(RESULT_DIR)/eco4/reports/5_eco_summary.txt
	@$(MAKE) --no-print-directory fill-stages

# Fill, GDS, parasitics and reports of the result folder's 5_eco4.odb
.PHONY: fill-stages
fill-stages:
	@$(STAGE) 6_final $(RESULT_DIR)/6_final.def $(RESULT_DIR)/5_eco4.odb flow/final.tcl flow/layout_boxes.tcl $(SETTINGS) -- \
		$(OPENROAD) flow/final.tcl
	@$(STAGE) 6_final_gds $(RESULT_DIR)/6_final.gds $(RESULT_DIR)/6_final.def flow/stream_gds.py $(PLATFORM_STAMP) -- \
		klayout -zz -r flow/stream_gds.py -rd design_name=$(DESIGN) -rd def_file=$(RESULT_DIR)/6_final.def \
		-rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(abspath $(GDS_LEFS))" -rd gds_files="$(CELL_GDS)" \
		-rd black_box_cells="fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64" \
		-rd required_via_layers="$(CUT_LAYERS)" -rd out_file=$(RESULT_DIR)/6_final.gds
	@$(STAGE) 6_final_routed_image $(RESULT_DIR)/reports/6_final_routed.png $(RESULT_DIR)/6_final.gds flow/routed_image.py -- \
		$(PYTHON_EXE) flow/routed_image.py $(RESULT_DIR)/6_final.gds $(RESULT_DIR)/reports/6_final_routed.png
	@$(STAGE) 6_final_spef $(RESULT_DIR)/6_final.spef $(RESULT_DIR)/6_final.def flow/extract.tcl $(SETTINGS) -- \
		env STAGE=6_final $(OPENROAD) flow/extract.tcl
	$(call stage_reports,6_final,$(RESULT_DIR)/6_final.spef)

VIEW_CHECK := python3 flow/views_check.py --log-dir $(RESULT_DIR)/logs/views_check
VIEW_READ := flow/views_read.tcl flow/views_check.py

# Final netlist with and without supply pins, each linked again by the timer
netlist: final
	@$(MAKE) --no-print-directory netlist-stages

.PHONY: netlist-stages
netlist-stages:
	@$(STAGE) 6_final_netlist $(RESULT_DIR)/6_final_pg.v $(RESULT_DIR)/6_final.odb flow/views_netlist.tcl \
		flow/views_read.tcl flow/views_check.py $(SETTINGS) -- sh -c '$(OPENROAD) flow/views_netlist.tcl && \
		$(VIEW_CHECK) netlist $(RESULT_DIR)/6_final.v && $(VIEW_CHECK) netlist $(RESULT_DIR)/6_final_pg.v'

# Hand-off set from the final database and the sign-off run, each view read back by the tool that uses it
HANDOFF_NETLIST := $(HANDOFF_DIR)/$(DESIGN).v

# The views come from the signed-off database as it stands: a stage that would run again stops them
views:
	@echo "views: checking that every stage of $(RESULT_DIR) is up to date"
	@STAGE_CHECK_ONLY=1 $(MAKE) --no-print-directory $(VIEWS_SOURCE) RESULT_DIR=$(BASE_DIR) > $(dir $(RESULT_DIR))views_check_$(notdir $(RESULT_DIR)).log 2>&1 || \
		{ cat $(dir $(RESULT_DIR))views_check_$(notdir $(RESULT_DIR)).log; echo "views: $(RESULT_DIR) is not up to date, run make signoff first"; exit 1; }
	@$(MAKE) --no-print-directory views-stages

VIEWS_SOURCE ?= netlist

.PHONY: views-stages
views-stages:
	@mkdir -p $(HANDOFF_DIR)
	@$(STAGE) views_netlist $(HANDOFF_DIR)/$(DESIGN)_pg.v $(RESULT_DIR)/6_final.v $(RESULT_DIR)/6_final_pg.v -- \
		sh -c 'cp $(RESULT_DIR)/6_final.v $(HANDOFF_NETLIST) && cp $(RESULT_DIR)/6_final_pg.v $(HANDOFF_DIR)/$(DESIGN)_pg.v'
	@$(STAGE) views_lef $(HANDOFF_DIR)/$(DESIGN)_pins.rst $(RESULT_DIR)/6_final.odb $(RESULT_DIR)/6_final.def \
		$(RESULT_DIR)/6_final.v flow/views.tcl flow/views_pin_table.py $(VIEW_READ) $(SETTINGS) -- \
		sh -c '$(OPENROAD) flow/views.tcl && \
		$(VIEW_CHECK) lef $(HANDOFF_DIR)/$(DESIGN).lef --netlist $(HANDOFF_NETLIST) --def $(RESULT_DIR)/6_final.def && \
		python3 flow/views_pin_table.py $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_pins.rst'
	@for corner in SS TT FF; do \
		$(STAGE) views_lib_$$corner $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib $(RESULT_DIR)/6_final.v $(RESULT_DIR)/6_final.spef \
			flow/views_lib.tcl $(VIEW_READ) $(CONSTRAINTS) $(SETTINGS) -- sh -c "env CORNER=$$corner $(OPENROAD) flow/views_lib.tcl && \
			$(VIEW_CHECK) liberty $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib --netlist $(HANDOFF_NETLIST)" || exit 1; \
	done
	@$(VIEW_CHECK) corners $(HANDOFF_DIR)/$(DESIGN)_SS.lib --faster $(HANDOFF_DIR)/$(DESIGN)_TT.lib $(HANDOFF_DIR)/$(DESIGN)_FF.lib
	@$(STAGE) views_spef $(HANDOFF_DIR)/$(DESIGN).spef $(RESULT_DIR)/6_final.spef $(HANDOFF_NETLIST) $(VIEW_READ) $(SETTINGS) -- \
		sh -c 'cp $(RESULT_DIR)/6_final.spef $(HANDOFF_DIR)/$(DESIGN).spef.new && \
		$(VIEW_CHECK) spef $(HANDOFF_DIR)/$(DESIGN).spef.new --netlist $(HANDOFF_NETLIST) && \
		mv $(HANDOFF_DIR)/$(DESIGN).spef.new $(HANDOFF_DIR)/$(DESIGN).spef'
	@for sdc in $(DESIGN)_1200_func $(DESIGN)_1200_shift $(DESIGN)_func $(DESIGN)_shift; do \
		$(STAGE) views_sdc_$${sdc#$(DESIGN)_} $(HANDOFF_DIR)/$$sdc.sdc $(RESULT_DIR)/6_final.v $(RESULT_DIR)/6_final.spef \
			flow/views_sdc.tcl $(VIEW_READ) $(CONSTRAINTS) $(SETTINGS) -- sh -c "env SDC_NAME=$$sdc $(OPENROAD) flow/views_sdc.tcl && \
			$(VIEW_CHECK) sdc $(HANDOFF_DIR)/$$sdc.sdc --netlist $(HANDOFF_NETLIST) --spef $(RESULT_DIR)/6_final.spef" \
			|| exit 1; \
	done
	@$(STAGE) views_gds $(HANDOFF_DIR)/$(DESIGN).gds $(RESULT_DIR)/6_final.gds $(RESULT_DIR)/6_final.def flow/views_gds.py \
		flow/views_check.py -- sh -c 'cp $(RESULT_DIR)/6_final.gds $(HANDOFF_DIR)/$(DESIGN).gds.new && \
		$(VIEW_CHECK) gds $(HANDOFF_DIR)/$(DESIGN).gds.new --def $(RESULT_DIR)/6_final.def && \
		mv $(HANDOFF_DIR)/$(DESIGN).gds.new $(HANDOFF_DIR)/$(DESIGN).gds'
	@$(STAGE) views_spares $(HANDOFF_DIR)/$(DESIGN)_spares.csv $(RESULT_DIR)/6_final.odb flow/views_spares.tcl -- \
		env ODB=$(RESULT_DIR)/6_final.odb OUT=$(HANDOFF_DIR)/$(DESIGN)_spares.csv $(OPENROAD) flow/views_spares.tcl
	@$(STAGE) views_platform $(HANDOFF_DIR)/setup_platform.sh flow/setup_platform.sh -- \
		cp flow/setup_platform.sh $(HANDOFF_DIR)/setup_platform.sh
	@echo "views: copying the sign-off reports from $(SIGNOFF_DIR) and $(SIGNOFF_DIR_1060)"
	@python3 flow/views_signoff.py $(SIGNOFF_CONFIG) $(SIGNOFF_DIR) $(HANDOFF_DIR) $(RESULT_DIR)/6_final.odb $(DESIGN)_1200
	@python3 flow/views_signoff.py $(SIGNOFF_CONFIG_1060) $(SIGNOFF_DIR_1060) $(HANDOFF_DIR) $(RESULT_DIR)/6_final.odb $(DESIGN)
	@python3 flow/views_manifest.py $(HANDOFF_DIR) $(RELEASE)
	@WITHDRAWN_WORK_DIR=$(RESULT_DIR)/withdrawn_macro tests/withdrawn_macro.sh handoff $(HANDOFF_DIR)
	@cat $(HANDOFF_DIR)/MANIFEST.txt

# The withdrawn-RAM test must fail on hand-off sets with the name planted into a view
views-withdrawn-selftest:
	tests/withdrawn_macro_selftest.sh $(HANDOFF_DIR) $(dir $(RESULT_DIR))withdrawn_macro_selftest

# ECO rounds alone, on the routed database and parasitics already in the result folder
eco:
	@$(STAGE) 5_eco $(RESULT_DIR)/5_eco.odb $(RESULT_DIR)/5_route.odb $(RESULT_DIR)/5_route.spef flow/eco.tcl \
		flow/eco_report.tcl flow/extract.tcl $(CONSTRAINTS) $(SETTINGS) -- $(OPENROAD) flow/eco.tcl
	@cat $(RESULT_DIR)/reports/5_eco_summary.txt
	@$(STAGE) 5_eco2 $(RESULT_DIR)/5_eco2.odb $(RESULT_DIR)/5_eco.odb $(RESULT_DIR)/5_eco.spef \
		flow/eco.tcl flow/eco_report.tcl flow/extract.tcl $(CONSTRAINTS) $(SETTINGS) -- \
		sh -c '$(ECO_ROUND)'
	@cat $(RESULT_DIR)/eco2/reports/5_eco_summary.txt
	@$(STAGE) 5_eco3 $(RESULT_DIR)/5_eco3.odb $(RESULT_DIR)/5_eco2.odb $(RESULT_DIR)/eco2/5_eco.spef \
		flow/eco.tcl flow/eco_report.tcl flow/extract.tcl $(CONSTRAINTS) $(SETTINGS) -- \
		sh -c '$(ECO_ROUND3)'
	@cat $(RESULT_DIR)/eco3/reports/5_eco_summary.txt
	@$(STAGE) 5_eco4 $(RESULT_DIR)/5_eco4.odb $(RESULT_DIR)/5_eco3.odb $(RESULT_DIR)/eco3/5_eco.spef \
		flow/eco.tcl flow/eco_report.tcl flow/extract.tcl $(CONSTRAINTS) $(SETTINGS) -- \
		sh -c '$(ECO_ROUND4)'
	@cat $(RESULT_DIR)/eco4/reports/5_eco_summary.txt

# Pass-through hop wire by layer beside all signal wire and the global route's usage
pass-hop: final
	ODB=$(RESULT_DIR)/6_final.odb LOG=$(RESULT_DIR)/logs/5_route.log OUT=$(RESULT_DIR)/reports/pass_hop.txt \
		openroad -python -exit flow/pass_hop.py

# Feed points of the IR-drop check from the final M9 straps
power-sources: final
	ODB=$(RESULT_DIR)/6_final.odb OUT=signoff/power_sources.toml openroad -python -exit flow/power_sources.py

# Sign-off of one grade, with the project's own checks of the database when $(4) is not empty
define signoff_checks
	@status=0; \
	echo "signoff: signoff run $(2)"; \
	signoff run $(2) -D result=$(1) --out $(3) $(SIGNOFF_FLAGS) || status=1; \
	if [ -n "$(4)" ]; then \
	echo "signoff: scan shift simulation of $(1)/6_final.odb"; \
	RESULT_DIR=$(1) tests/scan_shift.sh -o $(1)/scan_shift $(1)/6_final.odb || status=1; \
	echo "signoff: four-state simulation of $(1)/6_final.v"; \
	tests/four_state.sh $(1)/6_final.v $(1)/four_state || status=1; \
	echo "signoff: Vt mix of $(1)/6_final.odb"; \
	VT_MIX_ODB=$(1)/6_final.odb openroad -exit -no_init tests/vt_mix.tcl || status=1; \
	echo "signoff: floorplan and scan checks of $(4)"; \
	CHECK_DB=$(4) $(OPENROAD) flow/check_floorplan.tcl || status=1; \
	echo "signoff: withdrawn macro in $(1)/1_synth.v"; \
	tests/withdrawn_macro.sh || status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "signoff: $(2) FAILED, see above"; else echo "signoff: $(2) passed$(if $(4), with every own check)"; fi; \
	exit $$status
endef

# Build to GDS, then sign off both grades on the one database, side by side, and run the own checks
# once. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff:
	@$(MAKE) --no-print-directory netlist power-sources
	@status=0; $(MAKE) --no-print-directory -k -j2 signoff-1200 signoff-1060 || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAILED, see above"; else echo "signoff: both grades signed off"; fi; \
	exit $$status

.PHONY: signoff-1200 signoff-1060 views-compare release
signoff-1200: netlist power-sources
	$(call signoff_checks,$(BASE_DIR),$(SIGNOFF_CONFIG),$(SIGNOFF_DIR),$(BASE_DIR)/4_place.odb)

signoff-1060: netlist power-sources
	$(call signoff_checks,$(BASE_DIR),$(SIGNOFF_CONFIG_1060),$(SIGNOFF_DIR_1060),)

# How far the timing models of this hand-off set differ from those of another, corner by corner:
# make views-compare OLD_HANDOFF=folder of release 1.1's set (built from its release commit)
OLD_HANDOFF ?=
views-compare:
	@test -n "$(OLD_HANDOFF)" || { echo "views-compare: give OLD_HANDOFF=the older hand-off set"; exit 1; }
	@(for corner in SS TT FF; do \
		echo "corner $$corner"; \
		python3 flow/views_compare.py $(OLD_HANDOFF)/$(DESIGN)_$$corner.lib $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib || exit 1; \
	done) > $(HANDOFF_DIR)/../compare.txt; status=$$?; cat $(HANDOFF_DIR)/../compare.txt; exit $$status

# The abstract against another release's: make lef-compare OLD_HANDOFF=folder of release 1.1's set
.PHONY: lef-compare lef-compare-selftest
lef-compare:
	@test -n "$(OLD_HANDOFF)" || { echo "lef-compare: give OLD_HANDOFF=the older hand-off set"; exit 1; }
	python3 flow/views_lef_compare.py $(OLD_HANDOFF)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).lef

# The comparison must fail on planted changes of a pin, a layer, a name, the order and the outline
lef-compare-selftest:
	tests/lef_compare_selftest.sh build/lef_compare_selftest

# Release 2.2 from a clean checkout: build, both sign-offs on the one database, own checks, hand-off set
release:
	@$(MAKE) --no-print-directory netlist power-sources
	@status=0; $(MAKE) --no-print-directory -k -j2 signoff-1200 signoff-1060 || status=1; \
	if [ $$status -eq 0 ]; then $(MAKE) --no-print-directory views || status=1; fi; \
	$(MAKE) --no-print-directory pass-hop path-families || status=1; \
	if [ $$status -ne 0 ]; then echo "release: FAILED, see above"; else echo "release: both grades signed off, hand-off set in $(HANDOFF_DIR)"; fi; \
	exit $$status
