# FOUR-STATE RESET CHECK
# make xcheck runs tb/reset_xcheck_tb.sv in poppy, from an all-unknown start,
# on the RTL and on the synthesized netlists of both levels, then on two bad
# copies (a lost reset in the RTL and in the partition netlist), which must
# fail. A run passes only on exit 0 with XCHECK PASS and no error in its log.

XCHECK_KIT      ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
XCHECK_DIR      ?= build/xcheck
XCHECK_SEED     ?= 1
XCHECK_THREADS  ?= 4
XCHECK_TIMEOUT  ?= 600
XCHECK_NETLIST_lane_pair  ?= build/lane_pair/synth/synth.v
XCHECK_NETLIST_driggs_tsc ?= build/driggs_tsc/synth/synth.v

# Kit cell models run without their specify blocks, so with zero delay, and
# the SRAM models in their plain behavioural form (FUNCTIONAL).
XCHECK_MODELS = -DFUNCTIONAL -nospecify \
  -v $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  -v $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

XCHECK_BENCH = tb/reset_xcheck_tb.sv

# $(1) run folder, $(2) design files. Writes the file list, runs the bench
# under a time limit and keeps the exit code beside the log.
define xcheck_sim
	@rm -rf $(1)
	@mkdir -p $(1)
	@for model in $(filter %.v,$(XCHECK_MODELS)); do test -f $$model || { echo "missing $$model"; exit 1; }; done
	@printf '%s\n' $(XCHECK_MODELS) $(2) $(XCHECK_BENCH) > $(1)/files.f
	@status=0; timeout $(XCHECK_TIMEOUT) poppy sim -f $(1)/files.f --top reset_xcheck_tb \
	  --seed $(XCHECK_SEED) --threads $(XCHECK_THREADS) > $(1)/sim.log 2>&1 || status=$$?; \
	  echo $$status > $(1)/exit
endef

# $(1) run folder. A pass needs exit 0, the pass line and no error.
define xcheck_pass
	@grep -h "^samples" $(1)/sim.log || true
	@if [ "$$(cat $(1)/exit)" = 0 ] && grep -qx "XCHECK PASS" $(1)/sim.log && ! grep -q "^ERROR\|XCHECK FAIL" $(1)/sim.log; then \
	  echo "PASS $(1)"; \
	else \
	  echo "FAIL $(1) (exit $$(cat $(1)/exit)), last lines of $(1)/sim.log:"; tail -15 $(1)/sim.log; exit 1; \
	fi
endef

# $(1) run folder. A bad copy must fail for its lost reset: an error on
# cor_valid and a run that ended by itself (a time-out or a build fault is
# no proof of the check).
define xcheck_fail
	@grep -h "^samples" $(1)/sim.log || true
	@if [ "$$(cat $(1)/exit)" = 1 ] && grep -qx "XCHECK FAIL" $(1)/sim.log && grep -q "cor_valid is" $(1)/sim.log; then \
	  echo "PASS $(1): the lost reset was found"; grep -h "cor_valid is" $(1)/sim.log; \
	else \
	  echo "FAIL $(1): the lost reset was not found (exit $$(cat $(1)/exit))"; tail -15 $(1)/sim.log; exit 1; \
	fi
endef

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-bad-rtl xcheck-bad-netlist

xcheck: xcheck-rtl xcheck-netlist xcheck-bad-rtl xcheck-bad-netlist

xcheck-rtl:
	$(call xcheck_sim,$(XCHECK_DIR)/rtl,$(call synth_files,driggs_tsc))
	$(call xcheck_pass,$(XCHECK_DIR)/rtl)

# The top's netlist keeps lane_pair as a black box, so the partition's own
# netlist is linked under it.
xcheck-netlist: $(XCHECK_NETLIST_lane_pair) $(XCHECK_NETLIST_driggs_tsc)
	$(call xcheck_sim,$(XCHECK_DIR)/netlist,$(XCHECK_NETLIST_lane_pair) $(XCHECK_NETLIST_driggs_tsc))
	$(call xcheck_pass,$(XCHECK_DIR)/netlist)

xcheck-bad-rtl:
	@rm -rf $(XCHECK_DIR)/bad_rtl_copy
	@mkdir -p $(XCHECK_DIR)/bad_rtl_copy
	@cp -r rtl $(XCHECK_DIR)/bad_rtl_copy/
	patch --batch --forward -p1 -d $(XCHECK_DIR)/bad_rtl_copy < tests/cases/xcheck_no_reset.patch
	$(call xcheck_sim,$(XCHECK_DIR)/bad_rtl,$(addprefix $(XCHECK_DIR)/bad_rtl_copy/,$(call synth_files,driggs_tsc)))
	$(call xcheck_fail,$(XCHECK_DIR)/bad_rtl)

xcheck-bad-netlist: $(XCHECK_NETLIST_lane_pair) $(XCHECK_NETLIST_driggs_tsc)
	@mkdir -p $(XCHECK_DIR)
	tclsh scripts/netlist.tcl drop-reset --cells $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  --register "valid_count[0]" --output $(XCHECK_DIR)/lane_pair_no_reset.v $(XCHECK_NETLIST_lane_pair)
	$(call xcheck_sim,$(XCHECK_DIR)/bad_netlist,$(XCHECK_DIR)/lane_pair_no_reset.v $(XCHECK_NETLIST_driggs_tsc))
	$(call xcheck_fail,$(XCHECK_DIR)/bad_netlist)

# ROUTED NETLISTS
# The same bench on the routed partition under the top's RTL, then on the
# routed top with the routed partition linked under it, scan inputs low as in
# every run. The netlists are copied first, as a layout may be rewriting them.
TOP_NETLIST    ?= build/driggs_tsc/final/final.v
PAIR_NETLIST   ?= build/lane_pair/final/final.v
XCHECK_TOP_RTL  = $(filter-out rtl/lane_pair.sv,$(call synth_files,driggs_tsc))

# $(1) folder of the copies, $(2) netlists as NAME=FILE
define xcheck_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	@for pair in $(2); do \
	  file=$${pair#*=}; test -s $$file || { echo "FAIL: no netlist $$file"; exit 1; }; \
	  cp $$file $(1)/$${pair%%=*}.v; echo "$$file -> $(1)/$${pair%%=*}.v"; \
	done
endef

.PHONY: xcheck-routed xcheck-routed-pair xcheck-routed-top xcheck-routed-bad

xcheck-routed: xcheck-routed-pair xcheck-routed-top xcheck-routed-bad

xcheck-routed-pair:
	$(call xcheck_copy,$(XCHECK_DIR)/routed_pair_inputs,lane_pair=$(PAIR_NETLIST))
	$(call xcheck_sim,$(XCHECK_DIR)/routed_pair,$(XCHECK_TOP_RTL) $(XCHECK_DIR)/routed_pair_inputs/lane_pair.v)
	$(call xcheck_pass,$(XCHECK_DIR)/routed_pair)

xcheck-routed-top:
	$(call xcheck_copy,$(XCHECK_DIR)/routed_top_inputs,lane_pair=$(PAIR_NETLIST) driggs_tsc=$(TOP_NETLIST))
	$(call xcheck_sim,$(XCHECK_DIR)/routed_top,$(XCHECK_DIR)/routed_top_inputs/lane_pair.v $(XCHECK_DIR)/routed_top_inputs/driggs_tsc.v)
	$(call xcheck_pass,$(XCHECK_DIR)/routed_top)

# The routed partition with the lost reset of the bad netlist run, under the
# routed top, must fail.
xcheck-routed-bad:
	$(call xcheck_copy,$(XCHECK_DIR)/routed_bad_inputs,lane_pair=$(PAIR_NETLIST) driggs_tsc=$(TOP_NETLIST))
	tclsh scripts/netlist.tcl drop-reset --cells $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  --register "valid_count[0]" --output $(XCHECK_DIR)/routed_bad_inputs/lane_pair_no_reset.v \
	  $(XCHECK_DIR)/routed_bad_inputs/lane_pair.v
	$(call xcheck_sim,$(XCHECK_DIR)/routed_bad,$(XCHECK_DIR)/routed_bad_inputs/lane_pair_no_reset.v $(XCHECK_DIR)/routed_bad_inputs/driggs_tsc.v)
	$(call xcheck_fail,$(XCHECK_DIR)/routed_bad)

# The same on the ECO build's routed netlists, whose top carries the reset
# change of the ECO's RTL.
.PHONY: xcheck-routed-eco
xcheck-routed-eco:
	$(MAKE) --no-print-directory xcheck-routed-top xcheck-routed-bad XCHECK_DIR=build/xcheck_eco \
	  TOP_NETLIST=build/driggs_tsc/eco/final.v PAIR_NETLIST=build/lane_pair/eco/final.v
