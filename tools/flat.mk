# FLAT TIMING
# make flat-timing: both levels as their sign-off runs left them, linked flat
# in laypnr, each partition's parasitics read by path, at the slow and fast
# corners in both modes. Any negative slack or missing input fails.

FLAT_PAIR_OUT ?= build/signoff/lane_pair_full
FLAT_TOP_OUT  ?= build/signoff/driggs_tsc_full
FLAT_DIR      ?= build/flat
FLAT_LIBERTY  ?= $(FLOW_HOME)/platforms/$(PNR_PLATFORM)/lib
FLAT_SDC_FUNC ?= constraints/driggs_tsc.sdc

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in func shift; do \
	  sdc=$(FLAT_SDC_FUNC); [ $$mode = shift ] && sdc=constraints/driggs_tsc_shift.sdc; \
	  for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    PAIR_OUT=$(FLAT_PAIR_OUT) TOP_OUT=$(FLAT_TOP_OUT) MODE=$$mode CORNER=$$corner SDC=$$sdc STDCELL_LIBERTY=$(FLAT_LIBERTY) \
	      REPORT=$(FLAT_DIR)/$$mode.$$corner.txt \
	      laypnr -exit -no_init -threads 4 -no_splash scripts/flat_timing.tcl \
	      > $(FLAT_DIR)/$$mode.$$corner.log 2>&1 || status=1; \
	    grep -h "^PASS\|^FAIL" $(FLAT_DIR)/$$mode.$$corner.log || { echo "FAIL flat timing: $$mode $$corner gave no verdict"; status=1; }; \
	  done; \
	done; \
	exit $$status

# BOUNDARY PATHS
# make boundary-paths times every partition pin of the top at both corners,
# once on the partition's views and once flat, and prints the 20 pins with
# the least flat slack beside the top's own figure (scripts/boundary_table.py).
BOUNDARY_VIEWS ?= build/lane_pair/views
BOUNDARY_DIR   ?= build/boundary/current

.PHONY: boundary-paths
boundary-paths:
	@mkdir -p $(BOUNDARY_DIR)
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  for view in view flat; do \
	    PAIR_OUT=$(FLAT_PAIR_OUT) TOP_OUT=$(FLAT_TOP_OUT) VIEWS=$(BOUNDARY_VIEWS) CORNER=$$corner \
	      SDC=constraints/driggs_tsc.sdc VIEW=$$view OUT=$(BOUNDARY_DIR)/$$view.$$corner.tsv \
	      laypnr -exit -no_init -threads 4 -no_splash scripts/boundary_paths.tcl \
	      > $(BOUNDARY_DIR)/$$view.$$corner.log 2>&1 || { echo "FAIL boundary paths: $$view $$corner"; exit 1; }; \
	  done; \
	  for delay in max min; do \
	    echo "$$corner $$delay"; \
	    python3 scripts/boundary_table.py --view $(BOUNDARY_DIR)/view.$$corner.tsv \
	      --flat $(BOUNDARY_DIR)/flat.$$corner.tsv --delay $$delay || exit 1; \
	  done; \
	done
