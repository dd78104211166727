# Back end, from the placed database to GDS and the hand-off views

include flow/backend_settings.mk

# The stages hash the settings, not this file, so a change to a target below reruns only that target.
BACKEND = $(COMMON) flow/backend_settings.mk

.PHONY: cts global_route detail_route fill eco final gds views layout check-clock-tree

# clock tree, early SRAM clocks, repair at both corners
cts: placed
	@$(STAGE) cts $(RESULTS_DIR)/8_cts.odb $(RESULTS_DIR)/7_placed.odb $(BACKEND) flow/scripts/cts.tcl -- \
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

# last timing fixes on the routed database
eco: fill
	@$(STAGE) eco $(RESULTS_DIR)/12_eco.odb $(RESULTS_DIR)/11_fill.odb $(BACKEND) flow/scripts/eco.tcl flow/scripts/extract.tcl -- \
	  $(OPENROAD) flow/scripts/eco.tcl

# final database, DEF, netlist and reports
final: eco
	@$(STAGE) final $(FINAL_DIR)/ilion_sed.odb $(RESULTS_DIR)/12_eco.odb $(BACKEND) flow/scripts/final.tcl -- \
	  $(OPENROAD) flow/scripts/final.tcl

# stream-out with the kit's cell and SRAM layouts
gds: final
	@$(STAGE) gds $(FINAL_DIR)/ilion_sed.gds $(FINAL_DIR)/ilion_sed.odb $(FINAL_DIR)/ilion_sed.def flow/backend_settings.mk flow/scripts/gds.py -- \
	  klayout -zz -r flow/scripts/gds.py -rd def_file=$(FINAL_DIR)/ilion_sed.def -rd gds_file=$(FINAL_DIR)/ilion_sed.gds

# hand-off views, one session for each corner
views: gds
	@$(STAGE) views $(VIEWS_DIR)/ilion_sed_fast.lib $(FINAL_DIR)/ilion_sed.odb $(FINAL_DIR)/ilion_sed.gds $(BACKEND) flow/scripts/views.tcl -- \
	  sh -c 'VIEW_CORNER=slow $(OPENROAD) flow/scripts/views.tcl && VIEW_CORNER=fast $(OPENROAD) flow/scripts/views.tcl'

layout: gds

# clock skew, insertion delay and the SRAM clock lead at each corner
# Both corners run before the target fails, so that one log shows both.
check-clock-tree:
	@status=0; \
	for corner in slow fast; do \
	  echo "CHECK_CORNER=$$corner $(OPENROAD) scripts/check_clock_tree.tcl"; \
	  CHECK_CORNER=$$corner $(OPENROAD) scripts/check_clock_tree.tcl || status=1; \
	done; \
	exit $$status
