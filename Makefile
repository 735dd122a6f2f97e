DESIGN_JSON ?= design.json
DESIGN_TOP  := $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL_FILES   := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
BUILD       ?= build/$(DESIGN_TOP)
FLOW_SDC    := constraints/mode_func.sdc constraints/jiujiang_pic.sdc
SHIFT_SDC   := constraints/mode_shift.sdc constraints/jiujiang_pic.sdc
LAYOUT_COMMON := flow/load.tcl flow/settings.tcl flow/checks.tcl flow/macros.tcl $(FLOW_SDC)

include tools/flow.mk
export DESIGN_TOP FLOW_SDC

.PHONY: all flow synth floorplan scan pdn place check equiv early clean FORCE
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

floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/placed.odb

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

clean:
	rm -rf $(BUILD)
