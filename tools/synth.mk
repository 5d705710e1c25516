# SYNTHESIS
# make synth-lane_pair, make synth-driggs_tsc. A level is synthesized again only
# when the hash of its inputs changes, whatever the file dates say.

SYNTH_THREADS ?= 8
SYNTH_ROOT ?= build
SYNTH_PARAMS ?=
SYNTH_LEVELS := lane_pair driggs_tsc

# The top keeps every partition as a black box. Its Liberty view, once the
# partition's layout has written one, times the paths into and out of it.
SYNTH_BLACKBOXES_driggs_tsc := lane_pair
SYNTH_BLOCK_LIBS_driggs_tsc ?=

synth_files = $(shell tclsh tools/rtl_files.tcl $(1) $(2))
synth_dir = $(SYNTH_ROOT)/$(1)/synth

define synth_level
$(call synth_dir,$(1))/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@{ gatesyn --version; \
	   echo "$(call synth_files,$(1)) | $(SYNTH_PARAMS) | $(SYNTH_BLACKBOXES_$(1)) | $(SYNTH_THREADS)"; \
	   cat $(call synth_files,$(1)) constraints/$(1).sdc tools/synth.tcl tools/synth.mk tools/rtl_files.tcl $(SYNTH_BLOCK_LIBS_$(1)); \
	 } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@ && test -s $$(@D)/synth.v; then rm $$@.new; else mv $$@.new $$@; fi

$(call synth_dir,$(1))/synth.v: $(call synth_dir,$(1))/inputs.sha256
	gatesyn tools/synth.tcl top $(1) out $$(@D) sdc constraints/$(1).sdc \
	  files "$(call synth_files,$(1))" params "$(SYNTH_PARAMS)" \
	  blackboxes "$(SYNTH_BLACKBOXES_$(1))" block_libs "$(SYNTH_BLOCK_LIBS_$(1))" \
	  threads $(SYNTH_THREADS) > $$(@D)/synth.log 2>&1 || { rm -f $$< $$@; tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $$(@D)/synth.log
	@cat $$(@D)/cells.txt

synth-$(1): $(call synth_dir,$(1))/synth.v
.PHONY: synth-$(1)
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

.PHONY: FORCE
FORCE:

# ECO SYNTHESIS
# make synth-driggs_tsc_eco: the top's RTL with the ECO's patches (make
# eco-rtl), synthesized as the frozen top was, which the ECO top's and
# revision B's equivalence checks compare the layout with.
ECO_SYNTH_DIR = $(SYNTH_ROOT)/driggs_tsc/eco_synth
ECO_SYNTH_FILES = $(call synth_files,driggs_tsc,design_eco.json)

$(ECO_SYNTH_DIR)/inputs.sha256: FORCE eco-rtl
	@mkdir -p $(@D)
	@{ gatesyn --version; \
	   echo "$(ECO_SYNTH_FILES) | $(SYNTH_PARAMS) | $(SYNTH_BLACKBOXES_driggs_tsc) | $(SYNTH_THREADS)"; \
	   cat $(ECO_SYNTH_FILES) constraints/driggs_tsc.sdc tools/synth.tcl tools/synth.mk tools/rtl_files.tcl $(SYNTH_BLOCK_LIBS_driggs_tsc); \
	 } | sha256sum > $@.new
	@if cmp -s $@.new $@ && test -s $(@D)/synth.v; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_DIR)/synth.v: $(ECO_SYNTH_DIR)/inputs.sha256
	gatesyn tools/synth.tcl top driggs_tsc out $(@D) sdc constraints/driggs_tsc.sdc \
	  files "$(ECO_SYNTH_FILES)" params "$(SYNTH_PARAMS)" \
	  blackboxes "$(SYNTH_BLACKBOXES_driggs_tsc)" block_libs "$(SYNTH_BLOCK_LIBS_driggs_tsc)" \
	  threads $(SYNTH_THREADS) > $(@D)/synth.log 2>&1 || { rm -f $< $@; tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/cells.txt

.PHONY: synth-driggs_tsc_eco
synth-driggs_tsc_eco: $(ECO_SYNTH_DIR)/synth.v
