# HAND-OFF VIEWS
# make handoff copies what chip integration takes of each build and level into
# build/handoff/BUILD/LEVEL. It builds nothing upstream: a missing input stops
# that level with the input's name, and the other levels go on.

HANDOFF_BUILDS  ?= frozen eco
HANDOFF_LEVELS   = lane_pair driggs_tsc
HANDOFF_ROOT    ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# LAYOUTS, PARTITION VIEWS AND SIGN-OFF RUNS
handoff_layout_frozen = build/$(1)/final
handoff_layout_eco    = build/$(1)/eco
handoff_views_frozen  = build/lane_pair/views
handoff_views_eco     = build/lane_pair/eco/views
handoff_partition_gds_frozen = build/lane_pair/final/final.gds
handoff_partition_gds_eco    = build/lane_pair/eco/final.gds

HANDOFF_RUN_frozen_lane_pair  ?= build/signoff/lane_pair_full
HANDOFF_RUN_frozen_driggs_tsc ?= build/signoff/driggs_tsc_full
HANDOFF_RUN_eco_lane_pair     ?= build/signoff/lane_pair_eco
HANDOFF_RUN_eco_driggs_tsc    ?= build/signoff/driggs_tsc_eco
handoff_config_frozen = signoff/$(1).toml
handoff_config_eco    = signoff/$(1)_eco.toml

HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/$(PNR_PLATFORM)
HANDOFF_SRAMS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
HANDOFF_LEFS_lane_pair  = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(HANDOFF_SRAMS)/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
HANDOFF_LEFS_driggs_tsc = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(HANDOFF_SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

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

handoff_pnr = laypnr -exit -no_init -no_splash -threads $(HANDOFF_THREADS) /dev/stdin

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
need constraints/$(2).sdc "functional mode"; \
need constraints/$(2)_shift.sdc "shift mode"; \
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
cp constraints/$(2).sdc $$work/$(2)_func.sdc; \
cp constraints/$(2)_shift.sdc $$work/$(2)_shift.sdc; \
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
commit=$$(git rev-parse HEAD); \
changed=$$(git status --porcelain --untracked-files=no | wc -l); \
test $$changed = 0 || commit="$$commit, with $$changed tracked files changed in the checkout"; \
{ echo "Driggs-TSC hand-off, $(2), $(1) build"; \
  echo "commit: $$commit"; \
  echo "sign-off run: $$run, $$verdict"; \
  echo "SPEF: from the sign-off run$${extracted:+, except$$extracted, extracted here from its layout}"; \
  echo "SDC: constraints/$(2).sdc and constraints/$(2)_shift.sdc, which source /opt/signoff/sdc.tcl"; \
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

HANDOFF_TARGETS = $(foreach build,frozen eco,$(foreach level,$(HANDOFF_LEVELS),handoff-$(build)-$(level)))

.PHONY: handoff $(HANDOFF_TARGETS)
$(HANDOFF_TARGETS): handoff-%:
	@$(call handoff_level,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# Every level is tried, and the target fails at the end if one of them did.
handoff:
	@test -z "$(filter-out frozen eco,$(HANDOFF_BUILDS))" || { echo "HANDOFF_BUILDS takes frozen and eco"; exit 1; }
	@status=0; \
	for build in $(HANDOFF_BUILDS); do \
	  for level in $(HANDOFF_LEVELS); do \
	    $(MAKE) --no-print-directory handoff-$$build-$$level || status=1; \
	  done; \
	done; \
	exit $$status
