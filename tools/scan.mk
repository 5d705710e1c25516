# SCAN FLUSH
# make scan-flush-lane_pair NETLIST=FILE traces the stitched chains of a
# partition netlist (scripts/netlist.tcl) and shifts a pattern through every
# chain in poppy with tb/scan_flush_tb.sv, scan_en and test_mode high. Cell
# and SRAM models are those of the reset check (xcheck.mk). make
# scan-flush-check runs the same steps on the fixtures in tests/cases.

SCAN_DIR     ?= build/scan
SCAN_SEED    ?= 1
SCAN_TIMEOUT ?= 600
SCAN_CELLS    = $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SCAN_BENCH    = tb/scan_flush_tb.sv

# $(1) run folder, $(2) module, $(3) netlist. Copies the netlist first, so
# that the trace and the shift see the same file while a layout rewrites it.
define scan_trace
	@rm -rf $(1)
	@mkdir -p $(1)
	cp $(3) $(1)/netlist.v
	tclsh scripts/netlist.tcl chains --cells $(SCAN_CELLS) --top $(2) \
	  --svh $(1)/chains.svh --table $(1)/chains.txt $(1)/netlist.v
endef

# $(1) run folder, $(2) netlist, $(3) folder of chains.svh
define scan_sim
	@printf '%s\n' $(XCHECK_MODELS) +incdir+$(3) $(2) $(SCAN_BENCH) > $(1)/files.f
	@status=0; timeout $(SCAN_TIMEOUT) poppy sim -f $(1)/files.f --top scan_flush_tb \
	  --seed $(SCAN_SEED) --threads $(XCHECK_THREADS) > $(1)/sim.log 2>&1 || status=$$?; \
	  echo $$status > $(1)/exit
	@grep -h "^chain" $(1)/sim.log || true
endef

define scan_pass
	@if [ "$$(cat $(1)/exit)" = 0 ] && grep -qx "SCAN FLUSH PASS" $(1)/sim.log && ! grep -q "^ERROR\|SCAN FLUSH FAIL" $(1)/sim.log; then \
	  echo "PASS $(1)"; \
	else \
	  echo "FAIL $(1) (exit $$(cat $(1)/exit)), last lines of $(1)/sim.log:"; tail -15 $(1)/sim.log; exit 1; \
	fi
endef

.PHONY: scan-flush-lane_pair scan-flush-check

scan-flush-lane_pair: NETLIST ?= build/lane_pair/final/final.v
scan-flush-lane_pair:
	$(call scan_trace,$(SCAN_DIR)/lane_pair,lane_pair,$(NETLIST))
	$(call scan_sim,$(SCAN_DIR)/lane_pair,$(SCAN_DIR)/lane_pair/netlist.v,$(SCAN_DIR)/lane_pair)
	$(call scan_pass,$(SCAN_DIR)/lane_pair)

# The fixture has one chain of six flops, with a clock gate, three inversions
# and an assign on the way. Its cut copy must be refused by the trace, and
# must also fail the shift when given the whole fixture's chain length.
scan-flush-check:
	$(call scan_trace,$(SCAN_DIR)/fixture,scan_fixture,tests/cases/scan_fixture.v)
	$(call scan_sim,$(SCAN_DIR)/fixture,$(SCAN_DIR)/fixture/netlist.v,$(SCAN_DIR)/fixture)
	$(call scan_pass,$(SCAN_DIR)/fixture)
	@rm -rf $(SCAN_DIR)/fixture_cut
	@mkdir -p $(SCAN_DIR)/fixture_cut
	@if tclsh scripts/netlist.tcl chains --cells $(SCAN_CELLS) --top scan_fixture \
	    tests/cases/scan_fixture_cut.v > $(SCAN_DIR)/fixture_cut/trace.log 2>&1; then \
	  echo "FAIL: the trace accepted the cut chain"; exit 1; \
	elif grep -q "chain 0 is cut after u_flop3" $(SCAN_DIR)/fixture_cut/trace.log; then \
	  echo "PASS: the trace refused the cut chain"; grep -h "is cut" $(SCAN_DIR)/fixture_cut/trace.log; \
	else \
	  echo "FAIL: the trace stopped for another reason"; cat $(SCAN_DIR)/fixture_cut/trace.log; exit 1; \
	fi
	$(call scan_sim,$(SCAN_DIR)/fixture_cut,tests/cases/scan_fixture_cut.v,$(SCAN_DIR)/fixture)
	@if [ "$$(cat $(SCAN_DIR)/fixture_cut/exit)" = 1 ] && grep -qx "SCAN FLUSH FAIL" $(SCAN_DIR)/fixture_cut/sim.log \
	    && grep -q "chain 0: first wrong bit" $(SCAN_DIR)/fixture_cut/sim.log; then \
	  echo "PASS: the shift found the cut chain"; \
	else \
	  echo "FAIL: the shift passed the cut chain (exit $$(cat $(SCAN_DIR)/fixture_cut/exit))"; tail -15 $(SCAN_DIR)/fixture_cut/sim.log; exit 1; \
	fi
