# SRAM INPUT CHECK IN FOUR STATES
# make sram-check runs the bench's reset test (+test=resets) in poppy, with
# zero-delay kit models as make xcheck does, on the ECO's RTL and on the
# frozen RTL with the SRAM input check alone (both from make eco-rtl). The
# ECO's RTL must pass with no report of the check. The frozen RTL must fail
# on it, at every one of the ten SRAMs. The bench's own check runs in
# Verilator, where a failed assertion ends the run at its first report;
# here every report is counted.

SRAM_CHECK_DIR     ?= build/sram_check
SRAM_CHECK_TIMEOUT ?= 900
SRAM_CHECK_MESSAGE  = SRAM inputs changed between a falling and a rising clock edge

# $(1) run folder, $(2) design file. Writes the file list, runs the bench
# under a time limit and keeps the exit code beside the log.
define sram_check_sim
	@rm -rf $(1)
	@mkdir -p $(1)
	@printf '%s\n' $(XCHECK_MODELS) $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(2)) \
	  tb/driggs_tsc_tb.sv > $(1)/files.f
	@status=0; timeout $(SRAM_CHECK_TIMEOUT) poppy sim -f $(1)/files.f --top driggs_tsc_tb --seed $(XCHECK_SEED) \
	  --threads $(XCHECK_THREADS) +test=resets +period_ns=7.5 > $(1)/sim.log 2>&1 || status=$$?; \
	  echo $$status > $(1)/exit
endef

.PHONY: sram-check
sram-check: eco-rtl
	$(call sram_check_sim,$(SRAM_CHECK_DIR)/eco,design_eco.json)
	$(call sram_check_sim,$(SRAM_CHECK_DIR)/bad,tests/cases/sram_check_design.json)
	@status=0; \
	if [ "$$(cat $(SRAM_CHECK_DIR)/eco/exit)" = 0 ] && [ "$$(tail -1 $(SRAM_CHECK_DIR)/eco/sim.log)" = "BENCH PASS" ] \
	   && ! grep -q "$(SRAM_CHECK_MESSAGE)\|^ERROR\|BENCH FAIL" $(SRAM_CHECK_DIR)/eco/sim.log; then \
	  echo "PASS ECO RTL: the reset test passes with no SRAM input change between edges"; \
	else \
	  echo "FAIL ECO RTL (exit $$(cat $(SRAM_CHECK_DIR)/eco/exit)):"; grep -m5 "ERROR\|BENCH" $(SRAM_CHECK_DIR)/eco/sim.log; status=1; \
	fi; \
	reports=$$(grep -c "$(SRAM_CHECK_MESSAGE)" $(SRAM_CHECK_DIR)/bad/sim.log); \
	macros=$$(grep -o "[a-z_0-9.]*: $(SRAM_CHECK_MESSAGE)" $(SRAM_CHECK_DIR)/bad/sim.log | sort -u | wc -l); \
	if [ "$$(cat $(SRAM_CHECK_DIR)/bad/exit)" = 1 ] && [ "$$macros" = 10 ]; then \
	  echo "PASS frozen RTL with the check: $$reports reports at all $$macros SRAMs, as it must fail"; \
	else \
	  echo "FAIL frozen RTL with the check: exit $$(cat $(SRAM_CHECK_DIR)/bad/exit), $$reports reports at $$macros SRAMs, not 10"; status=1; \
	fi; \
	exit $$status
