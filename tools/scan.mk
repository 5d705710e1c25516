# SCAN FLUSH
# make scan-flush-lane_pair NETLIST=FILE traces the stitched chains of a
# partition netlist (scripts/netlist.tcl) and shifts a pattern through every
# chain in poppy with tb/scan_flush_tb.sv, scan_en and test_mode high. make
# scan-flush-driggs_tsc TOP_NETLIST=FILE PAIR_NETLIST=FILE does the same for
# the top's eight chains with the partition's netlist linked under it, with
# both clocks shifting. Cell and SRAM models are those of the reset check
# (xcheck.mk). make scan-flush-driggs_tsc_b TOP_NETLIST_B=FILE
# PAIR_NETLIST_B=FILE checks revision B of the top, whose chains take the
# partition chains in any order and cross between the clocks through lockup
# latches. make scan-flush-check runs the same steps on the fixtures in
# tests/cases.

SCAN_DIR     ?= build/scan
SCAN_SEED    ?= 1
SCAN_TIMEOUT ?= 600
SCAN_CELLS    = $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SCAN_BENCH    = tb/scan_flush_tb.sv

# $(1) run folder, $(2) module, $(3) netlist, $(4) netlist of the blocks
# that it instantiates, $(5) those instances in chain order, or in any order
# with $(6) --segments. Copies the netlists first, so that the trace and the
# shift see the same files while a layout rewrites them.
define scan_trace
	@rm -rf $(1)
	@mkdir -p $(1)
	@for file in $(3) $(4); do test -s $$file || { echo "FAIL $(1): no netlist $$file"; exit 1; }; done
	cp $(3) $(1)/netlist.v
	$(if $(4),cp $(4) $(1)/block.v)
	tclsh scripts/netlist.tcl chains --cells $(SCAN_CELLS) --top $(2) \
	  $(if $(4),--block $(1)/block.v $(or $(6),--through) "$(5)") \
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

# $(1) run folder, $(2) module, $(3) bad netlist, $(4) block netlist, $(5)
# block instances, $(6) the trace's message, $(7) --segments for blocks in
# any order. The trace must refuse the netlist with that message.
define scan_refused
	@rm -rf $(1)
	@mkdir -p $(1)
	@if tclsh scripts/netlist.tcl chains --cells $(SCAN_CELLS) --top $(2) \
	    $(if $(4),--block $(4) $(or $(7),--through) "$(5)") $(3) > $(1)/trace.log 2>&1; then \
	  echo "FAIL: the trace accepted $(3)"; exit 1; \
	elif grep -qF "$(6)" $(1)/trace.log; then \
	  echo "PASS: the trace refused $(3)"; grep -hF "$(6)" $(1)/trace.log; \
	else \
	  echo "FAIL: the trace stopped on $(3) for another reason"; cat $(1)/trace.log; exit 1; \
	fi
endef

# $(1) run folder, $(2) design files, $(3) folder of the good chains.svh, $(4)
# the chain that must show wrong bits. A time-out or a build fault is no
# proof of the check.
define scan_found
	$(call scan_sim,$(1),$(2),$(3))
	@if [ "$$(cat $(1)/exit)" = 1 ] && grep -qx "SCAN FLUSH FAIL" $(1)/sim.log \
	    && grep -q "chain $(4): first wrong bit" $(1)/sim.log; then \
	  echo "PASS: the shift found the fault on chain $(4)"; \
	else \
	  echo "FAIL: the shift passed the fault on chain $(4) (exit $$(cat $(1)/exit))"; tail -15 $(1)/sim.log; exit 1; \
	fi
endef

TOP_NETLIST     ?= build/driggs_tsc/final/final.v
PAIR_NETLIST    ?= build/lane_pair/final/final.v
SCAN_PARTITIONS  = u_pair0 u_pair1 u_pair2 u_pair3
COMMA            = ,

.PHONY: scan-flush-lane_pair scan-flush-driggs_tsc scan-flush-driggs_tsc_b scan-flush-check

scan-flush-lane_pair: NETLIST ?= build/lane_pair/final/final.v
scan-flush-lane_pair:
	$(call scan_trace,$(SCAN_DIR)/lane_pair,lane_pair,$(NETLIST))
	$(call scan_sim,$(SCAN_DIR)/lane_pair,$(SCAN_DIR)/lane_pair/netlist.v,$(SCAN_DIR)/lane_pair)
	$(call scan_pass,$(SCAN_DIR)/lane_pair)

# Chains 0 to 3 of the top pass chain 0 to 3 of every partition, from u_pair0
# to u_pair3 as the RTL connects them, before the top's own flops.
scan-flush-driggs_tsc:
	$(call scan_trace,$(SCAN_DIR)/driggs_tsc,driggs_tsc,$(TOP_NETLIST),$(PAIR_NETLIST),$(SCAN_PARTITIONS))
	$(call scan_sim,$(SCAN_DIR)/driggs_tsc,$(SCAN_DIR)/driggs_tsc/block.v $(SCAN_DIR)/driggs_tsc/netlist.v,$(SCAN_DIR)/driggs_tsc)
	$(call scan_pass,$(SCAN_DIR)/driggs_tsc)

# Revision B shares the sixteen partition chains out over the top's eight
# chains, two to a chain in any order, and chain 7 leaves apb_clk for
# core_clk and comes back, through a lockup latch each way.
TOP_NETLIST_B  ?= build/driggs_tsc_b/final/final.v
PAIR_NETLIST_B ?= build/lane_pair/eco/final.v
SCAN_DIR_B     ?= build/scan_b

scan-flush-driggs_tsc_b:
	$(call scan_trace,$(SCAN_DIR_B),driggs_tsc,$(TOP_NETLIST_B),$(PAIR_NETLIST_B),$(SCAN_PARTITIONS),--segments)
	$(call scan_sim,$(SCAN_DIR_B),$(SCAN_DIR_B)/block.v $(SCAN_DIR_B)/netlist.v,$(SCAN_DIR_B))
	$(call scan_pass,$(SCAN_DIR_B))

# The partition fixture has one chain of six flops, with a clock gate, three
# inversions and an assign on the way. The top fixture runs two chains
# through two instances of a two-chain block, one chain with falling-edge
# flops and one on apb_clk. Each bad copy must be refused by the trace. The
# cut copies and the one ending on a falling-edge flop must also fail the
# shift when given the chain lengths of the good netlist. The copy with a
# falling-edge flop behind a flop that does not drive it shifts as many
# cycles as the good one (it loses a capture, which a flush cannot show), so
# only the trace can refuse it.
#
# The lockup fixture takes the four chains of the same two blocks in free
# order (chain 0 passes u_block1 chain 1 before u_block0 chain 0), and its
# chain 2 runs from apb_clk flops through lockup latch u_lockup0 into a block
# chain and core_clk flops, then through u_lockup1 back to an apb_clk flop.
# Its bad copies have no latch on the way back, u_lockup1 opened by apb_clk,
# u_lockup0 opened by the inverted apb_clk, u_lockup0 held in reset, and
# chain 1 of u_block0 left off every chain. The last two must also fail the
# shift given the good chain lengths. The other three shift correctly here,
# because both clocks come from one source in the bench, so only the trace
# can refuse them.
scan-flush-check:
	$(call scan_trace,$(SCAN_DIR)/fixture,scan_fixture,tests/cases/scan_fixture.v)
	$(call scan_sim,$(SCAN_DIR)/fixture,$(SCAN_DIR)/fixture/netlist.v,$(SCAN_DIR)/fixture)
	$(call scan_pass,$(SCAN_DIR)/fixture)
	$(call scan_refused,$(SCAN_DIR)/fixture_cut,scan_fixture,tests/cases/scan_fixture_cut.v,,,chain 0 is cut after u_flop3)
	$(call scan_found,$(SCAN_DIR)/fixture_cut,tests/cases/scan_fixture_cut.v,$(SCAN_DIR)/fixture,0)
	$(call scan_trace,$(SCAN_DIR)/fixture_top,scan_top_fixture,tests/cases/scan_top_fixture.v,tests/cases/scan_block_fixture.v,u_block0 u_block1)
	$(call scan_sim,$(SCAN_DIR)/fixture_top,$(SCAN_DIR)/fixture_top/block.v $(SCAN_DIR)/fixture_top/netlist.v,$(SCAN_DIR)/fixture_top)
	$(call scan_pass,$(SCAN_DIR)/fixture_top)
	$(call scan_refused,$(SCAN_DIR)/fixture_top_falling,scan_top_fixture,tests/cases/scan_top_fixture_falling.v,tests/cases/scan_block_fixture.v,u_block0 u_block1,chain 2: falling-edge flop u_fall2 follows rising-edge flop u_core2$(COMMA) which does not drive its data input)
	$(call scan_refused,$(SCAN_DIR)/fixture_top_tail,scan_top_fixture,tests/cases/scan_top_fixture_tail.v,tests/cases/scan_block_fixture.v,u_block0 u_block1,chain 2 ends on falling-edge flop u_fall2)
	$(call scan_found,$(SCAN_DIR)/fixture_top_tail,tests/cases/scan_block_fixture.v tests/cases/scan_top_fixture_tail.v,$(SCAN_DIR)/fixture_top,2)
	$(call scan_refused,$(SCAN_DIR)/fixture_top_cut,scan_top_fixture,tests/cases/scan_top_fixture_cut.v,tests/cases/scan_block_fixture.v,u_block0 u_block1,chain 0 is cut after u_block0 chain 0)
	$(call scan_found,$(SCAN_DIR)/fixture_top_cut,tests/cases/scan_block_fixture.v tests/cases/scan_top_fixture_cut.v,$(SCAN_DIR)/fixture_top,0)
	$(call scan_trace,$(SCAN_DIR)/fixture_lockup,scan_lockup_fixture,tests/cases/scan_lockup_fixture.v,tests/cases/scan_block_fixture.v,u_block0 u_block1,--segments)
	$(call scan_sim,$(SCAN_DIR)/fixture_lockup,$(SCAN_DIR)/fixture_lockup/block.v $(SCAN_DIR)/fixture_lockup/netlist.v,$(SCAN_DIR)/fixture_lockup)
	$(call scan_pass,$(SCAN_DIR)/fixture_lockup)
	$(call scan_refused,$(SCAN_DIR)/fixture_lockup_nolatch,scan_lockup_fixture,tests/cases/scan_lockup_fixture_nolatch.v,tests/cases/scan_block_fixture.v,u_block0 u_block1,chain 2 changes from core_clk to apb_clk without a lockup latch after u_core3,--segments)
	$(call scan_refused,$(SCAN_DIR)/fixture_lockup_gate,scan_lockup_fixture,tests/cases/scan_lockup_fixture_gate.v,tests/cases/scan_block_fixture.v,u_block0 u_block1,chain 2: lockup latch u_lockup1 takes GATE_N from apb_clk$(COMMA) but u_core3 before it launches on core_clk,--segments)
	$(call scan_refused,$(SCAN_DIR)/fixture_lockup_inverted,scan_lockup_fixture,tests/cases/scan_lockup_fixture_inverted.v,tests/cases/scan_block_fixture.v,u_block0 u_block1,chain 2: lockup latch u_lockup0 takes GATE_N inverted from apb_clk,--segments)
	$(call scan_refused,$(SCAN_DIR)/fixture_lockup_reset,scan_lockup_fixture,tests/cases/scan_lockup_fixture_reset.v,tests/cases/scan_block_fixture.v,u_block0 u_block1,chain 2: lockup latch u_lockup0 has RESET_B on latch_reset_low$(COMMA) which is not tied high,--segments)
	$(call scan_found,$(SCAN_DIR)/fixture_lockup_reset,tests/cases/scan_block_fixture.v tests/cases/scan_lockup_fixture_reset.v,$(SCAN_DIR)/fixture_lockup,2)
	$(call scan_refused,$(SCAN_DIR)/fixture_lockup_unused,scan_lockup_fixture,tests/cases/scan_lockup_fixture_unused.v,tests/cases/scan_block_fixture.v,u_block0 u_block1,chain 1 of u_block0 is on no chain of scan_lockup_fixture,--segments)
	$(call scan_found,$(SCAN_DIR)/fixture_lockup_unused,tests/cases/scan_block_fixture.v tests/cases/scan_lockup_fixture_unused.v,$(SCAN_DIR)/fixture_lockup,1)
