# CLOCK ARRIVALS
# make clock-arrivals: the core_clk arrivals of a top's sign-off run, read by
# laypnr on the run's own netlist, parasitics and functional constraints. The
# slow corner is held to the limits below, the other corners are listed.
CLOCK_RUN          ?= build/signoff/driggs_tsc_eco
CLOCK_OUT          ?= build/clock/$(notdir $(CLOCK_RUN))
CLOCK_LIBERTY      ?= $(ECO_LIBERTY)
CLOCK_VIEWS        ?= build/lane_pair/eco/views
CLOCK_REPORT       ?= $(CLOCK_RUN)/report.json
CLOCK_CORNER       ?= slow_1p08V_125C
CLOCK_INFO_CORNERS ?= fast_1p32V_m40C
CLOCK_PAIR_LIMIT   ?= 1.2
CLOCK_LATEST_LIMIT ?= 3.5
CLOCK_MEAN_LIMIT   ?= 3.0
CLOCK_ROUTER        = timeout 1800 laypnr -exit -no_init -threads 4 -no_splash

.PHONY: clock-arrivals clock-arrivals-frozen clock-arrivals-bad
clock-arrivals:
	@mkdir -p $(CLOCK_OUT)
	@status=0; \
	for corner in $(CLOCK_CORNER) $(CLOCK_INFO_CORNERS); do \
	  limits=; \
	  if [ $$corner = $(CLOCK_CORNER) ]; then \
	    limits="PAIR_LIMIT=$(CLOCK_PAIR_LIMIT) LATEST_LIMIT=$(CLOCK_LATEST_LIMIT) MEAN_LIMIT=$(CLOCK_MEAN_LIMIT)"; \
	  fi; \
	  log=$(CLOCK_OUT)/arrivals.$$corner.log; \
	  rm -f $(CLOCK_OUT)/arrivals.$$corner.txt; \
	  env $$limits LABEL=$(notdir $(CLOCK_RUN)) CORNER=$$corner OUT=$(CLOCK_OUT) \
	    NETLIST=$(CLOCK_RUN)/layout/final.v SPEF=$(CLOCK_RUN)/parasitics/$$corner.spef \
	    SDC=$(CLOCK_RUN)/timing/func/$$corner/effective.sdc LIBRARY_RECORD=$(CLOCK_RUN)/timing/func/$$corner/sta.tcl \
	    SIGNOFF_REPORT=$(CLOCK_REPORT) STDCELL_LIBERTY=$(CLOCK_LIBERTY) VIEWS=$(CLOCK_VIEWS) \
	    $(CLOCK_ROUTER) scripts/clock_arrivals.tcl > $$log 2>&1; \
	  result=$$?; \
	  if [ -f $(CLOCK_OUT)/arrivals.$$corner.txt ]; then cat $(CLOCK_OUT)/arrivals.$$corner.txt; echo; fi; \
	  grep -h '^PASS clock arrivals\|^FAIL clock arrivals' $$log; \
	  if [ $$result -ne 0 ]; then \
	    status=1; \
	    grep -q '^FAIL clock arrivals' $$log || echo "FAIL clock arrivals: $$corner ended with $$result and no verdict ($$log)"; \
	  elif ! grep -q '^PASS clock arrivals' $$log; then \
	    status=1; echo "FAIL clock arrivals: $$corner gave no verdict ($$log)"; \
	  fi; \
	  echo; \
	done; \
	exit $$status

# The frozen top is timed on the flow platform's Liberty and the frozen
# partition views, as it was signed off.
CLOCK_FROZEN_RUN ?= build/signoff/driggs_tsc_full

clock-arrivals-frozen:
	@$(MAKE) --no-print-directory clock-arrivals CLOCK_RUN=$(CLOCK_FROZEN_RUN) \
	  CLOCK_LIBERTY=$(FLOW_HOME)/platforms/$(PNR_PLATFORM)/lib CLOCK_VIEWS=build/lane_pair/views

# BAD CASES
# Passes only when every case ends with the exit status given (1 from the
# script, 2 from make) and exactly the failures listed, each a count and a
# pattern of the FAIL lines, with ~ for a space (tests/cases/clock_cases.rst).
CLOCK_BAD_DIR = build/clock/bad
CLOCK_CASE_ENV = CORNER=slow_1p08V_125C SDC=tests/cases/clock_late.sdc SPEF=tests/cases/clock_late.spef \
  STDCELL_LIBERTY=$(ECO_LIBERTY) VIEWS=build/lane_pair/eco/views

define clock_verdict
	@set -f; log=$(CLOCK_BAD_DIR)/$(1).log; \
	failures=$$(grep -c '^FAIL clock arrivals' $$log); \
	expected=0; \
	for check in $(3); do \
	  count=$${check%%:*}; pattern=$$(echo "$${check#*:}" | tr '~' ' '); \
	  expected=$$((expected + count)); \
	  if [ $$(grep -c "^FAIL clock arrivals: .*$$pattern" $$log) -ne $$count ]; then \
	    echo "FAIL clock-arrivals-bad: $(1) does not fail $$count times on '$$pattern' ($$log)"; exit 1; \
	  fi; \
	done; \
	if [ $$(cat $$log.status) -ne $(2) ] || [ $$failures -ne $$expected ]; then \
	  echo "FAIL clock-arrivals-bad: $(1) ended with $$(cat $$log.status) and $$failures failures, not $(2) and $$expected ($$log)"; exit 1; \
	fi; \
	echo "ok $(1):"; grep '^FAIL clock arrivals' $$log | sed 's/^/  /'
endef

clock-arrivals-bad:
	@mkdir -p $(CLOCK_BAD_DIR)
	@env $(CLOCK_CASE_ENV) NETLIST=tests/cases/clock_late.v LABEL=clock_late OUT=$(CLOCK_BAD_DIR)/clock_late \
	  PAIR_LIMIT=1.2 LATEST_LIMIT=3.5 MEAN_LIMIT=3.0 \
	  $(CLOCK_ROUTER) scripts/clock_arrivals.tcl > $(CLOCK_BAD_DIR)/clock_late.log 2>&1; \
	  echo $$? > $(CLOCK_BAD_DIR)/clock_late.log.status
	@grep -q '^top registers  *5$$' $(CLOCK_BAD_DIR)/clock_late/arrivals.slow_1p08V_125C.txt || \
	  { echo "FAIL clock-arrivals-bad: clock_late does not count its 5 registers"; exit 1; }
	$(call clock_verdict,clock_late,1,4:core_clk.~late~[0-9.]*~ns~over~1.2~ns 1:latest~register.~late~[0-9.]*~ns~over~3.5~ns 1:mean~of~the~registers~[0-9.]*~ns~over~3.0~ns)
	@env $(CLOCK_CASE_ENV) NETLIST=tests/cases/clock_late.v LABEL=clock_report_off OUT=$(CLOCK_BAD_DIR)/clock_report_off \
	  PAIR_LIMIT=5 LATEST_LIMIT=7 MEAN_LIMIT=5 SIGNOFF_REPORT=tests/cases/clock_report_off.json \
	  $(CLOCK_ROUTER) scripts/clock_arrivals.tcl > $(CLOCK_BAD_DIR)/clock_report_off.log 2>&1; \
	  echo $$? > $(CLOCK_BAD_DIR)/clock_report_off.log.status
	$(call clock_verdict,clock_report_off,1,1:differs~from~sign-off)
	@env $(CLOCK_CASE_ENV) NETLIST=tests/cases/clock_no_registers.v LABEL=clock_no_registers OUT=$(CLOCK_BAD_DIR)/clock_no_registers \
	  $(CLOCK_ROUTER) scripts/clock_arrivals.tcl > $(CLOCK_BAD_DIR)/clock_no_registers.log 2>&1; \
	  echo $$? > $(CLOCK_BAD_DIR)/clock_no_registers.log.status
	$(call clock_verdict,clock_no_registers,1,1:no~register~of~the~top)
	@$(MAKE) --no-print-directory clock-arrivals CLOCK_RUN=tests/cases/clock_missing_run CLOCK_INFO_CORNERS= \
	  CLOCK_OUT=$(CLOCK_BAD_DIR)/clock_missing_run > $(CLOCK_BAD_DIR)/clock_missing_run.log 2>&1; \
	  echo $$? > $(CLOCK_BAD_DIR)/clock_missing_run.log.status
	$(call clock_verdict,clock_missing_run,2,1:missing~file~tests/cases/clock_missing_run/)
	@$(MAKE) --no-print-directory clock-arrivals CLOCK_INFO_CORNERS= CLOCK_PAIR_LIMIT=9 CLOCK_LATEST_LIMIT=9 CLOCK_MEAN_LIMIT=9 \
	  CLOCK_LIBERTY=$(FLOW_HOME)/platforms/$(PNR_PLATFORM)/lib CLOCK_OUT=$(CLOCK_BAD_DIR)/clock_other_liberty \
	  > $(CLOCK_BAD_DIR)/clock_other_liberty.log 2>&1; \
	  echo $$? > $(CLOCK_BAD_DIR)/clock_other_liberty.log.status
	$(call clock_verdict,clock_other_liberty,2,1:sg13g2_stdcell_slow_1p08V_125C.lib~differs~from)
	@echo "PASS clock-arrivals-bad"

# HOLD CELLS BY PATH END
# make hold-cells: every cell that the layout named as a hold buffer, counted
# by where its output ends past buffers and inverters (scripts/hold_cells.tcl).
HOLD_NETLIST ?= build/driggs_tsc/eco/final.v
HOLD_LIBERTY ?= $(ECO_LIBERTY)
HOLD_VIEWS   ?= build/lane_pair/eco/views
HOLD_OUT     ?= build/clock/hold/$(notdir $(patsubst %/,%,$(dir $(HOLD_NETLIST))))
HOLD_PATTERN ?= ^([a-z]*hold)[0-9]+$$

.PHONY: hold-cells hold-cells-frozen hold-cells-bad
hold-cells:
	@mkdir -p $(HOLD_OUT)
	@rm -f $(HOLD_OUT)/hold_cells.txt
	@NETLIST=$(HOLD_NETLIST) STDCELL_LIBERTY=$(HOLD_LIBERTY) VIEWS=$(HOLD_VIEWS) OUT=$(HOLD_OUT) PATTERN='$(HOLD_PATTERN)' \
	  $(CLOCK_ROUTER) scripts/hold_cells.tcl > $(HOLD_OUT)/hold_cells.log 2>&1; \
	  result=$$?; \
	  if [ $$result -eq 0 ] && [ -f $(HOLD_OUT)/hold_cells.txt ]; then cat $(HOLD_OUT)/hold_cells.txt; exit 0; fi; \
	  grep -h '^FAIL hold cells' $(HOLD_OUT)/hold_cells.log || echo "FAIL hold cells: ended with $$result ($(HOLD_OUT)/hold_cells.log)"; \
	  exit 1

hold-cells-frozen:
	@$(MAKE) --no-print-directory hold-cells HOLD_NETLIST=build/driggs_tsc/final/final.v \
	  HOLD_LIBERTY=$(FLOW_HOME)/platforms/$(PNR_PLATFORM)/lib HOLD_VIEWS=build/lane_pair/views

# The small netlist must give exactly its known table, and a netlist without
# hold cells or a missing one must fail.
hold-cells-bad:
	@mkdir -p $(CLOCK_BAD_DIR)
	@$(MAKE) --no-print-directory hold-cells HOLD_NETLIST=tests/cases/clock_late.v \
	  HOLD_OUT=$(CLOCK_BAD_DIR)/hold_late > $(CLOCK_BAD_DIR)/hold_late.log 2>&1 || \
	  { echo "FAIL hold-cells-bad: clock_late.v gave no table"; cat $(CLOCK_BAD_DIR)/hold_late.log; exit 1; }
	@sed -n '/^path end/,$$p' $(CLOCK_BAD_DIR)/hold_late/hold_cells.txt | diff tests/cases/clock_late_hold.txt - || \
	  { echo "FAIL hold-cells-bad: clock_late.v is not counted as tests/cases/clock_late_hold.txt holds"; exit 1; }
	@echo "ok clock_late.v: counted as expected"
	@for case in clock_no_registers.v:"no instance matches" clock_missing.v:"missing file"; do \
	  netlist=tests/cases/$${case%%:*}; reason=$${case#*:}; \
	  $(MAKE) --no-print-directory hold-cells HOLD_NETLIST=$$netlist HOLD_OUT=$(CLOCK_BAD_DIR)/hold_$${case%%.*} \
	    > $(CLOCK_BAD_DIR)/hold_$${case%%.*}.log 2>&1 && \
	    { echo "FAIL hold-cells-bad: $$netlist passed"; exit 1; }; \
	  grep -q "^FAIL hold cells: $$reason" $(CLOCK_BAD_DIR)/hold_$${case%%.*}.log || \
	    { echo "FAIL hold-cells-bad: $$netlist did not fail on '$$reason'"; exit 1; }; \
	  echo "ok $$netlist: $$(grep -m1 '^FAIL hold cells' $(CLOCK_BAD_DIR)/hold_$${case%%.*}.log)"; \
	done
	@echo "PASS hold-cells-bad"

# CLOCK PRICING
# make clock-pricing: a sign-off run's clock tree by depth, its power by kind
# and by role, its wire by layer, the registers by cell and the hold cells by
# path end. laypnr lists the clock nets at the typical and the slow corner
# on the run's own layout, extraction and constraints
# (scripts/clock_pricing.tcl), and scripts/clock_pricing.py prices them with
# the run's power table.
PRICING_RUN     ?= build/signoff/lane_pair_eco
PRICING_LIBERTY ?= $(ECO_LIBERTY)
PRICING_VIEWS   ?=
PRICING_LABEL   ?= $(notdir $(PRICING_RUN))
PRICING_LEFS    ?= $(ECO_PLATFORM)/lef/sg13g2_tech.lef $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach sram,256x16 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(sram)_c2_bm_bist.lef)
PRICING_OUT     ?= build/clock/pricing/$(PRICING_LABEL)

.PHONY: clock-pricing clock-pricing-top
clock-pricing:
	@mkdir -p $(PRICING_OUT)
	@for corner in typ_1p20V_25C slow_1p08V_125C; do \
	  RUN=$(PRICING_RUN) DESIGN=$(PRICING_LABEL) CORNER=$$corner STDCELL_LIBERTY=$(PRICING_LIBERTY) VIEWS=$(PRICING_VIEWS) LEFS="$(PRICING_LEFS)" \
	    OUT=$(PRICING_OUT) $(CLOCK_ROUTER) scripts/clock_pricing.tcl > $(PRICING_OUT)/pricing.$$corner.log 2>&1 \
	    && grep -q '^clock pricing:' $(PRICING_OUT)/pricing.$$corner.log \
	    || { grep -h 'FAIL clock pricing\|Error' $(PRICING_OUT)/pricing.$$corner.log; \
	         echo "FAIL clock pricing: $$corner ($(PRICING_OUT)/pricing.$$corner.log)"; exit 1; }; \
	done
	@python3 scripts/clock_pricing.py --run $(PRICING_RUN) --nets $(PRICING_OUT) --label $(PRICING_LABEL) \
	  --out $(PRICING_OUT)/pricing.rst

clock-pricing-top:
	@$(MAKE) --no-print-directory clock-pricing PRICING_RUN=build/signoff/driggs_tsc_eco PRICING_VIEWS=build/lane_pair/eco/views \
	  PRICING_LEFS="$(PRICING_LEFS) $(CURDIR)/build/lane_pair/eco/views/lane_pair.lef"
