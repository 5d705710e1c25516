# EQUIVALENCE
# make eqcheck-lane_pair NETLIST=FILE proves a synthesized or routed netlist
# equal to the RTL in functional mode. Only exit 0 is a pass.

EQCHECK_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
EQCHECK_LIBS := $(EQCHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(EQCHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

# eqcheck refuses a path through a symbolic link, and build/ is one.
eqcheck_dir = $(shell realpath -m build)/$(1)/eqcheck

eqcheck-lane_pair: NETLIST ?= build/lane_pair/synth/synth.v
eqcheck-lane_pair: build/lane_pair/synth/synth.v
	rm -rf $(call eqcheck_dir,lane_pair)
	mkdir -p $(call eqcheck_dir,lane_pair)/in
	gatesyn ref --top lane_pair $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  $(addprefix -G ,$(SYNTH_PARAMS)) --findings $(call eqcheck_dir,lane_pair)/in/ref.found \
	  -o $(call eqcheck_dir,lane_pair)/in/ref.v $(call synth_files,lane_pair)
	tclsh tools/eqcheck/drop_outputs.tcl $(NETLIST) $(call eqcheck_dir,lane_pair)/in/net.v lane_pair scan_out
	cp -r build/lane_pair/synth/stages $(call eqcheck_dir,lane_pair)/in/stages
	sed 's|@KIT@|$(EQCHECK_KIT)|g' tools/eqcheck/lane_pair.job > $(call eqcheck_dir,lane_pair)/job.yaml
	cd $(call eqcheck_dir,lane_pair) && eqcheck --config job.yaml

.PHONY: eqcheck-lane_pair
