# Back end, from the placed database to GDS and the hand-off views

include flow/backend_settings.mk
include flow/skew_settings.mk

# The stages hash the settings, not this file, so a change to a target below reruns only that target.
BACKEND = $(COMMON) flow/backend_settings.mk

.PHONY: cts global_route detail_route fill skew eco final gds views layout check-clock-tree check-corner-timing

# clock tree, early SRAM clocks, repair at both corners
cts: placed
	@$(STAGE) cts $(RESULTS_DIR)/8_cts.odb $(RESULTS_DIR)/7_placed.odb $(BACKEND) flow/scripts/cts.tcl flow/scripts/clock_gates.tcl -- \
	  $(OPENROAD) flow/scripts/cts.tcl

# global route, repair with routed parasitics, antenna diodes
global_route: cts
	@$(STAGE) global_route $(RESULTS_DIR)/9_global_route.odb $(RESULTS_DIR)/8_cts.odb $(BACKEND) flow/scripts/global_route.tcl -- \
	  $(OPENROAD) flow/scripts/global_route.tcl

# detailed route
detail_route: global_route
	@$(STAGE) detail_route $(RESULTS_DIR)/10_detail_route.odb $(RESULTS_DIR)/9_global_route.odb $(BACKEND) flow/scripts/detail_route.tcl -- \
	  $(OPENROAD) flow/scripts/detail_route.tcl

# filler cells
fill: detail_route
	@$(STAGE) fill $(RESULTS_DIR)/11_fill.odb $(RESULTS_DIR)/10_detail_route.odb $(BACKEND) flow/scripts/fill.tcl -- \
	  $(OPENROAD) flow/scripts/fill.tcl

# clock skew on the routed database
# Its settings stand in a file of their own, so that the stages before it keep their databases.
ECO_SCRIPTS = flow/skew_settings.mk flow/scripts/eco_route.tcl flow/scripts/extract.tcl flow/scripts/split_nets.py
skew: fill
	@$(STAGE) skew $(RESULTS_DIR)/11_skew.odb $(RESULTS_DIR)/11_fill.odb $(BACKEND) flow/scripts/skew.tcl $(ECO_SCRIPTS) -- \
	  $(OPENROAD) flow/scripts/skew.tcl

# last timing fixes on the routed database
eco: skew
	@$(STAGE) eco $(RESULTS_DIR)/12_eco.odb $(RESULTS_DIR)/11_skew.odb $(BACKEND) flow/scripts/eco.tcl $(ECO_SCRIPTS) -- \
	  $(OPENROAD) flow/scripts/eco.tcl

# final database, DEF, netlist and reports
final: eco
	@$(STAGE) final $(FINAL_DIR)/ilion_sed.odb $(RESULTS_DIR)/12_eco.odb $(BACKEND) flow/scripts/final.tcl -- \
	  $(OPENROAD) flow/scripts/final.tcl

# stream-out with the kit's cell and SRAM layouts
gds: final
	@$(STAGE) gds $(FINAL_DIR)/ilion_sed.gds $(FINAL_DIR)/ilion_sed.odb $(FINAL_DIR)/ilion_sed.def flow/backend_settings.mk flow/scripts/gds.py -- \
	  klayout -zz -r flow/scripts/gds.py -rd def_file=$(FINAL_DIR)/ilion_sed.def -rd gds_file=$(FINAL_DIR)/ilion_sed.gds

# hand-off views, one session for each corner, then the constraints of each mode
VIEW_SCRIPTS = flow/scripts/views.tcl flow/scripts/abstract.tcl flow/scripts/handoff_sdc.tcl flow/scripts/slack_summary.tcl
views: gds
	@$(STAGE) views $(VIEWS_DIR)/ilion_sed_shift.sdc $(FINAL_DIR)/ilion_sed.odb $(FINAL_DIR)/ilion_sed.gds $(BACKEND) $(VIEW_SCRIPTS) -- \
	  sh -c 'VIEW_CORNER=slow $(OPENROAD) flow/scripts/views.tcl && VIEW_CORNER=fast $(OPENROAD) flow/scripts/views.tcl && \
	    HANDOFF_MODE=func $(OPENROAD) flow/scripts/handoff_sdc.tcl && HANDOFF_MODE=shift $(OPENROAD) flow/scripts/handoff_sdc.tcl'

layout: gds

# clock skew, insertion delay and the SRAM clock lead at each corner
# Both corners run before the target fails, so that one log shows both.
CHECK_CORNERS ?= slow fast
check-clock-tree:
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  echo "CHECK_CORNER=$$corner $(OPENROAD) scripts/check_clock_tree.tcl"; \
	  CHECK_CORNER=$$corner $(OPENROAD) scripts/check_clock_tree.tcl || status=1; \
	done; \
	exit $$status

# register port and clock crossing slack in a stage's session against each corner timed alone
CORNER_ODB ?= $(RESULTS_DIR)/9_global_route.odb
CORNER_CASE ?=
check-corner-timing:
	CHECK_ODB=$(CORNER_ODB) CHECK_CASE=$(CORNER_CASE) $(OPENROAD) scripts/check_corner_timing.tcl

# the views as the chip reads them
.PHONY: check-views check-abstract check-handoff-sdc compare-model pin-map
check-views: check-abstract check-handoff-sdc compare-model

# abstract against the GDS, pins and keep-out
ABSTRACT_CASE ?=
check-abstract:
	$(or $(PYTHON_EXE),python3) scripts/check_abstract.py $(VIEWS_DIR)/ilion_sed.lef $(VIEWS_DIR)/ilion_sed.gds $(if $(ABSTRACT_CASE),--case $(ABSTRACT_CASE))

# hand-off constraints read without the helper, no warning, same slack as the originals
HANDOFF_MODES ?= func shift
HANDOFF_CASE ?=
check-handoff-sdc:
	@for mode in $(HANDOFF_MODES); do \
	  log=$(LOG_DIR)/check_handoff_sdc_$$mode.log; \
	  CHECK_MODE=$$mode CHECK_CASE=$(HANDOFF_CASE) $(OPENROAD) scripts/check_handoff_sdc.tcl > $$log 2>&1; status=$$?; \
	  sed -n '/check_handoff_sdc: reading/,/check_handoff_sdc: constraints read/p' $$log; \
	  tail -1 $$log; \
	  if sed -n '/check_handoff_sdc: reading/,$$p' $$log | grep -q 'WARNING\|ERROR\|Error'; then \
	    echo "FAIL: $$mode constraints gave warnings, see $$log"; exit 1; \
	  fi; \
	  [ $$status -eq 0 ] || { grep '^FAIL' $$log; exit 1; }; \
	done

# timing models read back at the block's budgets, next to the block's own slack
compare-model:
	@for corner in slow fast; do \
	  COMPARE_CORNER=$$corner COMPARE_SIDE=block $(OPENROAD) scripts/compare_model.tcl > $(LOG_DIR)/compare_model_$${corner}_block.log 2>&1 || exit 1; \
	  COMPARE_CORNER=$$corner COMPARE_SIDE=model $(OPENROAD) scripts/compare_model.tcl > $(LOG_DIR)/compare_model_$${corner}_model.log 2>&1 || exit 1; \
	  cat $(VIEWS_DIR)/check/model_$$corner.txt; \
	done

# pin table of the integration notes
pin-map:
	PIN_MAP_ODB=$(FINAL_DIR)/ilion_sed.odb PIN_MAP_RST=$(VIEWS_DIR)/pin_map.rst $(OPENROAD) scripts/pin_map.tcl
