# Iris-TSNT physical flow: make STAGE LEVEL=tsn_port|iris_tsnt

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

LEVEL   ?= tsn_port
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON  ?= python3

include flow/$(LEVEL).mk
include flow/checks.mk
include flow/images.mk
include flow/handoff.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD_DIR := build/flow/$(LEVEL)
LIB_CACHE := build/flow/lib

# Kit views
LIB_SRC := $(PLATFORM_DIR)/lib/NLDM
vt_tag = $(patsubst %VT,%,$(1))
cell_libs = $(foreach vt,$(VT_LIST),\
  asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
PRIMARY_VT := $(firstword $(VT_LIST))
PRIMARY_TAG := $(call vt_tag,$(PRIMARY_VT))

SLOW_LIBS := $(addprefix $(LIB_CACHE)/,$(call cell_libs,SS))
FAST_LIBS := $(addprefix $(LIB_CACHE)/,$(call cell_libs,FF))
TYPICAL_LIBS := $(addprefix $(LIB_CACHE)/,$(call cell_libs,TT))
# Sequential views for the shift mode, whose clock gates pass the clock with
# scan_en held at 1 (scripts/gate_lib.awk)
GATED_LIB_DIR := $(LIB_CACHE)/gated
gated_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(GATED_LIB_DIR)/$(notdir $(lib)),$(lib)))
SHIFT_SLOW_LIBS := $(call gated_libs,$(SLOW_LIBS))
SHIFT_FAST_LIBS := $(call gated_libs,$(FAST_LIBS))
SYNTH_LIBS := $(foreach lib,$(SLOW_LIBS),$(if $(findstring _SEQ_,$(lib)),,$(lib)))
SYNTH_SEQ_LIB := $(LIB_CACHE)/asap7sc7p5t_SEQ_$(PRIMARY_VT)_SS_nldm_220123.lib
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_SRC)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(sort $(MACROS) $(MACRO_LEFS_PLAN)),$(PLATFORM_DIR)/lef/$(macro).lef)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
GDS_LIBRARIES := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
SC_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
TIEHI_CELL_AND_PORT := TIEHIx1_ASAP7_75t_$(PRIMARY_TAG) H
TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_$(PRIMARY_TAG) L
MIN_BUF_CELL_AND_PORTS := BUFx2_ASAP7_75t_$(PRIMARY_TAG) A Y
TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
ICG_SMALL_CELL := ICGx1_ASAP7_75t_$(PRIMARY_TAG)
ICG_LARGE_CELL := ICGx2_ASAP7_75t_$(PRIMARY_TAG)
ICG_SMALL_GROUP ?= 4
ICG_LARGE_GROUP ?= 24

# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
DONT_USE_PLACE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*

# Everything that the stage scripts read from the environment; their values
# are part of every stage key.
FLOW_VARIABLES := DESIGN_NAME LEVEL_KIND RTL_LIST SDC_FLOW ASYNC_INPUTS THREADS PLATFORM_DIR BUILD_DIR \
  SLOW_LIBS FAST_LIBS SYNTH_LIBS SYNTH_SEQ_LIB MACROS MACRO_LIBS MACRO_LEFS TECH_LEF SC_LEFS \
  BLOCK_LEFS BLOCK_SLOW_LIBS BLOCK_FAST_LIBS PARTITION_BLOCK \
  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS TAP_CELL \
  ICG_SMALL_CELL ICG_LARGE_CELL ICG_SMALL_GROUP ICG_LARGE_GROUP DONT_USE_CELLS DONT_USE_PLACE \
  CLOCK_PERIOD SCAN_ENABLE_PORT BLACKBOX_MODULES BLACKBOX_PARAMETERS \
  PLACED_GROWTH TARGET_UTILIZATION PARTITION_CHANNEL CORE_MARGIN TOP_CELL_RATIO \
  SRAM_CHANNEL SRAM_MASTERS MACRO_GAP MACRO_HALO DIE_ASPECT PIN_LAYER_H PIN_LAYER_V \
  GRID_STRAP_PITCH MESH_PITCH SCAN_CHAINS SCAN_FIRST_CHAIN SCAN_IN_PORT SCAN_OUT_PORT SCAN_EXCLUDE \
  PLACE_DENSITY MAX_ROUTING_LAYER
export $(FLOW_VARIABLES)

# Settings that only the later stages read count in their own keys alone.
STAGE_VARIABLES := $(sort $(foreach stage,$(STAGES),$(STAGE_VARIABLES_$(stage))))
export $(STAGE_VARIABLES)

RTL_FILES = $(shell for list in $(RTL_LIST); do test -f $$list && sed -e "s://.*::" -e "s:#.*::" $$list; done)
OPENROAD := openroad -no_init -no_splash -exit

.PHONY: help libs print-env ci-flow check-floorplan image partition-views clean-level FORCE $(STAGES)

help:
	@echo "make STAGE LEVEL=tsn_port|iris_tsnt   stages: $(STAGES)"
	@echo "make check-floorplan LEVEL=...        floorplan and scan targets on the placed design"
	@echo "make image LEVEL=...                  layout picture of the placed design"
	@echo "make ci-flow                          partition through global placement, top through synthesis"

$(BUILD_DIR)/logs $(LIB_CACHE):
	mkdir -p $@

# Unpacked Liberty for Yosys and ABC
libs: $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) $(SHIFT_SLOW_LIBS) $(SHIFT_FAST_LIBS)
$(LIB_CACHE)/%.lib: | $(LIB_CACHE)
	if [ -f $(LIB_SRC)/$*.lib.gz ]; then zcat $(LIB_SRC)/$*.lib.gz > $@.tmp; else cp $(LIB_SRC)/$*.lib $@.tmp; fi
	mv $@.tmp $@

$(GATED_LIB_DIR):
	mkdir -p $@

$(GATED_LIB_DIR)/%.lib: $(LIB_CACHE)/%.lib scripts/gate_lib.awk | $(GATED_LIB_DIR)
	awk -f scripts/gate_lib.awk $< > $@.tmp
	mv $@.tmp $@

# Stage keys
# A stage is redone when the checksum of its inputs changes, never because a
# fresh checkout gave its files new dates.
# The level's settings count by their values, so a new comment or stage in
# flow/LEVEL.mk leaves the stages before it alone.
# A stage follows the one before it in STAGES unless PREVIOUS_stage names
# another, and runs flow/stage.tcl unless SCRIPT_stage names another.
# The key is checked again when the stage ends, so that a script or setting
# edited while it ran cannot leave a result under a key it was not made
# from.
previous = $(or $(PREVIOUS_$(1)),$(filter-out $(1),$(shell echo $(STAGES) | tr ' ' '\n' | grep -B1 -x $(1))))
stage_script = flow/$(or $(SCRIPT_$(1)),$(1)).tcl
stage_inputs = flow/common.tcl $(EXTRA_INPUTS_$(1)) \
  $(if $(filter synth,$(1)),flow/synth.tcl $(RTL_LIST) $(RTL_FILES),$(call stage_script,$(1)) $(SDC_FLOW) $(SDC_INCLUDES))

# Timing views are written in one session a corner.
stage_command = $(if $(filter synth,$(1)),yosys -c flow/synth.tcl,\
  $(if $(VIEW_CORNERS_$(1)),for corner in $(VIEW_CORNERS_$(1)); do VIEW_CORNER=$$$$corner $(OPENROAD) $(call stage_script,$(1)) || exit 1; done,\
  $(OPENROAD) $(call stage_script,$(1))))

stage_key = { sha256sum $(call stage_inputs,$(1)); \
  echo '$(call stage_command,$(1))'; \
  $(foreach v,$(FLOW_VARIABLES) $(STAGE_VARIABLES_$(1)),echo '$(v)=$($(v))';) \
  $(if $(2),cat $(BUILD_DIR)/$(2).key;) } | sha256sum

define stage_rules
$(BUILD_DIR)/$(1).key: FORCE $(KEY_PREREQUISITES_$(1)) $(if $(2),$(BUILD_DIR)/$(2).key) | $(BUILD_DIR)/logs
	@for f in $(call stage_inputs,$(1)); do test -f $$$$f || { echo "missing input $$$$f"; exit 1; }; done
	@$(call stage_key,$(1),$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD_DIR)/$(1).done: $(BUILD_DIR)/$(1).key $(if $(2),$(BUILD_DIR)/$(2).done) | libs
	@echo "== $(LEVEL) $(1)"
	@start=$$$$(date +%s); \
	export STAGE=$(1) PREVIOUS=$(2) STAGE_DIR=$(BUILD_DIR); \
	  $(call stage_command,$(1)) > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -30 $(BUILD_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee $(BUILD_DIR)/logs/$(1).time
	@$(call stage_key,$(1),$(2)) | cmp -s - $(BUILD_DIR)/$(1).key || \
	  { echo "$(1): an input changed while the stage ran, so it is not marked done"; exit 1; }
	@grep -h -E "^(FLOW|[a-z_]+: setup|[a-z_]+ (slow|fast): setup|clock [a-z_]+ (slow|fast)|detailed route:|GDS |scan |synthesized|die |top strip|[0-9]+ macros)|Chip area|Clock gates" \
	  $(BUILD_DIR)/logs/$(1).log | head -20 || true
	@touch $$@

$(1): $(BUILD_DIR)/$(1).done
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage),$(call previous,$(stage)))))

# A make of another level must not inherit this level's settings from the
# environment.
SUBMAKE = env $(foreach variable,$(FLOW_VARIABLES) $(STAGE_VARIABLES),-u $(variable)) $(MAKE)

# The top's floorplan reads the routed partition's abstract and timing views.
partition-views:
	@$(SUBMAKE) abstract LEVEL=$(PARTITION_BLOCK)

# Settings of this level as shell exports, for running a stage script by hand
print-env:
	@$(foreach v,$(FLOW_VARIABLES) $(STAGE_VARIABLES),echo "export $(v)='$($(v))'";)

# Floorplan and scan targets on the placed design
CHECK_STAGE ?= gplace
check-floorplan: $(BUILD_DIR)/$(CHECK_STAGE).done
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD_DIR)/$(CHECK_STAGE).def --config flow/$(LEVEL).mk \
	  --lef $(SC_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS)

# Layout picture of a placed design
IMAGE_STAGE ?= place
image: $(BUILD_DIR)/$(IMAGE_STAGE).done
	klayout -zz -r scripts/layout_image.py -rd layout=$(BUILD_DIR)/$(IMAGE_STAGE).def \
	  -rd lefs="$(abspath $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS))" \
	  -rd out=$(BUILD_DIR)/$(IMAGE_STAGE).png -rd width=1200 -rd height=900

ci-flow:
	@$(SUBMAKE) gplace check-floorplan LEVEL=tsn_port
	@$(SUBMAKE) synth LEVEL=iris_tsnt

clean-level:
	rm -rf $(BUILD_DIR)

# The test command of the README, run by CI
SIGNOFF_JOBS ?= 12
SIGNOFF_OUT := build/signoff/ci

.PHONY: ci cases xcheck
ci:
	$(PYTHON) -m pytest -q tests
	$(PYTHON) scripts/reset_xcheck.py
	signoff run signoff/iris_tsnt.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/iris_tsnt
	signoff run signoff/tsn_port.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/tsn_port
	@$(SUBMAKE) ci-flow
	signoff run signoff/tsn_port.toml --early build/flow/tsn_port/gplace.odb -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/tsn_port.early
	signoff run signoff/iris_tsnt.toml --early build/flow/iris_tsnt/synth.v -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/iris_tsnt.early

# Stimulus and expected results of the bench, from the reference model
cases:
	$(PYTHON) model/gen_cases.py

# Four-state reset simulation
xcheck:
	$(PYTHON) scripts/reset_xcheck.py

# Worst setup and hold of each mode at SS and FF on the routed level,
# timed as sign-off times them, beside the figures of the last sign-off run
MODE_TIMING_DIR := build/checks/mode_timing/$(LEVEL)
.PHONY: mode-timing
mode-timing: libs
	@test -f $(BUILD_DIR)/final.done || { echo "no routed $(LEVEL): make final LEVEL=$(LEVEL)"; exit 1; }
	$(PYTHON) scripts/mode_timing.py --db $(BUILD_DIR)/final.odb --spef $(BUILD_DIR)/final.spef \
	  --mode func=constraints/$(LEVEL)_func.sdc --mode shift=constraints/$(LEVEL)_shift.sdc \
	  --libs slow="$(SHIFT_SLOW_LIBS) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)" \
	  --libs fast="$(SHIFT_FAST_LIBS) $(MACRO_LIBS) $(BLOCK_FAST_LIBS)" \
	  --signoff build/signoff/$(LEVEL) --jobs 4 --out $(MODE_TIMING_DIR)

# Hold cells of the routed level by the path they repair and by what made
# them needed, and the error of the flow's wire estimates in hold slack, at
# SS and FF. A search through the top's clock-select pins does not end, so
# only the partition searches through a cell whose loads are no endpoints.
HOLD_DIR := build/checks/holds/$(LEVEL)
HOLD_THROUGH = $(if $(filter iris_tsnt,$(LEVEL)),0,1)
hold_libs = libs="$(SLOW_LIBS) $(BLOCK_SLOW_LIBS) $(MACRO_LIBS)"; \
  if [ $$corner = fast ]; then libs="$(FAST_LIBS) $(BLOCK_FAST_LIBS) $(MACRO_LIBS)"; fi;
hold_env = STAGE_DIR=$(HOLD_DIR) HOLD_CORNER=$$corner HOLD_LIBS="$$libs" HOLD_DB=$(BUILD_DIR)/final.odb \
  HOLD_SPEF=$(BUILD_DIR)/final.spef HOLD_SDC=$(SDC_FLOW)
.PHONY: hold-classes hold-estimate
hold-classes: libs
	@test -f $(BUILD_DIR)/final.done || { echo "no routed $(LEVEL): make final LEVEL=$(LEVEL)"; exit 1; }
	@mkdir -p $(HOLD_DIR)
	@for corner in slow fast; do \
	  $(hold_libs) $(hold_env) HOLD_MACROS="$(MACROS) $(PARTITION_BLOCK)" HOLD_CELLS=HB1xp67_ASAP7_75t_R \
	    HOLD_THROUGH=$(HOLD_THROUGH) HOLD_OUT=$(HOLD_DIR)/classes_$$corner.csv \
	    $(OPENROAD) scripts/hold_classes.tcl > $(HOLD_DIR)/classes_$$corner.log 2>&1 || { tail -5 $(HOLD_DIR)/classes_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/hold_classes.py $(HOLD_DIR)/classes_fast.csv $(HOLD_DIR)/classes_slow.csv --label $(LEVEL)

hold-estimate: libs
	@test -f $(BUILD_DIR)/final.done || { echo "no routed $(LEVEL): make final LEVEL=$(LEVEL)"; exit 1; }
	@mkdir -p $(HOLD_DIR)
	@for corner in slow fast; do \
	  $(hold_libs) $(hold_env) HOLD_OUT=$(HOLD_DIR)/estimate_$$corner.csv \
	    $(OPENROAD) scripts/hold_estimate.tcl > $(HOLD_DIR)/estimate_$$corner.log 2>&1 || { tail -5 $(HOLD_DIR)/estimate_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/hold_estimate.py $(HOLD_DIR)/estimate_fast.csv $(HOLD_DIR)/estimate_slow.csv

# Clock insertion, skew and crossing skew of the top after each stage from
# the tree on, at SS and FF, the partitions by their views
STAGE_CLOCKS_DIR := build/checks/stage_clocks
STAGE_CLOCKS := cts:placement route:extract eco:$(BUILD_DIR)/eco_hold.spef trim:$(BUILD_DIR)/trim.spef \
  final:$(BUILD_DIR)/final.spef
.PHONY: stage-clocks
stage-clocks: libs
	@test "$(LEVEL)" = iris_tsnt || { echo "stage-clocks is for LEVEL=iris_tsnt"; exit 1; }
	@mkdir -p $(STAGE_CLOCKS_DIR)
	@for item in $(STAGE_CLOCKS); do for corner in slow fast; do echo "$${item%%:*} $${item#*:} $$corner"; done; done | \
	  xargs -P 4 -n 3 sh -c 'test -f $(BUILD_DIR)/$$0.done || { echo "no $$0 stage in $(BUILD_DIR)"; exit 255; }; \
	    libs="$(SHIFT_SLOW_LIBS) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)"; \
	    if [ $$2 = fast ]; then libs="$(SHIFT_FAST_LIBS) $(MACRO_LIBS) $(BLOCK_FAST_LIBS)"; fi; \
	    CLOCKS_CORNER=$$2 CLOCKS_LIBS="$$libs" CLOCKS_DB=$(BUILD_DIR)/$$0.odb CLOCKS_PARASITICS=$$1 \
	    CLOCKS_SPEF_OUT=$(STAGE_CLOCKS_DIR)/$$0_$$2.spef CLOCKS_SDC=constraints/$(LEVEL)_func.sdc \
	    STAGE_DIR=$(STAGE_CLOCKS_DIR) THREADS=2 $(OPENROAD) scripts/stage_clocks.tcl > $(STAGE_CLOCKS_DIR)/$$0_$$2.log 2>&1; \
	    grep -q "^CLOCKS done" $(STAGE_CLOCKS_DIR)/$$0_$$2.log || { tail -5 $(STAGE_CLOCKS_DIR)/$$0_$$2.log; exit 255; }'
	@for item in $(STAGE_CLOCKS); do for corner in slow fast; do \
	  sed -n "s/^CLOCKS \(insertion\|crossing\)/$${item%%:*} $$corner \1/p" $(STAGE_CLOCKS_DIR)/$${item%%:*}_$$corner.log; \
	done; done | tee $(STAGE_CLOCKS_DIR)/summary.txt

# Power feed points of the top
# Written from the routed top's grid; signoff/iris_tsnt_power.toml is the
# committed copy that the sign-off configuration includes.
power-sources: build/flow/iris_tsnt/final.done
	$(PYTHON) scripts/bump_sources.py --def build/flow/iris_tsnt/final.def --out build/flow/iris_tsnt/power_sources.toml

# Whole sign-off from a clean checkout: both levels to their hand-off views,
# the project's own checks, then the sign-off command on each level. Every
# step runs, and the target fails if any step failed.
SIGNOFF_STEPS := signoff-tsn_port signoff-iris_tsnt signoff-checks signoff-scan signoff-xcheck
.PHONY: signoff signoff-build power-sources $(SIGNOFF_STEPS)
signoff:
	@$(SUBMAKE) signoff-build
	@$(SUBMAKE) -k $(SIGNOFF_STEPS)

signoff-build:
	@$(SUBMAKE) abstract LEVEL=tsn_port
	@$(SUBMAKE) abstract power-sources LEVEL=iris_tsnt

signoff-tsn_port:
	signoff run signoff/tsn_port.toml -j $(SIGNOFF_JOBS) --out build/signoff/tsn_port

signoff-iris_tsnt:
	signoff run signoff/iris_tsnt.toml -j $(SIGNOFF_JOBS) --out build/signoff/iris_tsnt

signoff-checks:
	@$(SUBMAKE) checks LEVEL=iris_tsnt

signoff-scan:
	$(PYTHON) scripts/scan_shift.py --level tsn_port --db build/flow/tsn_port/final.odb
	$(PYTHON) scripts/scan_shift.py --level iris_tsnt --db build/flow/iris_tsnt/final.odb \
	  --partition-db build/flow/tsn_port/final.odb

signoff-xcheck:
	$(PYTHON) scripts/reset_xcheck.py
