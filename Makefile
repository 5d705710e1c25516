# Steps that name a tool are in the includes under tools/.
include $(sort $(wildcard tools/*.mk))

.DEFAULT_GOAL := help

.PHONY: help synth place-all ci

help:
	@echo "make synth              netlists of both levels"
	@echo "make place-lane_pair    partition through placement"
	@echo "make place-driggs_tsc   top through placement, on the partition's views"
	@echo "make ci-flow            partition through global placement, with its checks"
	@echo "make floorplan-check    placed levels against the floorplan targets"
	@echo "make ci                 the checks that run on every landing"

synth: $(NETLIST_lane_pair) $(NETLIST_driggs_tsc)

place-all: place-lane_pair place-driggs_tsc

ci:
	scripts/ci_steps.sh
