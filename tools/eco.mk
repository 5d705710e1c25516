# LATE KIT UPDATE
# make eco-kit writes the updated kit to build/eco/kit in a laypnr session
# (eco/kit.tcl): the banned cells, found by query of the platform's Liberty,
# and the wire values and extraction rules with 12% more capacitance.
# make eco-lane_pair, eco-views-lane_pair and eco-driggs_tsc run the ECO
# (eco/eco.tcl) in laypnr on a copy of each level's frozen routed database,
# through the stock flow's run target with the level's own settings, and
# write the ECO database, DEF, GDS and netlist to build/LEVEL/eco. Each
# target works again only when the SHA-256 of its inputs changes.

ECO_THREADS ?= 4
ECO_ROOT    ?= build
ECO_KIT      = $(ECO_ROOT)/eco/kit
ECO_PLATFORM = $(FLOW_HOME)/platforms/$(PNR_PLATFORM)
ECO_FROZEN_lane_pair  ?= $(call pnr_results,lane_pair)/6_final.odb
ECO_FROZEN_driggs_tsc ?= $(call pnr_results,driggs_tsc)/6_final.odb

eco_dir     = $(ECO_ROOT)/$(1)/eco
eco_results = $(CURDIR)/$(call eco_dir,$(1))/pnr/results/$(PNR_PLATFORM)/$(1)/eco
eco_make    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(call eco_dir,$(1))/pnr FLOW_VARIANT=eco \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_THREADS) PNR_LEVEL_TCL=$(PNR_LEVEL_TCL_$(1)) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST_$(1))) $(call eco_liberty,$(1)) $(ECO_MAKE_ARGS_$(1))

# Each corner's Liberty in place of the flow platform's: the kit's standard
# cells, the level's SRAM and, at the top, the partition's ECO view.
eco_corner_files = $(ECO_LIBERTY)/sg13g2_stdcell_$(2).lib $(ECO_SRAM_LIBERTY)/$(ECO_SRAM_$(1))_$(subst m40C,m55C,$(2)).lib \
  $(if $(filter driggs_tsc,$(1)),$(CURDIR)/$(call eco_dir,lane_pair)/views/lane_pair_$(word 1,$(subst _, ,$(2))).lib)
eco_liberty = SLOW_LIB_FILES="$(call eco_corner_files,$(1),slow_1p08V_125C)" \
  TYP_LIB_FILES="$(call eco_corner_files,$(1),typ_1p20V_25C)" \
  FAST_LIB_FILES="$(call eco_corner_files,$(1),fast_1p32V_m40C)"

# $(1) the hash file, $(2) the inputs. The file is rewritten only when the
# hash changes, so the targets behind it follow content, not dates.
define eco_sum
	@mkdir -p $(dir $(1))
	@{ laypnr --version 2>&1 | head -1; for file in $(2); do echo "$$file"; cat "$$file"; done; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# KIT
ECO_KIT_INPUTS = eco/kit.tcl eco/settings.mk $(sort $(wildcard $(ECO_LIBERTY)/sg13g2_stdcell_*.lib)) \
  $(ECO_PLATFORM)/setRC.tcl $(ECO_PLATFORM)/rcx_patterns.rules $(ECO_PLATFORM)/lef/sg13g2_tech.lef
ECO_KIT_FILES  = $(addprefix $(ECO_KIT)/,banned.txt liberty.txt setRC.tcl rcx_patterns.rules rcx_patterns_max.rules rcx_patterns_min.rules)

$(ECO_KIT)/inputs.sha256: FORCE
	$(call eco_sum,$@,$(ECO_KIT_INPUTS))

$(ECO_KIT)/banned.txt: $(ECO_KIT)/inputs.sha256
	KIT_PLATFORM=$(ECO_PLATFORM) KIT_LIBERTY=$(ECO_LIBERTY) KIT_LIBERTY_REVISION=$(ECO_LIBERTY_REVISION) KIT_OUT=$(ECO_KIT) \
	  laypnr -exit -no_init -no_splash -threads $(ECO_THREADS) eco/kit.tcl > $(ECO_KIT)/kit.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_KIT)/kit.log; exit 1; }
	@grep -v "^read \|^generated-by\|STA-9719\|ODB-0227" $(ECO_KIT)/kit.log

.PHONY: eco-kit
eco-kit: $(ECO_KIT)/banned.txt
	@echo "banned cells:"; sed 's/^/  /' $(ECO_KIT)/banned.txt

# LEVELS
# The frozen database is copied into the ECO's own results, and the ECO
# starts from that copy. The stock flow's GDS step then merges the ECO's DEF
# with the SRAMs' GDS and, at the top, with the partition's ECO GDS.
ECO_SCRIPTS = eco/eco.tcl eco/inverters.tcl eco/clock_power.tcl tools/laypnr_eco.tcl eco/extract.tcl flow/scripts/fastroute.tcl flow/scripts/route_layers.tcl $(PNR_LEVEL_TCL_driggs_tsc)
ECO_SCRIPTS_driggs_tsc = eco/sram_reset.tcl
ECO_INPUTS_lane_pair  = $(ECO_FROZEN_lane_pair) flow/lane_pair/config.mk constraints/lane_pair.sdc \
  constraints/lane_pair_shift.sdc
ECO_INPUTS_driggs_tsc = $(ECO_FROZEN_driggs_tsc) flow/driggs_tsc/config.mk constraints/driggs_tsc.sdc \
  constraints/driggs_tsc_shift.sdc \
  $(addprefix $(call eco_dir,lane_pair)/views/,lane_pair.lef lane_pair_slow.lib lane_pair_typ.lib lane_pair_fast.lib) \
  $(call eco_dir,lane_pair)/final.gds

ECO_SRAM_GDS_driggs_tsc  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
ECO_MAKE_ARGS_driggs_tsc = PARTITION=$(CURDIR)/$(call eco_dir,lane_pair)/views \
  ADDITIONAL_GDS="$(ECO_SRAM_GDS_driggs_tsc) $(CURDIR)/$(call eco_dir,lane_pair)/final.gds"

# The layout's settings of the ECO (slack targets, recovery, the kit's
# Liberty) stand in eco/settings.mk, which the Makefile reads first.

# Variables of flow.mk, which make reads after this file, are expanded in
# the recipes only ($$ below).
# The kit is built before the level's inputs are hashed, since they hold
# its files: hashed ahead of it, a new build folder built each level twice.
define eco_level
$(call eco_dir,$(1))/inputs.sha256: FORCE $(ECO_KIT)/banned.txt
	$$(call eco_sum,$$@,$$(ECO_INPUTS_$(1)) $$(ECO_SCRIPTS) $$(ECO_SCRIPTS_$(1)) $$(ECO_KIT_FILES) tools/eco.mk eco/settings.mk)

$(call eco_dir,$(1))/final.def: $(call eco_dir,$(1))/inputs.sha256 $(ECO_KIT)/banned.txt
	rm -rf $(call eco_dir,$(1))/pnr $(call eco_dir,$(1))/reports $(call eco_dir,$(1))/final.*
	mkdir -p $$(call eco_results,$(1))
	cp $$(ECO_FROZEN_$(1)) $$(call eco_results,$(1))/frozen.odb
	$$(call eco_make,$(1)) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco CORNERS="slow typ fast" \
	  ECO_START=$$(call eco_results,$(1))/frozen.odb ECO_SDC=$(CURDIR)/constraints/$(1).sdc \
	  ECO_SHIFT_SDC=$(CURDIR)/constraints/$(1)_shift.sdc $$(ECO_TARGETS_$(1)) \
	  ECO_KIT=$(CURDIR)/$(ECO_KIT) ECO_REPAIR_TCL=$(CURDIR)/tools/laypnr_eco.tcl ECO_OUT=$(CURDIR)/$(call eco_dir,$(1))/reports > /dev/null \
	  || { tail -30 $(call eco_dir,$(1))/pnr/logs/$$(PNR_PLATFORM)/$(1)/eco/eco.log; exit 1; }
	$$(call eco_make,$(1)) do-gds > $(call eco_dir,$(1))/gds.log 2>&1 || { tail -20 $(call eco_dir,$(1))/gds.log; exit 1; }
	for kind in odb gds v sdc; do cp $$(call eco_results,$(1))/6_final.$$$$kind $(call eco_dir,$(1))/final.$$$$kind; done
	cp $$(call eco_results,$(1))/6_final.def $$@
	@cat $(call eco_dir,$(1))/reports/eco.figures

eco-$(1): $(call eco_dir,$(1))/final.def
.PHONY: eco-$(1)
endef

$(eval $(call eco_level,lane_pair))
$(eval $(call eco_level,driggs_tsc))

$(call eco_dir,driggs_tsc)/inputs.sha256: eco-views-lane_pair

# PARTITION VIEWS
# From the ECO database, one corner a session, each with the functional
# constraints of its corner's ECO scene (scan_en left free by the flow's
# TEST_PINS_FREE, no driving cell) and the ECO's final extraction with that
# corner's updated rules, which sign-off reads too.
ECO_VIEWS   = $(call eco_dir,lane_pair)/views
ECO_REPORTS = $(call eco_dir,lane_pair)/reports

$(ECO_VIEWS)/inputs.sha256: FORCE
	$(call eco_sum,$@,$(call eco_dir,lane_pair)/final.def flow/scripts/partition_views.tcl tools/eco.mk eco/settings.mk \
	  $(ECO_KIT_FILES) $(foreach corner,slow typ fast,$(ECO_REPORTS)/func_$(corner).sdc $(ECO_REPORTS)/eco.$(corner).spef))

$(ECO_VIEWS)/lane_pair.lef: $(ECO_VIEWS)/inputs.sha256 $(call eco_dir,lane_pair)/final.def
	rm -f $(ECO_VIEWS)/lane_pair* $(ECO_VIEWS)/views*.sdc
	for corner in slow typ fast; do \
	  grep -v '^set_driving_cell' $(ECO_REPORTS)/func_$$corner.sdc > $(ECO_VIEWS)/views_$$corner.sdc || exit 1; \
	  $(call eco_make,lane_pair) run RUN_SCRIPT=$(CURDIR)/flow/scripts/partition_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEW_SOURCE=6_final VIEW_SDC=$(CURDIR)/$(ECO_VIEWS)/views_$$corner.sdc \
	    VIEW_SPEF=$(CURDIR)/$(ECO_REPORTS)/eco.$$corner.spef VIEW_OUT=$(CURDIR)/$(ECO_VIEWS) > /dev/null || exit 1; \
	done

.PHONY: eco-views-lane_pair
eco-views-lane_pair: eco-lane_pair $(ECO_VIEWS)/lane_pair.lef

# OWN CHECKS
# make eco-check: no banned instance in either ECO netlist, and the frozen
# and ECO layouts of each level alike in outline, SRAM and partition places
# and pins; the partition's ECO abstract alike with the one that the frozen
# top was built on. Each layout is reduced to a sorted list in laypnr
# (eco/fingerprint.tcl), and the lists must be equal. The bad cases in
# tests/cases must fail, each for its own reason.
ECO_CHECK_DIR   = $(ECO_ROOT)/eco/check
ECO_TECH_LEF    = $(ECO_PLATFORM)/lef/sg13g2_tech.lef
ECO_CASE_LEFS   = $(ECO_TECH_LEF) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  tests/cases/eco_frozen.lef
eco_fingerprint = laypnr -exit -no_init -no_splash -threads $(ECO_THREADS) eco/fingerprint.tcl

# $(1) name, $(2) and $(3) the settings of the frozen and of the ECO side
eco_compare = { FINGERPRINT_OUT=$(ECO_CHECK_DIR)/$(1).frozen $(2) $(eco_fingerprint) > $(ECO_CHECK_DIR)/$(1).frozen.log 2>&1 \
  && FINGERPRINT_OUT=$(ECO_CHECK_DIR)/$(1).eco $(3) $(eco_fingerprint) > $(ECO_CHECK_DIR)/$(1).eco.log 2>&1 \
  || { echo "FAIL $(1): a side could not be read"; tail -3 $(ECO_CHECK_DIR)/$(1).*.log; false; }; } \
  && { diff $(ECO_CHECK_DIR)/$(1).frozen $(ECO_CHECK_DIR)/$(1).eco > $(ECO_CHECK_DIR)/$(1).diff \
  && echo "PASS $(1): $$(wc -l < $(ECO_CHECK_DIR)/$(1).eco) lines alike" \
  || { echo "FAIL $(1): frozen and ECO differ"; head -20 $(ECO_CHECK_DIR)/$(1).diff; false; }; }

.PHONY: eco-check
eco-check: $(ECO_KIT)/banned.txt
	@rm -rf $(ECO_CHECK_DIR)
	@mkdir -p $(ECO_CHECK_DIR)
	@status=0; \
	tclsh eco/banned_instances.tcl $(ECO_KIT)/banned.txt $(call eco_dir,lane_pair)/final.v $(call eco_dir,driggs_tsc)/final.v \
	  || status=1; \
	$(call eco_compare,lane_pair_layout,FINGERPRINT_DB=$(call eco_results,lane_pair)/frozen.odb,FINGERPRINT_DB=$(call eco_dir,lane_pair)/final.odb) \
	  || status=1; \
	$(call eco_compare,driggs_tsc_layout,FINGERPRINT_DB=$(call eco_results,driggs_tsc)/frozen.odb,FINGERPRINT_DB=$(call eco_dir,driggs_tsc)/final.odb) \
	  || status=1; \
	$(call eco_compare,lane_pair_abstract,FINGERPRINT_DB=$(call eco_results,driggs_tsc)/frozen.odb FINGERPRINT_MASTER=lane_pair,FINGERPRINT_LEFS="$(ECO_TECH_LEF) $(ECO_VIEWS)/lane_pair.lef" FINGERPRINT_MASTER=lane_pair) \
	  || status=1; \
	echo "expecting tests/cases/eco_banned.v, eco_moved.def and eco_moved.lef to fail"; \
	out=$$(tclsh eco/banned_instances.tcl $(ECO_KIT)/banned.txt tests/cases/eco_banned.v); echo "$$out"; \
	echo "$$out" | grep -q "^FAIL banned instances: 2 of 3 " || { echo "FAIL: the banned instances of the case were not found"; status=1; }; \
	out=$$($(call eco_compare,case_layout,FINGERPRINT_DB=tests/cases/eco_frozen.def FINGERPRINT_LEFS="$(ECO_CASE_LEFS)",FINGERPRINT_DB=tests/cases/eco_moved.def FINGERPRINT_LEFS="$(ECO_CASE_LEFS)")); \
	echo "$$out"; echo "$$out" | grep -q "^FAIL case_layout: frozen and ECO differ" \
	  && [ $$(grep -c "^[<>] macro" $(ECO_CHECK_DIR)/case_layout.diff) = 4 ] \
	  || { echo "FAIL: the moved SRAM and partition of the case were not both found"; status=1; }; \
	out=$$($(call eco_compare,case_abstract,FINGERPRINT_LEFS="$(ECO_TECH_LEF) tests/cases/eco_frozen.lef" FINGERPRINT_MASTER=lane_pair,FINGERPRINT_LEFS="$(ECO_TECH_LEF) tests/cases/eco_moved.lef" FINGERPRINT_MASTER=lane_pair)); \
	echo "$$out"; echo "$$out" | grep -q "^FAIL case_abstract: frozen and ECO differ" \
	  || { echo "FAIL: the moved pin of the case was not found"; status=1; }; \
	[ $$status = 0 ] && echo "PASS eco-check" || echo "FAIL eco-check"; \
	exit $$status

# FROZEN BUILD ON THE KIT'S LIBERTY
# make frozen-kit-timing times the frozen build, as released, on the kit's
# standard-cell Liberty that the ECO build is signed off on: the partition's
# views are written again from its routed database with that Liberty, one
# corner a session, and sign-off times both levels (timing only) with
# configurations that differ from the frozen ones in the Liberty alone.
KIT_VIEWS  = build/lane_pair/views_kit
KIT_TIMING = build/kit_timing
kit_corners = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\n[[corner]]\nname = "$(corner)"\nlib = "$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib"\n)

.PHONY: frozen-kit-views frozen-kit-timing
frozen-kit-views:
	mkdir -p $(KIT_VIEWS)
	grep -v '^set_driving_cell' $(call pnr_results,lane_pair)/6_final.sdc > $(KIT_VIEWS)/views.sdc
	for corner in slow typ fast; do \
	  $(call pnr_make,lane_pair) run RUN_SCRIPT=$(CURDIR)/flow/scripts/partition_views.tcl RUN_LOG_NAME_STEM=views_kit_$$corner \
	    $(call eco_liberty,lane_pair) CORNERS=$$corner VIEW_SOURCE=6_final VIEW_SDC=$(CURDIR)/$(KIT_VIEWS)/views.sdc \
	    VIEW_OUT=$(CURDIR)/$(KIT_VIEWS) > /dev/null || exit 1; \
	done

frozen-kit-timing: frozen-kit-views
	mkdir -p $(KIT_TIMING)
	{ cat signoff/lane_pair.toml; printf '$(kit_corners)'; } > $(KIT_TIMING)/lane_pair_kit.toml
	{ sed 's#build/lane_pair/views/lane_pair_\([a-z]*\)\.lib#$(KIT_VIEWS)/lane_pair_\1.lib#g' signoff/driggs_tsc.toml; \
	  printf '$(kit_corners)'; } > $(KIT_TIMING)/driggs_tsc_kit.toml
	grep -q '$(KIT_VIEWS)/lane_pair_slow.lib' $(KIT_TIMING)/driggs_tsc_kit.toml
	@status=0; for level in lane_pair driggs_tsc; do \
	  signoff run $(KIT_TIMING)/$${level}_kit.toml --only timing --out $(KIT_TIMING)/$$level > $(KIT_TIMING)/$$level.log 2>&1; \
	  cat $(KIT_TIMING)/$$level.log; \
	  grep -q "^SIGNOFF \(PARTIAL\|FAIL\)" $(KIT_TIMING)/$$level.log || { echo "FAIL: no timing verdict for $$level"; status=1; }; \
	done; exit $$status
