# Layout settings of the ECO
include eco/settings.mk

# Steps that name a tool are in the includes under tools/.
include $(sort $(wildcard tools/*.mk))

.DEFAULT_GOAL := help

.PHONY: help synth place-all ci signoff

help:
	@echo "make synth              netlists of both levels"
	@echo "make place-lane_pair    partition through placement"
	@echo "make place-driggs_tsc   top through placement, on the partition's views"
	@echo "make ci-flow            partition through global placement, with its checks"
	@echo "make floorplan-check    placed levels against the floorplan targets"
	@echo "make ci                 the checks that run on every landing"
	@echo "make signoff            both levels, frozen and ECO, to GDS, sign-off and own checks"
	@echo "make eco-driggs_tsc     the late kit update's ECO on the frozen databases (eco-lane_pair first)"
	@echo "make handoff            hand-off views of both builds in build/handoff"
	@echo "make handoff-check      plain SDC and top timing models of the hand-off, checked"

synth: $(NETLIST_lane_pair) $(NETLIST_driggs_tsc)

place-all: place-lane_pair place-driggs_tsc

ci:
	scripts/ci_steps.sh

# DC electromigration of the supply grids, on the current files of both levels' sign-off runs
EM_PAIR_OUT ?= build/signoff/lane_pair_full
EM_TOP_OUT ?= build/signoff/driggs_tsc_full
EM_DIR ?= build/em

.PHONY: em-check em-check-bad
em-check:
	python3 scripts/em_check.py $(EM_PAIR_OUT) $(EM_TOP_OUT) --out $(EM_DIR)

# Passes only when each bad case ends as it must: 1 for a current over its limit,
# 2 for a row that no shape of the grid holds.
em-check-bad:
	@for case in em_overload:1 em_stray:2; do \
	  python3 scripts/em_check.py tests/cases/$${case%:*} --out build/em/bad \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef; \
	  status=$$?; \
	  if [ $$status -ne $${case#*:} ]; then echo "$${case%:*} ended with $$status, not $${case#*:}"; exit 1; fi; \
	done

signoff:
	bash scripts/signoff_all.sh

# ECO RTL
# The RTL of the ECO build and of revision B: the frozen RTL of rtl/ with the
# patches of eco/rtl applied in order (design_eco.json and
# designs/lane_pair_eco.json list it). build/eco_check/rtl holds the frozen
# RTL with the SRAM input check alone, on which that check must fail.
ECO_RTL_PATCHES = eco/rtl/sram_check.patch eco/rtl/sram_reset.patch

.PHONY: eco-rtl
eco-rtl:
	@scripts/eco_rtl.sh build/eco $(ECO_RTL_PATCHES)
	@scripts/eco_rtl.sh build/eco_check eco/rtl/sram_check.patch

# OWN CHECKS OF THE ECO BUILD
# The frozen build's checks, pointed at the ECO's netlists and at the ECO's
# sign-off runs, whose parasitics carry the updated wire capacitance.
.PHONY: flat-timing-eco scan-flush-eco em-check-eco
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_PAIR_OUT=build/signoff/lane_pair_eco \
	  FLAT_TOP_OUT=build/signoff/driggs_tsc_eco FLAT_DIR=build/flat_eco FLAT_LIBERTY=$(ECO_LIBERTY)

scan-flush-eco:
	$(MAKE) --no-print-directory scan-flush-lane_pair scan-flush-driggs_tsc SCAN_DIR=build/scan_eco \
	  NETLIST=build/lane_pair/eco/final.v TOP_NETLIST=build/driggs_tsc/eco/final.v PAIR_NETLIST=build/lane_pair/eco/final.v

em-check-eco:
	$(MAKE) --no-print-directory em-check EM_PAIR_OUT=build/signoff/lane_pair_eco \
	  EM_TOP_OUT=build/signoff/driggs_tsc_eco
