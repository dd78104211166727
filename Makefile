# ILION-SED build

export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 8

include flow/config.mk
include flow/settings.mk

BUILD = build/flow
export RESULTS_DIR = $(abspath $(BUILD)/results)
export REPORTS_DIR = $(abspath $(BUILD)/reports)
export LOG_DIR = $(abspath $(BUILD)/logs)
export OBJECTS_DIR = $(abspath $(BUILD)/objects)

DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
VERILOG_FILES ?= $(DESIGN_FILES)
FLOW_SDC = flow/sdc/ilion_sed_func.sdc flow/sdc/ilion_sed_shift.sdc
STAGE = flow/scripts/run_stage.sh
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
COMMON = flow/config.mk flow/settings.mk flow/scripts/setup.tcl flow/scripts/wire_rc.tcl $(FLOW_SDC)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(BUILD)/orfs) RESULTS_DIR=$(RESULTS_DIR) LOG_DIR=$(LOG_DIR) \
  REPORTS_DIR=$(REPORTS_DIR) OBJECTS_DIR=$(OBJECTS_DIR) NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(abspath $(VERILOG_FILES))"

.PHONY: all test signoff-ci checks synth floorplan scan grid global_place repair placed ci-legal ci-flow check-design \
  check-design-func check-design-shift check-floorplan check-floorplan-cases signoff-early \
  flow-reports clean-flow

all: placed

# the project's test entry point: sign-off's function checks, the own checks,
# and the flow through global placement, side by side
# The flow is the longest part, so the function checks take the cores that it leaves.
test:
	$(MAKE) --no-print-directory -j 3 --output-sync=line signoff-ci checks ci-flow SIGNOFF_JOBS=5

# sign-off's lock, design, bench, coverage and mutant checks
SIGNOFF_JOBS ?= $(NUM_CORES)
signoff-ci:
	signoff run signoff/ilion_sed.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j $(SIGNOFF_JOBS)

# the project's own checks on the RTL, each with its bad case
checks:
	scripts/run_checks.sh latency four_state undriven reset_copies

# the working ring merge against the released one in every cycle, then its bad cases on rtl/
# MERGE_RTL names another folder of merge RTL to compare, for example a scratch copy of a cut.
.PHONY: compare-merge
compare-merge:
	tests/merge_compare/compare_merge.sh
	MERGE_RTL=rtl tests/merge_compare/compare_merge.sh --patch tests/cases/merge_compare_late_update.patch \
	  --expect-fail --seeds "1 2 3"
	MERGE_RTL=rtl tests/merge_compare/compare_merge.sh --patch tests/cases/merge_compare_copy_count.patch \
	  --expect-fail --seeds "1 2 3"

# synthesis
synth:
	@$(STAGE) synth $(RESULTS_DIR)/1_synth.v $(VERILOG_FILES) flow/config.mk -- \
	  sh -c '$(ORFS) do-yosys-canonicalize do-yosys && cp $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_synth.v'

# floorplan: outline, keep-out, macros, pins, tracks
floorplan: synth
	@$(STAGE) floorplan $(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/1_synth.v $(COMMON) flow/scripts/floorplan.tcl -- \
	  $(OPENROAD) flow/scripts/floorplan.tcl

# scan flops in place of plain flops
scan: floorplan
	@$(STAGE) scan $(RESULTS_DIR)/3_scan.odb $(RESULTS_DIR)/2_floorplan.odb $(COMMON) flow/scripts/scan.tcl -- \
	  $(OPENROAD) flow/scripts/scan.tcl

# power grid
grid: scan
	@$(STAGE) grid $(RESULTS_DIR)/4_grid.odb $(RESULTS_DIR)/3_scan.odb $(COMMON) flow/scripts/grid.tcl -- \
	  $(OPENROAD) flow/scripts/grid.tcl

# global placement and scan stitching by location
global_place: grid
	@$(STAGE) global_place $(RESULTS_DIR)/5_global_place.odb $(RESULTS_DIR)/4_grid.odb $(COMMON) \
	  flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/regions.tcl -- \
	  $(OPENROAD) flow/scripts/global_place.tcl

# placement repair
repair: global_place
	@$(STAGE) repair $(RESULTS_DIR)/6_repair.odb $(RESULTS_DIR)/5_global_place.odb $(COMMON) flow/scripts/repair.tcl -- \
	  $(OPENROAD) flow/scripts/repair.tcl

# detailed placement and reports
placed: repair
	@$(STAGE) detail_place $(RESULTS_DIR)/7_placed.odb $(RESULTS_DIR)/6_repair.odb $(COMMON) flow/scripts/detail_place.tcl -- \
	  $(OPENROAD) flow/scripts/detail_place.tcl

# constraints in each mode, macro legality and supply connections
CHECK_ODB ?= $(RESULTS_DIR)/7_placed.odb
check-design: check-design-func check-design-shift

check-design-func check-design-shift:
	CHECK_MODE=$(subst check-design-,,$@) CHECK_ODB=$(CHECK_ODB) $(OPENROAD) flow/scripts/check_design.tcl

# floorplan and scan rules on the placed design
check-floorplan:
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# placed timing, cells by unit and a layout picture
flow-reports: placed
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/scripts/layout_image.tcl
	@cat $(REPORTS_DIR)/placed_timing.txt $(REPORTS_DIR)/placed_cells_by_unit.txt

# failing setup paths grouped by unit and register group (PATHS_ODB, PATHS_PARASITICS and the rest in its header)
.PHONY: setup-paths
setup-paths:
	$(OPENROAD) scripts/report_setup_paths.tcl

# core clock arrivals by clock gate, with the setup slack into each gated group (CLOCK_ODB, CLOCK_PARASITICS)
.PHONY: clock-groups
clock-groups:
	$(OPENROAD) scripts/report_clock_groups.tcl

# the same picture of the final layout
final-image:
	QT_QPA_PLATFORM=offscreen LAYOUT_ODB=$(FINAL_DIR)/ilion_sed.odb LAYOUT_IMAGE=$(REPORTS_DIR)/final_layout.png \
	  $(OPENROAD) flow/scripts/layout_image.tcl

# the check must reject each bad case with the failure that the case names
check-floorplan-cases:
	@for case in tests/cases/floorplan_*; do \
	  log=$(BUILD)/logs/$$(basename $$case).log; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  CHECK_ODB=$(CHECK_ODB) CHECK_CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1 || true; \
	  if grep -q "^FAIL: $$expect" $$log; then \
	    echo "PASS: $$case rejected ($$expect)"; \
	  else \
	    echo "FAIL: $$case not rejected with '$$expect', see $$log"; exit 1; \
	  fi; \
	done

# constraints and taps before routing
signoff-early:
	signoff run signoff/ilion_sed.toml --early $(CHECK_ODB) --out build/signoff-early -j $(NUM_CORES)

# continuous integration: synthesis through global placement, then the checks side by side
# The checks read a legalized copy of the global placement, which the flow does not go on from.
# Timing repair inside global placement can leave a new buffer deep in the keep-out until the
# legalizer moves it out.
CI_CHECKS = check-design-func check-design-shift check-floorplan check-floorplan-cases signoff-early
ci-legal: global_place
	@$(STAGE) ci_legal $(RESULTS_DIR)/5_ci_legal.odb $(RESULTS_DIR)/5_global_place.odb $(COMMON) flow/scripts/ci_legal.tcl -- \
	  $(OPENROAD) flow/scripts/ci_legal.tcl

ci-flow: ci-legal
	$(MAKE) --no-print-directory -j 5 --output-sync=target $(CI_CHECKS) \
	  CHECK_ODB=$(RESULTS_DIR)/5_ci_legal.odb NUM_CORES=3

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/orfs $(BUILD)/stamps

# back end, from the placed database to GDS and the hand-off views
include flow/backend.mk

# IR-drop feed points on the final layout's supply stripes
.PHONY: power-sources
power-sources: final
	POWER_ODB=$(FINAL_DIR)/ilion_sed.odb POWER_TOML=signoff/ilion_sed.power.toml $(OPENROAD) scripts/power_sources.tcl

# the whole sign-off from a clean checkout: layout, views, the command, and the own checks
.PHONY: signoff
signoff: views power-sources
	signoff run signoff/ilion_sed.toml --record --out build/signoff -j $(NUM_CORES); status=$$?; \
	  scripts/run_checks.sh latency four_state undriven reset_copies topmetal2 split_nets clock_tree scan_shift abstract views || status=1; \
	  exit $$status
