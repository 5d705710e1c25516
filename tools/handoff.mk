# HAND-OFF VIEWS
# make handoff copies what chip integration takes of each build and level into
# build/handoff/BUILD/LEVEL, and writes there the plain SDC of each mode and
# corner and the top's timing models. It builds nothing upstream: a missing
# input stops that level with the input's name, and the other levels go on.

HANDOFF_BUILDS  ?= frozen eco b
HANDOFF_LEVELS   = lane_pair driggs_tsc
HANDOFF_ROOT    ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# LAYOUTS, PARTITION VIEWS AND SIGN-OFF RUNS
# Revision B (build b) is the ECO partition under revision B of the top.
handoff_layout_frozen = build/$(1)/final
handoff_layout_eco    = build/$(1)/eco
handoff_layout_b      = $(if $(filter lane_pair,$(1)),build/lane_pair/eco,build/driggs_tsc_b/final)
handoff_views_frozen  = build/lane_pair/views
handoff_views_eco     = build/lane_pair/eco/views
handoff_views_b       = build/lane_pair/eco/views
handoff_partition_gds_frozen = build/lane_pair/final/final.gds
handoff_partition_gds_eco    = build/lane_pair/eco/final.gds
handoff_partition_gds_b      = build/lane_pair/eco/final.gds
handoff_views_source_frozen  = the partition's routed database, extracted in its view session
handoff_views_source_eco     = the partition's ECO database with the ECO's final extraction (the sign-off's updated rules) and each corner's functional constraints
handoff_views_source_b       = $(handoff_views_source_eco)

HANDOFF_RUN_frozen_lane_pair  ?= build/signoff/lane_pair_full
HANDOFF_RUN_frozen_driggs_tsc ?= build/signoff/driggs_tsc_full
HANDOFF_RUN_eco_lane_pair     ?= build/signoff/lane_pair_eco
HANDOFF_RUN_eco_driggs_tsc    ?= build/signoff/driggs_tsc_eco
HANDOFF_RUN_b_lane_pair       ?= build/signoff/lane_pair_eco
HANDOFF_RUN_b_driggs_tsc      ?= build/signoff/driggs_tsc_b
handoff_config_frozen = signoff/$(1).toml
handoff_config_eco    = signoff/$(1)_eco.toml
handoff_config_b      = $(if $(filter lane_pair,$(1)),signoff/lane_pair_eco.toml,signoff/driggs_tsc_b.toml)

HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/$(PNR_PLATFORM)
HANDOFF_SRAMS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
HANDOFF_LEFS_lane_pair  = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(HANDOFF_SRAMS)/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
HANDOFF_LEFS_driggs_tsc = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(HANDOFF_SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# LIBERTY OF ONE CORNER
# $(1) level, $(2) corner, $(3) build. The frozen build takes the standard
# cells' Liberty of the flow platform (revision 0.1.3), the ECO build the
# kit's own (eco/settings.mk). The SRAM's fast view is characterized at -55 C.
# The top's also needs the partition's view of the corner, which the
# callers add from their own partition folder.
handoff_stdcell_frozen  = $(HANDOFF_PLATFORM)/lib
handoff_stdcell_eco     = $(ECO_LIBERTY)
handoff_stdcell_b       = $(ECO_LIBERTY)
HANDOFF_SRAM_lane_pair  = RM_IHPSG13_1P_256x16_c2_bm_bist
HANDOFF_SRAM_driggs_tsc = RM_IHPSG13_1P_256x32_c2_bm_bist
handoff_liberty = $(handoff_stdcell_$(3))/sg13g2_stdcell_$(2).lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(HANDOFF_SRAM_$(1))_$(subst m40C,m55C,$(2)).lib
handoff_short = $(word 1,$(subst _, ,$(1)))
HANDOFF_MODES = func shift
# $(1) level, $(2) mode, $(3) build: revision B's top has functional
# constraints of its own.
handoff_committed_sdc = constraints/$(1)$(if $(filter shift,$(2)),_shift,$(if $(filter b_driggs_tsc,$(3)_$(1)),_b)).sdc

# RULES FOR A MISSING CORNER
# A corner that the sign-off run lacks is extracted here from the run's layout
# with the rules of that run's configuration. The frozen runs read the kit's
# rules and give the slow and fast SPEF 12% more and 12% less capacitance
# through their C_UNIT line, so a frozen corner extracted here gets the same
# unit. The ECO runs read the updated kit's rules of each corner as they are.
# laypnr's extraction finds about 4% more wire capacitance on the partition
# than the sign-off's, so the MANIFEST names every corner extracted here.
handoff_rules_frozen_slow_1p08V_125C = $(HANDOFF_PLATFORM)/rcx_patterns.rules
handoff_rules_frozen_typ_1p20V_25C   = $(HANDOFF_PLATFORM)/rcx_patterns.rules
handoff_rules_frozen_fast_1p32V_m40C = $(HANDOFF_PLATFORM)/rcx_patterns.rules
handoff_unit_frozen_slow_1p08V_125C  = 1.12
handoff_unit_frozen_typ_1p20V_25C    = 1
handoff_unit_frozen_fast_1p32V_m40C  = 0.88
handoff_rules_eco_slow_1p08V_125C    = $(ECO_KIT)/rcx_patterns_max.rules
handoff_rules_eco_typ_1p20V_25C      = $(ECO_KIT)/rcx_patterns.rules
handoff_rules_eco_fast_1p32V_m40C    = $(ECO_KIT)/rcx_patterns_min.rules
handoff_unit_eco_slow_1p08V_125C     = 1
handoff_unit_eco_typ_1p20V_25C       = 1
handoff_unit_eco_fast_1p32V_m40C     = 1
$(foreach corner,$(HANDOFF_CORNERS),$(eval handoff_rules_b_$(corner) = $$(handoff_rules_eco_$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval handoff_unit_b_$(corner) = $$(handoff_unit_eco_$(corner))))

handoff_pnr = laypnr -exit -no_init -no_splash -threads $(HANDOFF_THREADS) /dev/stdin
handoff_sta = env -u TEST_PINS_FREE openroad -no_splash -no_init -exit -threads 1

# ONE LEVEL OF ONE BUILD
# $(1) build, $(2) level. The netlists come from the sign-off run's layout,
# whose names its SPEF uses. A run counts only if it was made on the layout
# and views handed off: a finished run by the hashes of its report, one still
# running by its copy of the DEF. Files are written to LEVEL.partial and take
# its place only when all are there. A failed level also removes the folder
# of an earlier hand-off, which no longer matches the build.
define handoff_level
set -e; \
out=$(HANDOFF_ROOT)/$(1)/$(2); work=$$out.partial; logs=$(HANDOFF_ROOT)/logs; \
layout=$(call handoff_layout_$(1),$(2)); views=$(handoff_views_$(1)); run=$(HANDOFF_RUN_$(1)_$(2)); \
partition_gds=$(if $(filter driggs_tsc,$(2)),$(handoff_partition_gds_$(1))); \
trap 'rm -rf $$work; test -n "$$finished" || rm -rf $$out' EXIT; finished=; \
\
missing=0; \
need() { test -s "$$1" || { echo "handoff $(1)/$(2): missing $$1 ($$2)"; missing=1; }; }; \
need $$layout/final.gds "GDS of the $(1) build"; \
need $$layout/final.def "layout of the $(1) build"; \
need $$views/lane_pair.lef "partition abstract"; \
test $(2) = driggs_tsc || for view in slow typ fast; do need $$views/lane_pair_$$view.lib "partition Liberty"; done; \
test $(2) = lane_pair || need $$partition_gds "partition GDS in the top's"; \
need $(call handoff_committed_sdc,$(2),func,$(1)) "functional mode"; \
need constraints/$(2)_shift.sdc "shift mode"; \
for lib in $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_liberty,$(2),$(corner),$(1))); do need $$lib "Liberty of a corner"; done; \
test $(2) = lane_pair || for edge in north south; do need flow/driggs_tsc/pins_$$edge.txt "pin order"; done; \
if [ -d $$run ]; then \
  for kind in v pg.v def; do need $$run/layout/final.$$kind "layout of the sign-off run"; done; \
  $(foreach corner,$(HANDOFF_CORNERS),test -s $$run/parasitics/$(corner).spef \
    || need "$(handoff_rules_$(1)_$(corner))" "rules to extract $(corner), which the run lacks";) \
else \
  echo "handoff $(1)/$(2): missing $$run (sign-off run of $(call handoff_config_$(1),$(2)))"; missing=1; \
fi; \
test $$missing = 0 || exit 1; \
\
stale=0; \
if [ -s $$run/report.json ]; then \
  verdict=$$(sed -n 's/^ *"verdict": "\(.*\)",$$/\1/p' $$run/report.json); \
  grep -q "\"$$layout/final.def\":" $$run/report.json \
    || { echo "handoff $(1)/$(2): $$run was run on another layout than $$layout/final.def"; stale=1; }; \
  for file in $$layout/final.gds $$layout/final.def $$views/lane_pair.lef $$views/lane_pair_*.lib $$partition_gds; do \
    if grep -q "\"$$file\":" $$run/report.json; then \
      sum=$$(sha256sum < $$file | cut -c1-64); \
      grep -q "\"$$file\": \"$$sum\"" $$run/report.json \
        || { echo "handoff $(1)/$(2): $$run was run on another $$file"; stale=1; }; \
    fi; \
  done; \
else \
  verdict="not finished"; \
  build_sum=$$(grep -v '^#' $$layout/final.def | sha256sum); \
  run_sum=$$(grep -v '^#' $$run/layout/final.def | sha256sum); \
  test "$$build_sum" = "$$run_sum" \
    || { echo "handoff $(1)/$(2): $$run was run on another layout than $$layout/final.def"; stale=1; }; \
fi; \
test $$stale = 0 || exit 1; \
\
rm -rf $$work; mkdir -p $$work $$logs; \
cp $$layout/final.gds $$work/$(2).gds; \
cp $$run/layout/final.v $$work/$(2).v; \
cp $$run/layout/final.pg.v $$work/$(2).pg.v; \
if [ $(2) = lane_pair ]; then \
  cp $$views/lane_pair.lef $$work/lane_pair.lef; \
  $(foreach corner,$(HANDOFF_CORNERS),cp $$views/lane_pair_$(word 1,$(subst _, ,$(corner))).lib $$work/lane_pair_$(corner).lib;) \
else \
  cp flow/driggs_tsc/pins_north.txt flow/driggs_tsc/pins_south.txt $$work/; \
  { for lef in $(HANDOFF_LEFS_$(2)) $$views/lane_pair.lef; do echo "read_lef $$lef"; done; \
    echo "read_def $$layout/final.def"; \
    echo "write_abstract_lef -bloat_occupied_layers $$work/$(2).lef"; } \
    | $(handoff_pnr) > $$logs/$(1)_$(2)_lef.log 2>&1 && test -s $$work/$(2).lef \
    || { echo "handoff $(1)/$(2): the abstract LEF failed, see $$logs/$(1)_$(2)_lef.log"; exit 1; }; \
fi; \
\
extracted=""; \
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(2),$(corner))) \
\
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(1),$(2),$(mode),$(corner)))) \
$(if $(filter driggs_tsc,$(2)),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model,$(1),$(corner)))) \
\
commit=$$(git rev-parse HEAD); \
changed=$$(git status --porcelain --untracked-files=no | wc -l); \
test $$changed = 0 || commit="$$commit, with $$changed tracked files changed in the checkout"; \
{ echo "Driggs-TSC hand-off, $(2), $(1) build"; \
  echo "commit: $$commit"; \
  echo "sign-off run: $$run, $$verdict"; \
  stdcell=$(handoff_stdcell_$(1))/sg13g2_stdcell_typ_1p20V_25C.lib; \
  echo "standard-cell Liberty: revision $$(sed -n 's/^ *revision : "\$$Revision: \([0-9.]*\) \$$";/\1/p' $$stdcell | head -1), $(handoff_stdcell_$(1))"; \
  echo "SPEF: from the sign-off run$${extracted:+, except$$extracted, extracted here from its layout}"; \
  echo "SDC: $(2)_MODE_CORNER.sdc, plain SDC of $(call handoff_committed_sdc,$(2),func,$(1)) (func) and constraints/$(2)_shift.sdc (shift) for each corner, with every port budget referred to the clock and reference pin that the port budget helper chooses on this netlist and the corner's SPEF"; \
  echo "partition views: lane_pair.lef and lane_pair_CORNER.lib, one corner a session, from $(handoff_views_source_$(1))"; \
  test $(2) = lane_pair || echo "timing model: $(2)_CORNER.lib, from the sign-off run's layout with the corner's SPEF and plain functional SDC, read back and checked"; \
  echo; \
  (cd $$work && sha256sum $$(ls | sort)); } > $$logs/$(1)_$(2)_MANIFEST; \
mv $$logs/$(1)_$(2)_MANIFEST $$work/MANIFEST; \
rm -rf $$out; mv $$work $$out; finished=1; \
echo "handoff $(1)/$(2): $$(ls $$out | wc -l) files in $$out, sign-off run $$verdict$${extracted:+, extracted here:$$extracted}"
endef

# One corner's SPEF: the run's own, or extracted from the run's layout.
define handoff_spef
if [ -s $$run/parasitics/$(3).spef ]; then \
  cp $$run/parasitics/$(3).spef $$work/$(2)_$(3).spef; \
else \
  { for lef in $(HANDOFF_LEFS_$(2)) $(if $(filter driggs_tsc,$(2)),$$views/lane_pair.lef); do echo "read_lef $$lef"; done; \
    echo "read_def $$run/layout/final.def"; \
    echo "extract_parasitics -ext_model_file $(handoff_rules_$(1)_$(3))"; \
    echo "write_spef $$work/$(2)_$(3).spef"; } \
    | $(handoff_pnr) > $$logs/$(1)_$(2)_$(3).log 2>&1 && test -s $$work/$(2)_$(3).spef \
    || { echo "handoff $(1)/$(2): extraction of $(3) failed, see $$logs/$(1)_$(2)_$(3).log"; exit 1; }; \
  sed -i 's/^\*C_UNIT 1 PF$$/*C_UNIT $(handoff_unit_$(1)_$(3)) PF/' $$work/$(2)_$(3).spef; \
  grep -q '^\*C_UNIT $(handoff_unit_$(1)_$(3)) PF$$' $$work/$(2)_$(3).spef \
    || { echo "handoff $(1)/$(2): no C_UNIT of 1 PF in the extracted $(3)"; exit 1; }; \
  extracted="$$extracted $(3)"; \
fi; \
test "$$(tail -n 1 $$work/$(2)_$(3).spef)" = "*END" \
  || { echo "handoff $(1)/$(2): $(3).spef ends early, it may still be being written"; exit 1; };
endef

# One mode's plain SDC at one corner: $(1) build, $(2) level, $(3) mode,
# $(4) corner. The committed SDC is read on the handed-off netlist and SPEF,
# as sign-off reads it, and its helper's choice of reference pin is written
# out with it.
define handoff_sdc
LEVEL=$(2) CORNER=$(4) NETLIST=$$work/$(2).v SPEF=$$work/$(2)_$(4).spef \
  LIBERTY="$(call handoff_liberty,$(2),$(4),$(1)) $(if $(filter driggs_tsc,$(2)),$$views/lane_pair_$(call handoff_short,$(4)).lib)" \
  LEF="$(HANDOFF_LEFS_$(2)) $(if $(filter driggs_tsc,$(2)),$$views/lane_pair.lef)" \
  SDC=$(call handoff_committed_sdc,$(2),$(3),$(1)) PLAIN_OUT=$$work/$(2)_$(3)_$(4).sdc \
  $(handoff_sta) scripts/handoff_sdc.tcl > $$logs/$(1)_$(2)_$(3)_$(4)_sdc.log 2>&1 && test -s $$work/$(2)_$(3)_$(4).sdc \
  || { echo "handoff $(1)/$(2): plain SDC of $(3) at $(4) failed, see $$logs/$(1)_$(2)_$(3)_$(4)_sdc.log"; \
       grep "^FAIL" $$logs/$(1)_$(2)_$(3)_$(4)_sdc.log; exit 1; };
endef

# The top's timing model at one corner: $(1) build, $(2) corner. One corner a
# session, since with several loaded the fast model takes the slow delays.
# The SDC loses its set_driving_cell lines, whose driver would be counted
# into every arc of the model.
define handoff_model
grep -v '^set_driving_cell' $$work/driggs_tsc_func_$(2).sdc > $$logs/$(1)_driggs_tsc_$(2)_model.sdc; \
{ for lef in $(HANDOFF_LEFS_driggs_tsc) $$views/lane_pair.lef; do echo "read_lef $$lef"; done; \
  for lib in $(call handoff_liberty,driggs_tsc,$(2),$(1)) $$views/lane_pair_$(call handoff_short,$(2)).lib; do echo "read_liberty $$lib"; done; \
  echo "read_def $$run/layout/final.def"; \
  echo "read_spef $$work/driggs_tsc_$(2).spef"; \
  echo "read_sdc $$logs/$(1)_driggs_tsc_$(2)_model.sdc"; \
  echo "set_propagated_clock [all_clocks]"; \
  echo "write_timing_model -library_name driggs_tsc_$(2) $$work/driggs_tsc_$(2).lib"; } \
  | $(handoff_pnr) > $$logs/$(1)_driggs_tsc_$(2)_model.log 2>&1 && test -s $$work/driggs_tsc_$(2).lib \
  || { echo "handoff $(1)/driggs_tsc: timing model at $(2) failed, see $$logs/$(1)_driggs_tsc_$(2)_model.log"; exit 1; }; \
LEVEL=driggs_tsc MODEL=$$work/driggs_tsc_$(2).lib NETLIST=$$work/driggs_tsc.v CLOCKS="core_clk apb_clk" \
  LIBERTY="$(call handoff_liberty,driggs_tsc,$(2),$(1)) $$views/lane_pair_$(call handoff_short,$(2)).lib" \
  sta -no_splash -exit scripts/model_check.tcl > $$logs/$(1)_driggs_tsc_$(2)_model_check.log 2>&1 \
  || { echo "handoff $(1)/driggs_tsc: timing model at $(2) failed its check:"; grep "^FAIL" $$logs/$(1)_driggs_tsc_$(2)_model_check.log; exit 1; }; \
grep "^PASS" $$logs/$(1)_driggs_tsc_$(2)_model_check.log | sed 's|^|handoff $(1)/driggs_tsc: |';
endef

HANDOFF_TARGETS = $(foreach build,frozen eco b,$(foreach level,$(HANDOFF_LEVELS),handoff-$(build)-$(level)))

.PHONY: handoff $(HANDOFF_TARGETS)
$(HANDOFF_TARGETS): handoff-%:
	@$(call handoff_level,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# Every level is tried, and the target fails at the end if one of them did.
handoff:
	@test -z "$(filter-out frozen eco b,$(HANDOFF_BUILDS))" || { echo "HANDOFF_BUILDS takes frozen, eco and b"; exit 1; }
	@status=0; \
	for build in $(HANDOFF_BUILDS); do \
	  for level in $(HANDOFF_LEVELS); do \
	    $(MAKE) --no-print-directory handoff-$$build-$$level || status=1; \
	  done; \
	done; \
	exit $$status

# HAND-OFF CHECKS
# make handoff-sdc-check reads, at each corner, the committed SDC with the
# port budget helper and the handed-off plain SDC without it, each in a
# session of its own on the handed-off netlist and SPEF, and compares every
# port delay of the two (scripts/sdc_check.tcl). A copy of one plain SDC with
# a budget moved by 0.1 ns (tests/cases/handoff_sdc_budget.sed) must fail.
# make handoff-model-check reads each top timing model back, and the bad
# model of tests/cases must fail. make handoff-check runs both.
HANDOFF_CHECK_DIR = $(HANDOFF_ROOT)/check
HANDOFF_SDC_CHECKS = $(foreach build,$(HANDOFF_BUILDS),$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),handoff-sdc-check-$(build)-$(level)-$(mode)-$(corner)))))
HANDOFF_CASE_BUILD = $(word 1,$(HANDOFF_BUILDS))
HANDOFF_CASE = $(HANDOFF_CHECK_DIR)/$(HANDOFF_CASE_BUILD)_driggs_tsc_func_slow_1p08V_125C

# $(1) build, $(2) level, $(3) corner: the settings of a session on the
# handed-off netlist and SPEF, with the handed-off partition's views at the top
handoff_check_design = LEVEL=$(2) CORNER=$(3) NETLIST=$(HANDOFF_ROOT)/$(1)/$(2)/$(2).v \
  SPEF=$(HANDOFF_ROOT)/$(1)/$(2)/$(2)_$(3).spef \
  LIBERTY="$(call handoff_liberty,$(2),$(3),$(1)) $(if $(filter driggs_tsc,$(2)),$(HANDOFF_ROOT)/$(1)/lane_pair/lane_pair_$(3).lib)" \
  LEF="$(HANDOFF_LEFS_$(2)) $(if $(filter driggs_tsc,$(2)),$(HANDOFF_ROOT)/$(1)/lane_pair/lane_pair.lef)"

# $(1) build, $(2) level, $(3) mode, $(4) corner
define handoff_sdc_check
name=$(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3)_$(4); \
$(call handoff_check_design,$(1),$(2),$(4)) SDC=$(call handoff_committed_sdc,$(2),$(3),$(1)) EFFECTIVE_OUT=$$name.committed \
  $(handoff_sta) scripts/handoff_sdc.tcl > $$name.committed.log 2>&1 \
  || { echo "FAIL sdc $(1)/$(2)/$(3)/$(4): the committed SDC could not be read, see $$name.committed.log"; exit 1; }; \
$(call handoff_check_design,$(1),$(2),$(4)) SDC=$(HANDOFF_ROOT)/$(1)/$(2)/$(2)_$(3)_$(4).sdc EFFECTIVE_OUT=$$name.handed_off \
  $(handoff_sta) scripts/handoff_sdc.tcl > $$name.handed_off.log 2>&1 \
  || { echo "FAIL sdc $(1)/$(2)/$(3)/$(4): the handed-off SDC could not be read, see $$name.handed_off.log"; grep "^FAIL" $$name.handed_off.log; exit 1; }; \
grep -q "port budget helper not loaded" $$name.handed_off.log \
  || { echo "FAIL sdc $(1)/$(2)/$(3)/$(4): the handed-off SDC loads the port budget helper"; exit 1; }; \
tclsh scripts/sdc_check.tcl $(1)/$(2)/$(3)/$(4) $$name.committed $$name.handed_off
endef

.PHONY: handoff-check handoff-sdc-check handoff-model-check $(HANDOFF_SDC_CHECKS)
$(HANDOFF_SDC_CHECKS): handoff-sdc-check-%:
	@$(call handoff_sdc_check,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)),$(word 4,$(subst -, ,$*)))

# Every check of the list must pass, and the bad case must fail on the budget
# it moves, with the reference pin kept.
handoff-sdc-check:
	@rm -rf $(HANDOFF_CHECK_DIR)/*_func_* $(HANDOFF_CHECK_DIR)/*_shift_* $(HANDOFF_CHECK_DIR)/case_*
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(MAKE) --no-print-directory -k -O -j $(HANDOFF_THREADS) $(HANDOFF_SDC_CHECKS) > $(HANDOFF_CHECK_DIR)/sdc.log 2>&1; \
	grep "^PASS\|^FAIL" $(HANDOFF_CHECK_DIR)/sdc.log; \
	status=0; \
	passed=$$(grep -c "^PASS sdc " $(HANDOFF_CHECK_DIR)/sdc.log); \
	if [ "$$passed" != $(words $(HANDOFF_SDC_CHECKS)) ]; then \
	  echo "FAIL: $$passed of $(words $(HANDOFF_SDC_CHECKS)) SDC checks passed, see $(HANDOFF_CHECK_DIR)/sdc.log"; status=1; \
	fi; \
	echo "expecting tests/cases/handoff_sdc_budget.sed to fail"; \
	case=$(HANDOFF_CHECK_DIR)/case_budget; \
	plain=$(HANDOFF_ROOT)/$(HANDOFF_CASE_BUILD)/driggs_tsc/driggs_tsc_func_slow_1p08V_125C.sdc; \
	sed -f tests/cases/handoff_sdc_budget.sed $$plain > $$case.sdc; \
	if cmp -s $$plain $$case.sdc || ! test -s $(HANDOFF_CASE).committed; then \
	  echo "FAIL: the bad case could not be made from $$plain"; status=1; \
	else \
	  $(call handoff_check_design,$(HANDOFF_CASE_BUILD),driggs_tsc,slow_1p08V_125C) SDC=$$case.sdc EFFECTIVE_OUT=$$case.handed_off \
	    $(handoff_sta) scripts/handoff_sdc.tcl > $$case.log 2>&1; \
	  out=$$(tclsh scripts/sdc_check.tcl case_budget $(HANDOFF_CASE).committed $$case.handed_off); result=$$?; \
	  echo "$$out"; \
	  test $$result = 1 && echo "$$out" | grep -q "^FAIL sdc case_budget: output cor_lane0\[0\] max rise against core_clk rise: 3.400000 from \(.*\) in committed, 3.500000 from \1 in handed-off$$" \
	    || { echo "FAIL: the moved budget of the case was not found"; status=1; }; \
	fi; \
	[ $$status = 0 ] && echo "PASS handoff-sdc-check" || echo "FAIL handoff-sdc-check"; \
	exit $$status

# $(1) build, $(2) corner, $(3) model
handoff_model_check = LEVEL=driggs_tsc MODEL=$(3) NETLIST=$(HANDOFF_ROOT)/$(1)/driggs_tsc/driggs_tsc.v CLOCKS="core_clk apb_clk" \
  LIBERTY="$(call handoff_liberty,driggs_tsc,$(2),$(1)) $(HANDOFF_ROOT)/$(1)/lane_pair/lane_pair_$(2).lib" \
  sta -no_splash -exit scripts/model_check.tcl 2>&1 | grep "^PASS\|^FAIL"; test $${PIPESTATUS[0]} = 0

handoff-model-check: SHELL = /bin/bash
handoff-model-check:
	@status=0; \
	$(foreach build,$(HANDOFF_BUILDS),$(foreach corner,$(HANDOFF_CORNERS),\
	  { $(call handoff_model_check,$(build),$(corner),$(HANDOFF_ROOT)/$(build)/driggs_tsc/driggs_tsc_$(corner).lib); } || status=1;)) \
	echo "expecting tests/cases/handoff_model_bad.lib to fail"; \
	out=$$($(call handoff_model_check,$(HANDOFF_CASE_BUILD),slow_1p08V_125C,tests/cases/handoff_model_bad.lib)); result=$$?; \
	echo "$$out"; \
	test $$result != 0 && echo "$$out" | grep -q "^FAIL model handoff_model_bad.lib: port apb_clk missing" \
	  && echo "$$out" | grep -q "^FAIL model handoff_model_bad.lib: no hold arc of core_clk" \
	  || { echo "FAIL: the missing port and arcs of the case were not found"; status=1; }; \
	[ $$status = 0 ] && echo "PASS handoff-model-check" || echo "FAIL handoff-model-check"; \
	exit $$status

handoff-check:
	@status=0; \
	$(MAKE) --no-print-directory handoff-sdc-check || status=1; \
	$(MAKE) --no-print-directory handoff-model-check || status=1; \
	exit $$status
