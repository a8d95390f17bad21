# Care-area rasterizer build

DESIGN := care_raster
THREADS ?= 4
RESULT_DIR := build/$(DESIGN)
PLATFORM_DIR := build/platform/asap7
KIT_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TMPDIR := /tmp

export THREADS RESULT_DIR PLATFORM_DIR RTL_FILES TMPDIR

STAGE := flow/run_stage.sh
OPENROAD := openroad -exit -no_init -threads $(THREADS)
SETTINGS := flow/settings.tcl flow/load.tcl
PLATFORM_STAMP := $(RESULT_DIR)/stamps/platform.sha256
CONSTRAINTS := constraints/care_raster.sdc constraints/care_raster_func.sdc \
	constraints/care_raster_shift.sdc constraints/care_raster_flow.sdc /opt/signoff/sdc.tcl

.PHONY: all platform synth floorplan scan place check-floorplan check-floorplan-selftest \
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

place: scan
	@$(STAGE) 4_place $(RESULT_DIR)/4_place.odb $(RESULT_DIR)/3_scan.odb flow/place.tcl flow/stitch.tcl flow/layout_boxes.tcl \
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

# Floorplan and scan targets on the placed database
check-floorplan: place
	$(OPENROAD) flow/check_floorplan.tcl

check-floorplan-selftest: place
	tests/check_floorplan_selftest.sh

test-withdrawn-macro: synth
	tests/withdrawn_macro.sh

clean-flow:
	rm -rf $(RESULT_DIR) $(PLATFORM_DIR)

# Continuous integration: bench and mutants, the flow through placement, early sign-off, own checks
.PHONY: ci ci-bench ci-early four-state four-state-selftest vt-mix

SIGNOFF_CONFIG := signoff/$(DESIGN).toml

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/ci_bench

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULT_DIR)/4_place.odb --out build/signoff/ci_early

four-state: synth
	tests/four_state.sh $(RESULT_DIR)/1_synth.v build/four_state

# The check must fail when the ring domain never sees its reset
four-state-selftest: synth
	! tests/four_state.sh $(RESULT_DIR)/1_synth.v build/four_state_selftest +skip_ring_reset

vt-mix: place
	VT_MIX_ODB=$(RESULT_DIR)/4_place.odb $(OPENROAD) tests/vt_mix.tcl

ci:
	$(MAKE) ci-bench
	$(MAKE) place
	$(MAKE) ci-early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-selftest
	$(MAKE) test-withdrawn-macro
	$(MAKE) four-state
	$(MAKE) four-state-selftest
	$(MAKE) vt-mix
	@echo "ci: all checks passed"
