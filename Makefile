DESIGN_JSON ?= design.json
DESIGN_TOP  := $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL_FILES   := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
BUILD       ?= build/$(DESIGN_TOP)
FLOW_SDC    := constraints/mode_func.sdc constraints/jiujiang_pic.sdc
SHIFT_SDC   := constraints/mode_shift.sdc constraints/jiujiang_pic.sdc
LAYOUT_COMMON := flow/load.tcl flow/settings.tcl flow/checks.tcl flow/macros.tcl flow/repair.tcl flow/parasitics.tcl \
  flow/spef_corner.py $(FLOW_SDC)

include tools/flow.mk
export DESIGN_TOP FLOW_SDC

.PHONY: all flow synth floorplan scan pdn place cts groute route eco gds picture check equiv early \
  signoff signoff-run scan-sim xcheck sim skew prove clean FORCE \
  summaries unit-picture views feed-points density antenna-gds routed-equiv kit eco-level eco-gds eco-banned eco-changes eco-equiv eco-scan-sim eco-skew eco-early eco-signoff-run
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
	$(call stamp,$(run_synthesis) $(DESIGN_TOP) $(SYNTH_PARAMETERS) $(SYNTH_KEEP_HIERARCHY) $(TOOL_VERSIONS),$(RTL_FILES) tools/synth.tcl $(FLOW_SDC) $(KIT_VIEWS))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(BUILD)/logs
	rm -rf $(BUILD)/stages
	SYNTH_DIR=$(BUILD) RTL_FILES="$(RTL_FILES)" SDC_MODE=constraints/mode_func.sdc SDC_COMMON=constraints/jiujiang_pic.sdc \
	  $(run_synthesis) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	cat $(FLOW_SDC) > $(BUILD)/synth.sdc
	@$(call synthesis_summary,$(BUILD)/logs/synth.log); cat $(BUILD)/synth_counts.rpt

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

# The routed netlist is compared register by register with the placed netlist,
# which equiv proves equal to the RTL.
$(BUILD)/routed_equiv.stamp: FORCE $(BUILD)/final.odb $(BUILD)/equiv.rpt
	$(call stamp,$(run_equivalence) $(TOOL_VERSIONS),$(BUILD)/final.v $(BUILD)/placed.v $(BUILD)/equiv.rpt tools/equiv.py $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW))

$(BUILD)/routed_equiv.rpt: $(BUILD)/routed_equiv.stamp
	$(run_equivalence) --top $(DESIGN_TOP) --netlist $(BUILD)/final.v --work $(BUILD)/routed_equiv \
	  --golden-netlist $(BUILD)/placed.v > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	mv $@.log $@

routed-equiv: $(BUILD)/routed_equiv.rpt
	@tail -3 $<

early: $(BUILD)/placed.odb
	signoff run signoff/$(DESIGN_TOP).toml --early $(BUILD)/placed.def

# KIT UPDATE
# The foundry's late release, applied by flow/kit_update.py to a copy of the
# installed platform under the build folder. The tables that it writes are
# committed in doc/kit_update/, and a copy that differs from them fails.
KIT_COPY    := build/kit/$(notdir $(PLATFORM_DIR))
KIT_TABLES  := doc/kit_update
KIT_SOURCES := $(shell find $(PLATFORM_DIR) -type f | sort)

build/kit.stamp: FORCE
	$(call stamp,python3 flow/kit_update.py $(PLATFORM_DIR) $(KIT_COPY),flow/kit_update.py $(KIT_SOURCES))

$(KIT_COPY)/dont_use.txt: build/kit.stamp
	rm -rf build/kit/tables
	python3 flow/kit_update.py --kit $(PLATFORM_DIR) --out $(KIT_COPY) --tables build/kit/tables \
	  || { rm -f $@; exit 1; }
	diff -r build/kit/tables $(KIT_TABLES) || { echo "kit: the committed tables in $(KIT_TABLES) differ"; rm -f $@; exit 1; }

kit: $(KIT_COPY)/dont_use.txt

# ECO LEVEL
# The frozen routed database, repaired on the updated kit by one scripted
# stage. Every tool of the level reads the platform copy.
ECO_TOP   := $(DESIGN_TOP)_eco
ECO_BUILD := build/$(ECO_TOP)
ECO_KIT   := $(abspath $(KIT_COPY))
ECO_VIEWS  = PLATFORM_DIR=$(ECO_KIT) TECH_LEF=$(ECO_KIT)/lef/$(notdir $(TECH_LEF)) \
  CELL_LEF=$(ECO_KIT)/lef/$(notdir $(CELL_LEF)) CELL_LIB_SLOW=$(ECO_KIT)/lib/$(notdir $(CELL_LIB_SLOW)) \
  CELL_LIB_FAST=$(ECO_KIT)/lib/$(notdir $(CELL_LIB_FAST)) CELL_LIB_TYP=$(ECO_KIT)/lib/$(notdir $(CELL_LIB_TYP)) \
  RC_RULES=$(ECO_KIT)/$(notdir $(RC_RULES)) \
  LAYER_TECH=$(ECO_KIT)/$(notdir $(LAYER_TECH))
ECO_KIT_FILES = $(KIT_COPY)/dont_use.txt $(KIT_COPY)/setRC.tcl $(KIT_COPY)/$(notdir $(RC_RULES)) \
  $(KIT_COPY)/lib/$(notdir $(CELL_LIB_SLOW)) $(KIT_COPY)/lib/$(notdir $(CELL_LIB_FAST))

# The ECO level's placement coloured by unit, for the integration notes.
doc/units.png: $(ECO_BUILD)/final.odb flow/unit_picture.py
	$(ECO_VIEWS) klayout -zz -r flow/unit_picture.py -rd def_file=$(ECO_BUILD)/final.def \
	  -rd netlist=$(ECO_BUILD)/final.v -rd out_file=$@ > $(ECO_BUILD)/logs/unit_picture.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/unit_picture.log; exit 1; }
	@tail -2 $(ECO_BUILD)/logs/unit_picture.log

unit-picture: doc/units.png

$(ECO_BUILD)/final.stamp: FORCE $(BUILD)/final.odb $(KIT_COPY)/dont_use.txt
	$(call stamp,$(call run_layout,flow/kit_eco.tcl) $(TOOL_VERSIONS),$(BUILD)/final.odb flow/kit_eco.tcl \
	  flow/report_paths.tcl $(LAYOUT_COMMON) $(ECO_KIT_FILES) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_VIEWS) STAGE_INPUT=$(BUILD)/final.odb STAGE_OUTPUT=$(ECO_BUILD)/final $(call run_layout,flow/kit_eco.tcl) \
	  > $(ECO_BUILD)/logs/final.log 2>&1 || { rm -f $@; tail -20 $(ECO_BUILD)/logs/final.log; exit 1; }
	@grep "^kit_eco:" $(ECO_BUILD)/logs/final.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/gds.py
	$(ECO_VIEWS) klayout -zz -r flow/gds.py -rd def_file=$(ECO_BUILD)/final.def -rd out_file=$@ -rd design_top=$(DESIGN_TOP) \
	  > $(ECO_BUILD)/logs/gds.log 2>&1 || { rm -f $@; tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_BUILD)/logs/gds.log

eco-level: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

# ECO TARGETS
# No banned master is left, and the cells changed or added beyond the direct
# replacements stay within the specification's 10% of the frozen cells.
eco-banned: $(ECO_BUILD)/final.odb
	python3 flow/check_eco_banned.py --banned $(KIT_COPY)/dont_use.txt \
	  --netlist $(ECO_BUILD)/final.v --def $(ECO_BUILD)/final.def

eco-changes: $(ECO_BUILD)/final.odb
	python3 flow/check_eco_changes.py --banned $(KIT_COPY)/dont_use.txt --frozen $(BUILD)/final.def \
	  --eco $(ECO_BUILD)/final.def --map $(ECO_BUILD)/final.replaced.tsv --report $(ECO_BUILD)/changes.rpt

# The ECO netlist is compared register by register with the frozen placed
# netlist, which the frozen level's own comparison proves equal to the RTL.
# Against the RTL directly, one register bus of the release 1.1 netlist was
# left undecided after 1800 s.
$(ECO_BUILD)/equiv.stamp: FORCE $(ECO_BUILD)/final.odb $(BUILD)/equiv.rpt
	$(call stamp,$(run_equivalence) $(TOOL_VERSIONS),$(ECO_BUILD)/final.v $(BUILD)/placed.v $(BUILD)/equiv.rpt tools/equiv.py $(ECO_KIT_FILES) $(MACRO_LIBS_SLOW))

$(ECO_BUILD)/equiv.rpt: $(ECO_BUILD)/equiv.stamp
	$(ECO_VIEWS) $(run_equivalence) --top $(DESIGN_TOP) --netlist $(ECO_BUILD)/final.v --work $(ECO_BUILD)/equiv \
	  --golden-netlist $(BUILD)/placed.v > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	mv $@.log $@

eco-equiv: $(ECO_BUILD)/equiv.rpt
	@tail -3 $<

eco-scan-sim: $(ECO_BUILD)/final.odb
	$(run_scan_sim) $(ECO_BUILD)/final.v $(ECO_BUILD)/scan_sim

eco-skew: $(ECO_BUILD)/final.odb
	for corner in slow fast; do \
	  $(ECO_VIEWS) SKEW_CORNER=$$corner SKEW_INPUT=$(ECO_BUILD)/final.def SKEW_SPEF=$(ECO_BUILD)/final.$$corner.spef \
	  SKEW_REPORT=$(ECO_BUILD)/final.skew_$$corner.rpt \
	    $(call run_check,flow/skew.tcl) || { echo "skew $$corner: FAIL"; exit 1; }; \
	done

eco-early: $(KIT_COPY)/dont_use.txt $(BUILD)/synth.v
	signoff run signoff/$(ECO_TOP).toml --early $(BUILD)/synth.v

# HAND-OFF VIEWS
# For the ECO database, or the frozen one with VIEWS_LEVEL=frozen: GDS, LEF
# abstract, a Liberty model a corner (each from a session of its own), the
# netlist, SPEF a corner and the stand-alone SDC of each mode. The LEF and
# Liberty of the ECO level are committed in views/ and held equal to these by
# the sign-off's rebuilt check.
VIEWS_LEVEL ?= eco
VIEWS_FROM  := $(if $(filter frozen,$(VIEWS_LEVEL)),$(BUILD),$(ECO_BUILD))
VIEWS_KIT    = $(if $(filter frozen,$(VIEWS_LEVEL)),,$(ECO_VIEWS))
VIEWS_OUT   := build/views/$(VIEWS_LEVEL)

views: $(VIEWS_FROM)/final.gds
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_OUT)/logs
	cp $(VIEWS_FROM)/final.gds $(VIEWS_OUT)/$(DESIGN_TOP).gds
	for mode in func shift; do \
	  $(VIEWS_KIT) VIEW_INPUT=$(VIEWS_FROM)/final.odb VIEW_MODE=$$mode VIEW_OUT=$(VIEWS_OUT) \
	    $(call run_layout,flow/handoff_sdc.tcl) > $(VIEWS_OUT)/logs/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS_OUT)/logs/sdc_$$mode.log; exit 1; }; \
	done
	for corner in slow typ fast; do \
	  python3 flow/spef_corner.py --corner $$corner $(VIEWS_FROM)/final.spef $(VIEWS_OUT)/$(DESIGN_TOP)_$$corner.spef || exit 1; \
	  $(VIEWS_KIT) VIEW_CORNER=$$corner VIEW_INPUT=$(VIEWS_FROM)/final.odb VIEW_SDC=$(VIEWS_OUT)/$(DESIGN_TOP)_func_model.sdc \
	    VIEW_SPEF=$(VIEWS_OUT)/$(DESIGN_TOP)_$$corner.spef VIEW_OUT=$(VIEWS_OUT) \
	    $(call run_layout,flow/views.tcl) > $(VIEWS_OUT)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_OUT)/logs/views_$$corner.log; exit 1; }; \
	done
	sed -i '1s|^# generated-by: .*|# Generated by make views (flow/views.tcl) from the $(VIEWS_LEVEL) database.|' $(VIEWS_OUT)/$(DESIGN_TOP).lef
	sed -i '1s|^/\* generated-by: .*|/* Generated by make views (flow/views.tcl) from the $(VIEWS_LEVEL) database. */|' $(VIEWS_OUT)/*.lib
	! grep -l "generated-by" $(VIEWS_OUT)/*.lef $(VIEWS_OUT)/*.lib
	! grep -l "^ *source" $(VIEWS_OUT)/*.sdc
	ls $(VIEWS_OUT)

# IR FEED POINTS
# The sign-off's static drop is judged with each supply fed only at both ends
# of its full-height TopMetal1 straps, taken from the committed abstract.
feed-points: FORCE
	python3 signoff/feed_points.py --lef views/$(DESIGN_TOP).lef --out signoff/feed_points.toml

# DENSITY
# The kit's density rules on the hand-off GDS, which carries no fill. The
# minimum densities are met only once the chip is filled, so the figures are
# printed, not judged; the target fails only when the deck gives no table.
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_OUT  := build/density

density: $(VIEWS_FROM)/final.gds
	rm -rf $(DENSITY_OUT)
	mkdir -p $(DENSITY_OUT)
	-python3 $(DENSITY_DECK) --path=$(abspath $<) --topcell=$(DESIGN_TOP) --density_only \
	  --density_thr=$(THREADS) --run_dir=$(abspath $(DENSITY_OUT))/deck > $(DENSITY_OUT)/density.log 2>&1
	grep -E "Density % =" $(DENSITY_OUT)/density.log | sed 's/.*: //' > $(DENSITY_OUT)/density.rpt
	grep -E "Violated rules" $(DENSITY_OUT)/density.log | sed 's/.*| //' >> $(DENSITY_OUT)/density.rpt || true
	@test $$(grep -c "Density % =" $(DENSITY_OUT)/density.rpt) -eq 10 \
	  || { tail -20 $(DENSITY_OUT)/density.log; echo "density: the deck gave no density table"; exit 1; }
	@cat $(DENSITY_OUT)/density.rpt

# KIT ANTENNA DECK
# The kit's KLayout antenna rules on the hand-off GDS, from a run-time copy of
# the deck. The kit's deck counts a diffusion (a driver or a diode) as
# protection on every layer once any metal joins it to the gate, so a gate
# that reaches its driver only on a higher metal passes there. The copy counts
# it only from the layer at which it joins, and any marker fails the target.
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_GDS  ?= $(VIEWS_FROM)/final.gds
ANTENNA_TOP  ?= $(DESIGN_TOP)
ANTENNA_OUT  ?= build/antenna/$(VIEWS_LEVEL)

antenna-gds: $(ANTENNA_GDS)
	rm -rf $(ANTENNA_OUT)
	mkdir -p $(ANTENNA_OUT)
	sed -e "s|area(d) > 0.16 ? 1 : 0|0|" \
	  -e "s|{ var =>|{ 'd' => diode, var =>|" \
	  -e "s|area(#{var}) / area|area(d) > 0.16 ? 0 : area(#{var}) / area|" \
	  -e "s|^ *script_dir = .*|script_dir = '$(dir $(ANTENNA_DECK))'|" \
	  $(ANTENNA_DECK) > $(ANTENNA_OUT)/antenna.drc
	@test $$(diff $(ANTENNA_DECK) $(ANTENNA_OUT)/antenna.drc | grep -c '^>') -eq 4 \
	  || { echo "antenna-gds: the kit's deck no longer has the four lines that the copy changes"; exit 1; }
	klayout -b -r $(ANTENNA_OUT)/antenna.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	  -rd threads=$(THREADS) -rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb > $(ANTENNA_OUT)/antenna.log 2>&1 \
	  || { tail -20 $(ANTENNA_OUT)/antenna.log; exit 1; }
	python3 flow/antenna_markers.py --report $(ANTENNA_OUT)/antenna.lyrdb --log $(ANTENNA_OUT)/antenna.log

# TIMING AND IR SUMMARIES
# Tables for doc/timing_ir.rst, from each level's last whole sign-off run.
FROZEN_RUN ?= run r26 (commit 11a2824)
ECO_RUN    ?= run r26 (commit 11a2824)

summaries:
	python3 flow/timing_summary.py --run build/signoff/$(DESIGN_TOP) --label "$(FROZEN_RUN)" --out doc/summaries/$(DESIGN_TOP).rst
	python3 flow/timing_summary.py --run build/signoff/$(ECO_TOP) --label "$(ECO_RUN)" --out doc/summaries/$(ECO_TOP).rst

# SIGN-OFF
# The whole design is built again from its sources to GDS, then judged by the
# sign-off command and the project's own scripts. Every part runs even when an
# earlier one fails, and the target fails if any did.
SIGNOFF_OUT ?= build/signoff/$(DESIGN_TOP)
SIGNOFF_FLAGS ?=                        # --release for the release bars

signoff:
	rm -rf $(BUILD) $(ECO_BUILD) build/kit build/kit.stamp
	$(MAKE) gds eco-gds views
	status=0; \
	for target in signoff-run check equiv routed-equiv scan-sim xcheck skew prove reset-crossings \
	  eco-signoff-run eco-banned eco-changes eco-equiv eco-scan-sim eco-skew; do $(MAKE) $$target || status=1; done; \
	exit $$status

signoff-run: $(BUILD)/final.gds
	signoff run signoff/$(DESIGN_TOP).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

eco-signoff-run: $(ECO_BUILD)/final.gds
	signoff run signoff/$(ECO_TOP).toml $(SIGNOFF_FLAGS) --out build/signoff/$(ECO_TOP)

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

# Proofs that the mutants surviving the sign-off's draw are equivalent to the
# RTL, with the facts about the block that they assume proved on the block
prove: FORCE
	python3 formal/prove.py --build build/formal

# Reset-domain crossings on the RTL: a register that one domain's reset leaves
# alone must not read, through logic, a register that this reset clears
reset-crossings: FORCE
	python3 tests/reset_crossings.py --build build/reset_crossings

# One run of the bench on the RTL (make sim TEST=name, optional SEED=n)
sim: FORCE
	BENCH_FINGERS=$(FINGERS) $(run_sim) build/sim/$(TEST)$(if $(FINGERS),_$(FINGERS)) "$(TEST)" "$(SEED)"

skew: $(BUILD)/final.odb
	@test -f flow/skew.tcl || { echo "skew: flow/skew.tcl is missing"; exit 1; }
	for corner in slow fast; do \
	  SKEW_CORNER=$$corner SKEW_INPUT=$(BUILD)/final.def SKEW_SPEF=$(BUILD)/final.$$corner.spef \
	  SKEW_REPORT=$(BUILD)/final.skew_$$corner.rpt \
	    $(call run_check,flow/skew.tcl) || { echo "skew $$corner: FAIL"; exit 1; }; \
	done

clean:
	rm -rf $(BUILD) $(ECO_BUILD) build/kit build/kit.stamp
