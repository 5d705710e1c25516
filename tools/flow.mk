# PLACE AND ROUTE
# The stock flow (OpenROAD-flow-scripts) runs on laypnr from the netlist of
# the synthesis step. Each level works in build/LEVEL/pnr.

FLOW_HOME   ?= /opt/orfs/flow
PNR_EXE     ?= $(shell command -v laypnr)
PNR_THREADS ?= 8
IMAGE_EXE   ?= $(shell command -v openroad)
IMAGE_WIDTH_lane_pair  = 700
IMAGE_WIDTH_driggs_tsc = 1500

PNR_PLATFORM = ihp-sg13g2

NETLIST_lane_pair  ?= build/lane_pair/synth/synth.v
NETLIST_driggs_tsc ?= build/driggs_tsc/synth/synth.v

SDC_lane_pair  ?= constraints/lane_pair.sdc
SDC_driggs_tsc ?= constraints/driggs_tsc.sdc

pnr_work    = $(CURDIR)/build/$(1)/pnr
pnr_results = $(call pnr_work,$(1))/results/$(PNR_PLATFORM)/$(1)/base

# The flow's own synthesis stage is skipped: 1_2_yosys.v and 1_2_yosys.sdc are
# copied in when their content changes, and -o keeps make from remaking them.
# Since -o also hides their dates, a change removes 1_synth.odb instead.
pnr_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call pnr_work,$(1)) FLOW_VARIANT=base \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) PNR_CTS_TCL=$(PNR_CTS_TCL) PNR_LEVEL_TCL=$(PNR_LEVEL_TCL_$(1)) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST_$(1))) \
  -o $(call pnr_results,$(1))/1_2_yosys.v -o $(call pnr_results,$(1))/1_2_yosys.sdc

# Scripts and settings of each stage. A change in them removes that stage's
# databases and those after it, so the flow restarts there.
FLOORPLAN_SCRIPTS_lane_pair  = plan tracks fastroute rows partition_floorplan partition_macros partition_pins partition_grid scan_swap
FLOORPLAN_SCRIPTS_driggs_tsc = plan tracks fastroute rows top_floorplan top_macros top_pins top_grid scan_swap
PLACE_SCRIPTS_lane_pair      = scan_chains
PLACE_SCRIPTS_driggs_tsc     = top_scan_chains scan_chains top_port_buffers
CTS_SCRIPTS_lane_pair        = clock_prepare clock_repair
CTS_SCRIPTS_driggs_tsc       = top_clock_prepare top_wire_rc top_clock_repair clock_repair
ROUTE_SCRIPTS_lane_pair      = route_layers
ROUTE_SCRIPTS_driggs_tsc     = top_route_layers top_diodes top_wire_rc route_layers
stage_sum = { sed -n '$(2)' flow/$(1)/config.mk; cat $(3); } | sha1sum | cut -d' ' -f1

# The top's floorplan also follows the partition's routed views, which give
# the partition's outline, pins and timing.
PARTITION_VIEWS = $(addprefix build/lane_pair/views/,lane_pair.lef lane_pair_slow.lib lane_pair_typ.lib lane_pair_fast.lib)
FLOORPLAN_INPUTS_driggs_tsc = $(PARTITION_VIEWS)
stage_scripts = $(patsubst %,flow/scripts/%.tcl,$(1)) $(2) /dev/null

# The tree step sources this file for the tree builder's own options.
PNR_CTS_TCL = $(CURDIR)/tools/laypnr_cts.tcl

# The top's tree and routing steps also source the repair's own options.
PNR_LEVEL_TCL_driggs_tsc = $(CURDIR)/tools/laypnr_top.tcl

.SECONDEXPANSION:
.PHONY: pnr-inputs-%
pnr-inputs-%: $$(NETLIST_$$*)
	@mkdir -p $(call pnr_results,$*)
	@cmp -s $(NETLIST_$*) $(call pnr_results,$*)/1_2_yosys.v && cmp -s $(SDC_$*) $(call pnr_results,$*)/1_2_yosys.sdc || { \
	  echo "netlist or constraints changed: restarting at the netlist"; \
	  cp $(NETLIST_$*) $(call pnr_results,$*)/1_2_yosys.v; \
	  cp $(SDC_$*) $(call pnr_results,$*)/1_2_yosys.sdc; \
	  rm -f $(call pnr_results,$*)/1_synth.*; }
	@results=$(call pnr_results,$*); \
	floorplan=$$($(call stage_sum,$*,1$(comma)/^# PLACEMENT/p,$(patsubst %,flow/scripts/%.tcl,$(FLOORPLAN_SCRIPTS_$*)) $(wildcard flow/$*/*.txt) $(FLOORPLAN_INPUTS_$*))); \
	place=$$($(call stage_sum,$*,/^# PLACEMENT/$(comma)/^# CLOCK TREE/p,$(call stage_scripts,$(PLACE_SCRIPTS_$*)))); \
	cts=$$($(call stage_sum,$*,/^# CLOCK TREE/$(comma)/^# ROUTING/p,$(call stage_scripts,$(CTS_SCRIPTS_$*),$(PNR_CTS_TCL) $(PNR_LEVEL_TCL_$*)))); \
	route=$$($(call stage_sum,$*,/^# ROUTING/$(comma)$$p,$(call stage_scripts,$(ROUTE_SCRIPTS_$*),$(PNR_LEVEL_TCL_$*)))); \
	if [ "$$floorplan" != "$$(cat $$results/floorplan.sum 2>/dev/null)" ]; then \
	  echo "floorplan scripts or settings changed: restarting at the floorplan"; \
	  rm -f $$results/[2-6]_* $$results/$*.lef $$results/$*_*.lib; \
	  echo $$floorplan >$$results/floorplan.sum; \
	fi; \
	if [ "$$place" != "$$(cat $$results/place.sum 2>/dev/null)" ]; then \
	  echo "placement settings changed: restarting at global placement"; \
	  rm -f $$results/[3-6]_* $$results/$*.lef $$results/$*_*.lib; \
	  echo $$place >$$results/place.sum; \
	fi; \
	if [ "$$cts" != "$$(cat $$results/cts.sum 2>/dev/null)" ]; then \
	  echo "clock tree scripts or settings changed: restarting at the clock tree"; \
	  rm -f $$results/[4-6]_*; \
	  echo $$cts >$$results/cts.sum; \
	fi; \
	if [ "$$route" != "$$(cat $$results/route.sum 2>/dev/null)" ]; then \
	  echo "routing scripts or settings changed: restarting at global routing"; \
	  rm -f $$results/[5-6]_*; \
	  echo $$route >$$results/route.sum; \
	fi

comma := ,

# PLACEMENT
# Through global placement, resizing and detailed placement. The report
# session writes the placed DEF, the timing at the slow corner and the figures.
.PHONY: place-%
place-%: pnr-inputs-%
	$(call pnr_make,$*) $(call pnr_results,$*)/3_place.odb $(call pnr_results,$*)/3_place.sdc
	$(call pnr_make,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_3_report \
	  PLACE_OUT=$(CURDIR)/build/$*/place REPORT_STAGE=3_3_place_gp
	$(call pnr_make,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_5_report \
	  PLACE_OUT=$(CURDIR)/build/$*/place REPORT_STAGE=3_place REPORT_ROUTABILITY=1

# CLOCK TREE, ROUTING AND FINISH
# Each stage keeps its database, and a change of a stage's scripts or settings
# restarts the flow there. The final DEF and GDS go to build/LEVEL/final, and
# only when they changed, since sign-off runs and the top read them there.
.PHONY: cts-% route-%
cts-%: pnr-inputs-%
	$(call pnr_make,$*) $(call pnr_results,$*)/4_cts.odb

route-%: pnr-inputs-%
	$(call pnr_make,$*) $(call pnr_results,$*)/6_final.gds $(call pnr_results,$*)/6_final.def $(call pnr_results,$*)/6_final.sdc
	mkdir -p build/$*/final
	@for kind in def gds v; do \
	  cmp -s $(call pnr_results,$*)/6_final.$$kind build/$*/final/final.$$kind \
	    || cp $(call pnr_results,$*)/6_final.$$kind build/$*/final/final.$$kind; \
	done
	$(call pnr_make,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_report.tcl RUN_LOG_NAME_STEM=6_route_report \
	  REPORT_OUT=$(CURDIR)/build/$*/final

# The partition's views for the top, from the routed database with extracted
# wires: the LEF and one Liberty view per corner, each in a session of its own.
.PHONY: views-lane_pair
views-lane_pair: route-lane_pair
	mkdir -p build/lane_pair/views
	grep -v '^set_driving_cell' $(call pnr_results,lane_pair)/6_final.sdc >build/lane_pair/views/views.sdc
	for corner in slow typ fast; do \
	  $(call pnr_make,lane_pair) run RUN_SCRIPT=$(CURDIR)/flow/scripts/partition_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEW_SOURCE=6_final VIEW_SDC=$(CURDIR)/build/lane_pair/views/views.sdc \
	    VIEW_OUT=$(CURDIR)/build/lane_pair/views || exit 1; \
	done

# The top reads the partition as a block, from the views and the GDS of its
# routed database. They are made by views-lane_pair, never from here, so a
# step of the top can't start a run of the partition.
PARTITION_GDS = build/lane_pair/final/final.gds

.PHONY: partition-views
partition-views:
	@for view in $(PARTITION_VIEWS) $(PARTITION_GDS); do \
	  test -s $$view || { echo "$$view is missing: make views-lane_pair writes it"; exit 1; }; \
	done

pnr-inputs-driggs_tsc: partition-views

# CI FLOW
# The partition through global placement, then the checks on that database:
# once with the project's constraints, which must pass, and once with the bad
# constraints under tests/cases, which must fail.
flow_checks = $(call pnr_make,lane_pair) run RUN_SCRIPT=$(CURDIR)/flow/scripts/flow_checks.tcl \
  RUN_LOG_NAME_STEM=3_checks CHECK_STAGE=3_3_place_gp

.PHONY: ci-flow
ci-flow: pnr-inputs-lane_pair
	$(call pnr_make,lane_pair) $(call pnr_results,lane_pair)/3_3_place_gp.odb
	$(flow_checks)
	@for case in tests/cases/flow_checks_bad_*.sdc; do \
	  echo "expecting $$case to fail"; \
	  if $(flow_checks) CHECK_SDC=$(CURDIR)/$$case >build/lane_pair/bad_flow_case.log 2>&1; then \
	    echo "$$case passed the flow checks"; exit 1; \
	  fi; \
	  grep '^FAIL' build/lane_pair/bad_flow_case.log | cut -c1-160; \
	done

# FLOORPLAN CHECK
# Utilization is held at the floorplan, the rest on the legal placement,
# where no cell may stand in a keep-out. The bad cases under tests/cases
# must fail.
floorplan_check = $(call pnr_make,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
  RUN_LOG_NAME_STEM=floorplan_check CHECK_DB=$(2) CHECK_ITEMS="$(3)"

.PHONY: floorplan-check
floorplan-check: pnr-inputs-lane_pair
	$(call pnr_make,lane_pair) $(call pnr_results,lane_pair)/3_place.odb
	$(call floorplan_check,lane_pair,$(call pnr_results,lane_pair)/2_floorplan.odb,utilization macros keepouts layers scan)
	$(call floorplan_check,lane_pair,$(call pnr_results,lane_pair)/3_place.odb,macros keepouts pins layers scan chains)
	@if [ -f $(call pnr_results,driggs_tsc)/3_place.odb ]; then \
	  $(call floorplan_check,driggs_tsc,$(call pnr_results,driggs_tsc)/3_place.odb,macros keepouts pins layers scan); \
	else \
	  echo "the top is not placed: run make place-driggs_tsc to check it"; \
	fi
	@for case in tests/cases/floorplan_bad_*.def; do \
	  echo "expecting $$case to fail"; \
	  if $(call floorplan_check,lane_pair,$(CURDIR)/$$case,utilization macros keepouts pins layers scan chains) \
	      >build/lane_pair/bad_case.log 2>&1; then \
	    echo "$$case passed the floorplan check"; exit 1; \
	  fi; \
	  grep '^FAIL' build/lane_pair/bad_case.log; \
	done

# PICTURES
# laypnr draws none: openroad reads the placed or the final DEF and saves the
# picture, which is cut to 16 colours to stay small. make image-LEVEL draws
# the placement, IMAGE_STAGE=routed the final layout.
IMAGE_STAGE ?= placed
image_def_placed = build/$(1)/place/3_place.def
image_def_routed = build/$(1)/final/final.def

.PHONY: image-%
image-%:
	mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=$(IMAGE_WIDTH_$*) IMAGE_DEF=$(call image_def_$(IMAGE_STAGE),$*) \
	  IMAGE_OUT=$(dir $(call image_def_$(IMAGE_STAGE),$*))$(IMAGE_STAGE).png \
	  IMAGE_LEFS="$(shell $(call pnr_make,$*) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS 2>/dev/null | sed 's/^[A-Z_]*: //')" \
	  $(IMAGE_EXE) -no_init -exit flow/scripts/layout_image.tcl
	convert $(dir $(call image_def_$(IMAGE_STAGE),$*))$(IMAGE_STAGE).png -colors 16 -strip PNG8:doc/img/$*_$(IMAGE_STAGE).png

# CI EQUIVALENCE
# The netlist of the partition's global placement, written from its database,
# proved equal to the RTL.
.PHONY: ci-eqcheck ci-equivalence
ci-equivalence: ci-eqcheck
ci-eqcheck: ci-flow
	$(call pnr_make,lane_pair) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=3_netlist \
	  NETLIST_STAGE=3_3_place_gp NETLIST_OUT=$(CURDIR)/build/lane_pair/place/place_gp.v
	$(MAKE) --no-print-directory eqcheck-lane_pair NETLIST=build/lane_pair/place/place_gp.v

# The placed partition as DEF, for the early sign-off run.
.PHONY: ci-def
ci-def: floorplan-check
	$(call pnr_make,lane_pair) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=3_def \
	  NETLIST_STAGE=3_place NETLIST_OUT=$(CURDIR)/build/lane_pair/place/place.v DEF_OUT=$(CURDIR)/build/lane_pair/place/place.def

# ROUTED FLOORPLAN CHECK
# The same targets on the final databases of both levels.
.PHONY: floorplan-check-routed
floorplan-check-routed:
	$(call floorplan_check,lane_pair,$(call pnr_results,lane_pair)/6_final.odb,macros keepouts pins layers scan chains)
	$(call floorplan_check,driggs_tsc,$(call pnr_results,driggs_tsc)/6_final.odb,macros keepouts pins layers scan)
