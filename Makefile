DESIGN_JSON ?= design.json
DESIGN_TOP  := $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL_FILES   := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
BUILD       ?= build/$(DESIGN_TOP)
FLOW_SDC    := constraints/mode_func.sdc constraints/jiujiang_pic.sdc
SHIFT_SDC   := constraints/mode_shift.sdc constraints/jiujiang_pic.sdc
LAYOUT_COMMON := flow/load.tcl flow/settings.tcl flow/checks.tcl flow/macros.tcl flow/repair.tcl $(FLOW_SDC)

include tools/flow.mk
export DESIGN_TOP FLOW_SDC

.PHONY: all flow synth floorplan scan pdn place cts groute route eco gds picture check equiv early \
  signoff signoff-run scan-sim xcheck sim skew clean FORCE
all: flow
flow: place check equiv

# A stage runs again when the content of its inputs changes. Each stage has a
# stamp that holds the checksums of its inputs and its command; the stamp is
# rewritten only when these differ, and the stage's outputs depend on it.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(run_synthesis) $(DESIGN_TOP) $(TOOL_VERSIONS),$(RTL_FILES) tools/synth.tcl $(FLOW_SDC) $(KIT_VIEWS))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(BUILD)/logs
	rm -rf $(BUILD)/stages
	SYNTH_DIR=$(BUILD) RTL_FILES="$(RTL_FILES)" SDC_MODE=constraints/mode_func.sdc SDC_COMMON=constraints/jiujiang_pic.sdc \
	  $(run_synthesis) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	cat $(FLOW_SDC) > $(BUILD)/synth.sdc
	@grep -h "FLOW-040" $(BUILD)/logs/synth.log; cat $(BUILD)/synth_counts.rpt

synth: $(BUILD)/synth.v

# LAYOUT STAGES
# stage name, input database, script, further scripts. A stage's stamp waits
# for the stage before, but only a change of its content starts it again.
define layout_stage
$(BUILD)/$(1).stamp: FORCE $(2)
	$$(call stamp,$$(call run_layout,flow/$(3)) $(TOOL_VERSIONS),$(2) flow/$(3) $(4) $(LAYOUT_COMMON) $(KIT_VIEWS))

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	@mkdir -p $(BUILD)/logs
	STAGE_INPUT=$(2) STAGE_OUTPUT=$(BUILD)/$(1) $$(call run_layout,flow/$(3)) > $(BUILD)/logs/$(1).log 2>&1 \
	  || { rm -f $(BUILD)/$(1).odb; tail -20 $(BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth.v,floorplan.tcl,flow/pins.tcl))
$(eval $(call layout_stage,scan,$(BUILD)/floorplan.odb,scan_swap.tcl,))
$(eval $(call layout_stage,pdn,$(BUILD)/scan.odb,pdn.tcl,))
$(eval $(call layout_stage,placed,$(BUILD)/pdn.odb,place.tcl,flow/pins.tcl flow/scan_stitch.tcl flow/report_paths.tcl))
$(eval $(call layout_stage,cts,$(BUILD)/placed.odb,cts.tcl,flow/report_paths.tcl $(FAST_VIEWS)))
$(eval $(call layout_stage,groute,$(BUILD)/cts.odb,groute.tcl,flow/report_paths.tcl $(FAST_VIEWS)))
$(eval $(call layout_stage,routed,$(BUILD)/groute.odb,route.tcl,flow/report_paths.tcl $(FAST_VIEWS) $(RC_RULES)))
$(eval $(call layout_stage,final,$(BUILD)/routed.odb,eco.tcl,flow/report_paths.tcl $(FAST_VIEWS) $(RC_RULES)))

floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/final.odb

# GDS
# The final DEF with the kit's cell and SRAM layouts, merged by KLayout.
$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/final.def -rd out_file=$@ -rd design_top=$(DESIGN_TOP) \
	  > $(BUILD)/logs/gds.log 2>&1 || { rm -f $@; tail -20 $(BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/gds.log

gds: $(BUILD)/final.gds

# A picture of the final layout for the README.
doc/layout.png: $(BUILD)/final.gds flow/picture.py
	klayout -zz -r flow/picture.py -rd gds_file=$(BUILD)/final.gds -rd out_file=$@ > $(BUILD)/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/picture.log; exit 1; }

picture: doc/layout.png

# CHECKS
$(BUILD)/check.stamp: FORCE $(BUILD)/placed.odb
	$(call stamp,$(call run_check,flow/check_floorplan.tcl),$(BUILD)/floorplan.def $(BUILD)/placed.def flow/check_floorplan.tcl flow/settings.tcl flow/pdn.tcl flow/place.tcl)

$(BUILD)/check.rpt: $(BUILD)/check.stamp
	FLOORPLAN_DEF=$(BUILD)/floorplan.def PLACED_DEF=$(BUILD)/placed.def \
	  $(call run_check,flow/check_floorplan.tcl) > $@.log 2>&1 || { cat $@.log; exit 1; }
	mv $@.log $@

check: $(BUILD)/check.rpt
	@grep -E "^(PASS|FAIL)" $<

$(BUILD)/equiv.stamp: FORCE $(BUILD)/placed.odb
	$(call stamp,$(run_equivalence) $(TOOL_VERSIONS),$(BUILD)/placed.v $(RTL_FILES) tools/equiv.py $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW))

$(BUILD)/equiv.rpt: $(BUILD)/equiv.stamp
	$(run_equivalence) --top $(DESIGN_TOP) --netlist $(BUILD)/placed.v --work $(BUILD)/equiv \
	  --hints $(BUILD)/stages --rtl $(RTL_FILES) > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	mv $@.log $@

equiv: $(BUILD)/equiv.rpt
	@tail -3 $<

early: $(BUILD)/placed.odb
	signoff run signoff/$(DESIGN_TOP).toml --early $(BUILD)/placed.def

# SIGN-OFF
# The whole design is built again from its sources to GDS, then judged by the
# sign-off command and the project's own scripts. Every part runs even when an
# earlier one fails, and the target fails if any did.
SIGNOFF_OUT ?= build/signoff/$(DESIGN_TOP)

signoff:
	rm -rf $(BUILD)
	$(MAKE) gds
	status=0; \
	for target in signoff-run check equiv scan-sim xcheck skew; do $(MAKE) $$target || status=1; done; \
	exit $$status

signoff-run: $(BUILD)/final.gds
	signoff run signoff/$(DESIGN_TOP).toml --out $(SIGNOFF_OUT)

# PROJECT SCRIPTS
# The scan shift simulation through every chain runs on the final netlist,
# the four-state reset simulation on the RTL, and the skew script on the final
# layout at each corner. A script that is missing fails its target.
scan-sim: $(BUILD)/final.odb
	@test -f $(lastword $(run_scan_sim)) || { echo "scan-sim: $(lastword $(run_scan_sim)) is missing"; exit 1; }
	$(run_scan_sim) $(BUILD)/final.v $(BUILD)/scan_sim

xcheck: FORCE
	@test -f $(lastword $(run_xcheck)) || { echo "xcheck: $(lastword $(run_xcheck)) is missing"; exit 1; }
	$(run_xcheck) $(BUILD)/xcheck

# One run of the bench on the RTL (make sim TEST=name, optional SEED=n)
sim: FORCE
	$(run_sim) build/sim/$(TEST) "$(TEST)" "$(SEED)"

skew: $(BUILD)/final.odb
	@test -f flow/skew.tcl || { echo "skew: flow/skew.tcl is missing"; exit 1; }
	for corner in slow fast; do \
	  SKEW_CORNER=$$corner SKEW_INPUT=$(BUILD)/final.def SKEW_SPEF=$(BUILD)/final.spef \
	  SKEW_REPORT=$(BUILD)/final.skew_$$corner.rpt \
	    $(call run_check,flow/skew.tcl) || { echo "skew $$corner: FAIL"; exit 1; }; \
	done

clean:
	rm -rf $(BUILD)
