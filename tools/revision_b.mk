# REVISION B OF THE TOP
# make route-driggs_tsc_b lays out the top again, natively on the updated
# kit, around the ECO partition: gatesyn synthesizes the top's ECO RTL
# (make eco-rtl) with the kit's bans added to its dont_use list, and laypnr runs the stock flow with
# flow/driggs_tsc_b/config.mk in build/driggs_tsc_b/pnr. The stage hashes
# and targets of flow.mk serve it as a third level.

B_DIR = build/driggs_tsc_b
NETLIST_driggs_tsc_b ?= $(B_DIR)/synth/synth.v
SDC_driggs_tsc_b     ?= constraints/driggs_tsc.sdc
B_BANNED              = $(ECO_KIT)/banned.txt

# SYNTHESIS
$(B_DIR)/synth/inputs.sha256: FORCE $(B_BANNED) eco-rtl
	@mkdir -p $(@D)
	@{ gatesyn --version; \
	   echo "$(call synth_files,driggs_tsc,design_eco.json) | lane_pair | $(SYNTH_THREADS)"; \
	   cat $(call synth_files,driggs_tsc,design_eco.json) constraints/driggs_tsc.sdc tools/synth.tcl tools/revision_b.mk tools/rtl_files.tcl $(B_BANNED); \
	 } | sha256sum > $@.new
	@if cmp -s $@.new $@ && test -s $(@D)/synth.v; then rm $@.new; else mv $@.new $@; fi

$(B_DIR)/synth/synth.v: $(B_DIR)/synth/inputs.sha256
	gatesyn tools/synth.tcl top driggs_tsc out $(@D) sdc constraints/driggs_tsc.sdc \
	  files "$(call synth_files,driggs_tsc,design_eco.json)" blackboxes lane_pair dont_use "$$(cat $(B_BANNED))" \
	  threads $(SYNTH_THREADS) > $(@D)/synth.log 2>&1 || { rm -f $< $@; tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/cells.txt

.PHONY: synth-driggs_tsc_b
synth-driggs_tsc_b: $(B_DIR)/synth/synth.v

# LAYOUT
# The stages' scripts; a change restarts the flow at that stage. The
# floorplan also follows the ECO partition's views, the frozen top's pins,
# the kit's bans and wires and the scan exceptions.
FLOORPLAN_SCRIPTS_driggs_tsc_b = plan tracks fastroute rows top_floorplan top_macros top_b_macros top_b_pins top_grid scan_swap
PLACE_SCRIPTS_driggs_tsc_b     = scan_chains top_scan_chains top_b_scan_chains top_b_global_place top_port_buffers top_b_port_nets top_b_region_keep
CTS_SCRIPTS_driggs_tsc_b       = top_b_clock_plan top_b_wire_rc top_b_clock_repair top_b_lane_hold top_b_region_keep
ROUTE_SCRIPTS_driggs_tsc_b     = top_b_route_layers top_b_region_keep top_diodes top_b_wire_rc route_layers top_b_route_repair top_b_lane_hold
PNR_LEVEL_TCL_driggs_tsc_b     = $(CURDIR)/tools/laypnr_top.tcl
B_VIEWS = $(addprefix $(call eco_dir,lane_pair)/views/,lane_pair.lef lane_pair_slow.lib lane_pair_slow.ports lane_pair_typ.lib lane_pair_fast.lib)
FLOORPLAN_INPUTS_driggs_tsc_b  = $(B_VIEWS) $(call eco_dir,lane_pair)/final.gds build/driggs_tsc/final/final.def \
  constraints/driggs_tsc_b.sdc $(B_BANNED) $(ECO_KIT)/setRC.tcl

# The inputs from the ECO build and the frozen top, which the top's flow
# never builds.
.PHONY: driggs_tsc_b-inputs
driggs_tsc_b-inputs:
	@for view in $(B_VIEWS) $(call eco_dir,lane_pair)/final.gds build/driggs_tsc/final/final.def $(B_BANNED); do \
	  test -s $$view || { echo "$$view is missing: make eco-views-lane_pair and route-driggs_tsc write it"; exit 1; }; \
	done

pnr-inputs-driggs_tsc_b: driggs_tsc_b-inputs

# OWN CHECKS OF REVISION B
# The frozen and ECO builds' checks, pointed at revision B's layout and
# sign-off run (build/signoff/driggs_tsc_b) over the ECO partition's.
B_RUN      ?= build/signoff/driggs_tsc_b
B_PAIR_RUN ?= build/signoff/lane_pair_eco
B_CHECK_DIR = build/revision_b_check

# No banned instance in revision B's netlist, and its outline, SRAM and
# partition places and pins alike with the frozen top's, by the ECO's
# fingerprint (eco/fingerprint.tcl); the ECO check's bad cases show that
# both comparisons fail on a difference.
.PHONY: revision-b-check
revision-b-check: $(ECO_KIT)/banned.txt
	@rm -rf $(B_CHECK_DIR)
	@mkdir -p $(B_CHECK_DIR)
	@status=0; \
	tclsh eco/banned_instances.tcl $(B_BANNED) $(B_DIR)/final/final.v || status=1; \
	$(MAKE) --no-print-directory ECO_CHECK_DIR=$(B_CHECK_DIR) revision-b-layout || status=1; \
	[ $$status = 0 ] && echo "PASS revision-b-check" || echo "FAIL revision-b-check"; \
	exit $$status

.PHONY: revision-b-layout
revision-b-layout:
	@$(call eco_compare,driggs_tsc_b_layout,FINGERPRINT_DB=$(call pnr_results,driggs_tsc)/6_final.odb,FINGERPRINT_DB=$(call pnr_results,driggs_tsc_b)/6_final.odb)

# Flat timing across the hierarchy with the ECO partition at both corners in
# both modes, on revision B's functional constraints.
.PHONY: flat-timing-b scan-flush-b xcheck-routed-b em-check-b clock-arrivals-b
flat-timing-b:
	$(MAKE) --no-print-directory flat-timing FLAT_PAIR_OUT=$(B_PAIR_RUN) FLAT_TOP_OUT=$(B_RUN) FLAT_DIR=build/flat_b \
	  FLAT_LIBERTY=$(ECO_LIBERTY) FLAT_SDC_FUNC=constraints/driggs_tsc_b.sdc

# The scan flush through revision B's eight chains and the ECO partition's.
scan-flush-b:
	$(MAKE) --no-print-directory scan-flush-driggs_tsc_b TOP_NETLIST_B=$(B_DIR)/final/final.v \
	  PAIR_NETLIST_B=$(call eco_dir,lane_pair)/final.v SCAN_DIR_B=build/scan_b

# The four-state reset check on the routed netlists, with its bad case.
xcheck-routed-b:
	$(MAKE) --no-print-directory xcheck-routed-top xcheck-routed-bad XCHECK_DIR=build/xcheck_b \
	  TOP_NETLIST=$(B_DIR)/final/final.v PAIR_NETLIST=$(call eco_dir,lane_pair)/final.v

# DC electromigration of both grids on the sign-off runs' current files.
em-check-b:
	$(MAKE) --no-print-directory em-check EM_PAIR_OUT=$(B_PAIR_RUN) EM_TOP_OUT=$(B_RUN) EM_DIR=build/em_b

# The tree's targets at the slow corner: each partition's clock pin within
# 1.2 ns of the pin, the latest register of the top within 3.5 ns and their
# mean within 3.0 ns, on the sign-off run's netlist, parasitics and
# constraints.
clock-arrivals-b:
	$(MAKE) --no-print-directory clock-arrivals CLOCK_RUN=$(B_RUN) CLOCK_OUT=build/clock/driggs_tsc_b

# The floorplan check of the routed layout, with the west unit regions, and
# the bad regions of tests/cases/regions_bad_top.def, which must fail for
# each of its three faults.
.PHONY: floorplan-check-b
floorplan-check-b:
	$(call floorplan_check,driggs_tsc_b,$(call pnr_results,driggs_tsc_b)/6_final.odb,macros keepouts pins layers scan regions)
	@echo "expecting tests/cases/regions_bad_top.def to fail"
	@if $(call floorplan_check,driggs_tsc_b,$(CURDIR)/tests/cases/regions_bad_top.def,regions) > $(B_DIR)/regions_bad.log 2>&1; then \
	  echo "FAIL: tests/cases/regions_bad_top.def passed the floorplan check"; exit 1; \
	fi; \
	grep '^FAIL' $(B_DIR)/regions_bad.log; \
	grep -q "^FAIL regions: 1 of 2 registers of u_cordic stand outside its region" $(B_DIR)/regions_bad.log \
	  && grep -q "^FAIL regions: region u_dump_reader overlaps region u_cordic" $(B_DIR)/regions_bad.log \
	  && grep -q "^FAIL regions: no region u_apb_bridge" $(B_DIR)/regions_bad.log \
	  || { echo "FAIL: the check did not find each fault of the case"; exit 1; }

# The layout picture: make image-driggs_tsc_b IMAGE_STAGE=routed.
IMAGE_WIDTH_driggs_tsc_b = 1500
