# SRAM INPUT CHECK IN FOUR STATES
# make sram-check runs two benches in poppy, with zero-delay kit models as
# make xcheck does, on the ECO's RTL and on the frozen RTL with the SRAM
# input check alone (both from make eco-rtl). Every report of the check is
# counted; the bench's own check runs in Verilator, where a failed assertion
# ends the run at its first report.
# - The bench's reset test (+test=resets): the ECO's RTL must pass with no
#   report, and the frozen RTL must fail on the check.
# - tb/sram_check_tb.sv, a core reset in the low half of a cycle in either
#   mode, after software accesses or during a capture: the ECO's RTL must
#   pass every case with no report. The frozen RTL must fail at all eight
#   capture SRAMs in functional mode. The ECO's RTL with the bad copy of the
#   check in tests/cases/sram_check_all_modes.patch, which judges every input
#   in either mode, must fail in test mode: at all ten SRAMs after the
#   accesses, at the eight capture SRAMs during the capture.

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

# $(1) run folder, $(2) design file, $(3) the design file's RTL folder,
# replaced by the one to run, $(4) case of tb/sram_check_tb.sv.
define sram_modes_sim
	@rm -rf $(1) && mkdir -p $(1) \
	&& printf '%s\n' $(XCHECK_MODELS) $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(2) \
	  | sed 's|build/eco[a-z_]*/rtl/|$(3)/|g') tb/sram_check_tb.sv > $(1)/files.f \
	&& status=0 && { timeout $(SRAM_CHECK_TIMEOUT) poppy sim -f $(1)/files.f --top sram_check_tb --seed $(XCHECK_SEED) \
	  --threads $(XCHECK_THREADS) +case=$(4) > $(1)/sim.log 2>&1 || status=$$?; } && echo $$status > $(1)/exit
endef

# $(1) run folder, $(2) the number of SRAMs that must report, $(3) name.
# With 0, none may report and the run must end with exit 0; otherwise it
# must end with exit 1. Either way the bench's sequence must have run to its
# end.
define sram_modes_judge
	{ exit=$$(cat $(1)/exit); reports=$$(grep -c "$(SRAM_CHECK_MESSAGE)" $(1)/sim.log); \
	  macros=$$(grep -o "[a-z_0-9.]*: $(SRAM_CHECK_MESSAGE)" $(1)/sim.log | sed 's/: .*//' | sort -u | wc -l); \
	  if [ $(2) = 0 ]; then expected_exit=0; else expected_exit=1; fi; \
	  if grep -qx "SRAM CHECK BENCH DONE" $(1)/sim.log && [ "$$macros" = $(2) ] && [ "$$exit" = $$expected_exit ] \
	     && [ "$$(grep -c "^ERROR" $(1)/sim.log)" = "$$reports" ]; then \
	    echo "PASS $(3): $$reports reports at $$macros SRAMs, $(2) expected"; \
	  else \
	    echo "FAIL $(3): exit $$exit, $$reports reports at $$macros SRAMs, $(2) expected; see $(1)/sim.log"; \
	    grep -m3 "ERROR\|BENCH" $(1)/sim.log; false; \
	  fi; }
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
	macros=$$(grep -o "[a-z_0-9.]*: $(SRAM_CHECK_MESSAGE)" $(SRAM_CHECK_DIR)/bad/sim.log | sed 's/: .*//' | sort -u); \
	if [ "$$(cat $(SRAM_CHECK_DIR)/bad/exit)" = 1 ] && [ "$$reports" -gt 0 ] \
	   && [ "$$(grep -c "^ERROR" $(SRAM_CHECK_DIR)/bad/sim.log)" = "$$reports" ]; then \
	  echo "PASS frozen RTL with the check: $$reports reports at $$(echo $$macros | wc -w) SRAMs, as it must fail:" $$macros; \
	else \
	  echo "FAIL frozen RTL with the check: exit $$(cat $(SRAM_CHECK_DIR)/bad/exit), $$reports reports, where it must fail on the check alone"; status=1; \
	fi; \
	exit $$status
	$(call sram_modes_sim,$(SRAM_CHECK_DIR)/modes_eco_test_read,design_eco.json,build/eco/rtl,test_read)
	$(call sram_modes_sim,$(SRAM_CHECK_DIR)/modes_eco_test_capture,design_eco.json,build/eco/rtl,test_capture)
	$(call sram_modes_sim,$(SRAM_CHECK_DIR)/modes_eco_func_read,design_eco.json,build/eco/rtl,func_read)
	$(call sram_modes_sim,$(SRAM_CHECK_DIR)/modes_eco_func_capture,design_eco.json,build/eco/rtl,func_capture)
	$(call sram_modes_sim,$(SRAM_CHECK_DIR)/modes_frozen_func_capture,tests/cases/sram_check_design.json,build/eco_check/rtl,func_capture)
	@rm -rf $(SRAM_CHECK_DIR)/all_modes && mkdir -p $(SRAM_CHECK_DIR)/all_modes && cp -r build/eco/rtl $(SRAM_CHECK_DIR)/all_modes/ \
	  && patch --quiet --batch --forward -p1 -d $(SRAM_CHECK_DIR)/all_modes < tests/cases/sram_check_all_modes.patch
	$(call sram_modes_sim,$(SRAM_CHECK_DIR)/modes_all_modes_test_read,design_eco.json,$(SRAM_CHECK_DIR)/all_modes/rtl,test_read)
	$(call sram_modes_sim,$(SRAM_CHECK_DIR)/modes_all_modes_test_capture,design_eco.json,$(SRAM_CHECK_DIR)/all_modes/rtl,test_capture)
	@status=0; \
	for case in test_read test_capture func_read func_capture; do \
	  $(call sram_modes_judge,$(SRAM_CHECK_DIR)/modes_eco_$$case,0,ECO RTL $$case) || status=1; \
	done; \
	$(call sram_modes_judge,$(SRAM_CHECK_DIR)/modes_frozen_func_capture,8,frozen RTL func_capture) || status=1; \
	$(call sram_modes_judge,$(SRAM_CHECK_DIR)/modes_all_modes_test_read,10,bad check test_read) || status=1; \
	$(call sram_modes_judge,$(SRAM_CHECK_DIR)/modes_all_modes_test_capture,8,bad check test_capture) || status=1; \
	exit $$status
