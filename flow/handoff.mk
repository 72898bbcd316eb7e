# Hand-off views of both levels

HANDOFF_LEVELS  := tsn_port iris_tsnt
HANDOFF_DIR     := build/handoff/$(LEVEL)
HANDOFF_FLOW    := build/flow/$(LEVEL)
HANDOFF_KEYS    := $(HANDOFF_DIR)/keys
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typical fast

HANDOFF_FILES := $(HANDOFF_DIR)/$(LEVEL).gds $(HANDOFF_DIR)/$(LEVEL).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(LEVEL)_$(corner).lib) \
  $(HANDOFF_DIR)/$(LEVEL).v $(HANDOFF_DIR)/$(LEVEL).spef \
  $(foreach mode,func shift,$(HANDOFF_DIR)/constraints/$(LEVEL)_$(mode).sdc) \
  $(HANDOFF_DIR)/constraints/$(LEVEL).sdc $(addprefix $(HANDOFF_DIR)/,$(SDC_INCLUDES))

.PHONY: handoff handoff-level handoff-keys handoff-stages handoff-views handoff-pins check-liberty

# MAKE stands in the recipes itself, so that make -n follows them into each
# level.
HANDOFF_ENV = env $(foreach variable,$(FLOW_VARIABLES) $(STAGE_VARIABLES),-u $(variable))

# Both levels, the partition first because the top is built on its views.
# The views are collected only when every stage is current, and the target
# fails if the pin check or the timing comparison failed.
handoff:
	@for level in $(HANDOFF_LEVELS); do \
	  $(HANDOFF_ENV) $(MAKE) --no-print-directory handoff-level LEVEL=$$level || exit 1; \
	done

handoff-level:
	@$(MAKE) --no-print-directory handoff-keys
	@$(MAKE) --no-print-directory handoff-stages
	@$(MAKE) --no-print-directory handoff-views
	@failed=""; \
	for target in handoff-pins check-liberty; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(LEVEL) hand-off checks failed:$$failed"; exit 1; fi

# Stage keys
# make -n lists every stage of the chain, because each key target depends
# on FORCE. This target answers whether one would really run: it computes the
# keys as the stage rules do, into the hand-off folder, and stops at the
# first stage whose key or checkpoint differs from the one in build/flow.
handoff_chain = $(if $(1),$(call handoff_chain,$(call previous,$(1))) $(1))

handoff_key = for f in $(call stage_inputs,$(1)); do test -f $$f || { echo "missing input $$f"; exit 1; }; done; \
  { sha256sum $(call stage_inputs,$(1)); \
    echo '$(subst $$$$,$$,$(call stage_command,$(1)))'; \
    $(foreach v,$(FLOW_VARIABLES) $(STAGE_VARIABLES_$(1)),echo '$(v)=$($(v))';) \
    $(if $(2),cat $(HANDOFF_KEYS)/$(2).key;) } | sha256sum > $(HANDOFF_KEYS)/$(1).key

handoff_stage_check = $(call handoff_key,$(1),$(2)); \
  if ! cmp -s $(HANDOFF_KEYS)/$(1).key $(HANDOFF_FLOW)/$(1).key; then \
    echo "$(LEVEL) $(1): stage key differs from $(HANDOFF_FLOW)/$(1).key, so make would run the stage again"; exit 1; fi; \
  if [ ! -f $(HANDOFF_FLOW)/$(1).done ] || [ $(HANDOFF_FLOW)/$(1).done -ot $(HANDOFF_FLOW)/$(1).key ] \
    $(if $(2),|| [ $(HANDOFF_FLOW)/$(1).done -ot $(HANDOFF_FLOW)/$(2).done ]); then \
    echo "$(LEVEL) $(1): $(HANDOFF_FLOW)/$(1).done is missing or older than its inputs"; exit 1; fi

# A top's floorplan key depends on its partition's views, so the partition's
# stages are checked first.
handoff-keys:
	$(if $(PARTITION_BLOCK),@$(HANDOFF_ENV) $(MAKE) --no-print-directory handoff-keys LEVEL=$(PARTITION_BLOCK))
	@mkdir -p $(HANDOFF_KEYS)
	@$(foreach stage,$(call handoff_chain,abstract),$(call handoff_stage_check,$(stage),$(call previous,$(stage)));) \
	echo "$(LEVEL): stages current from synth to abstract ($(words $(call handoff_chain,abstract)) stages)"

# The routed level and its views, through the stage targets
handoff-stages:
	@$(MAKE) --no-print-directory $(HANDOFF_FLOW)/final.done $(HANDOFF_FLOW)/abstract.done

# Views
handoff-views: $(HANDOFF_FILES) $(HANDOFF_DIR)/MANIFEST

$(HANDOFF_DIR) $(HANDOFF_DIR)/constraints:
	mkdir -p $@

$(HANDOFF_DIR)/$(LEVEL).gds: $(HANDOFF_FLOW)/final.gds | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(LEVEL).v: $(HANDOFF_FLOW)/final.v | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(LEVEL).lef: $(HANDOFF_FLOW)/views/$(LEVEL).lef | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(LEVEL)_%.lib: $(HANDOFF_FLOW)/views/$(LEVEL)_%.lib | $(HANDOFF_DIR)
	cp $< $@

# ASAP7 has a single RC rule set, so the one extraction serves every corner
# and is handed off once; the manifest names it for each corner.
$(HANDOFF_DIR)/$(LEVEL).spef: $(HANDOFF_FLOW)/final.spef | $(HANDOFF_DIR)
	cp $< $@

# The mode files source the flow's SDC by its path from the project root,
# so the three keep that layout under constraints/.
$(HANDOFF_DIR)/constraints/%.sdc: constraints/%.sdc | $(HANDOFF_DIR)/constraints
	cp $< $@

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES)
	@driver=$$(grep -q timing_view $(SDC_FLOW) && echo "no port driver" || echo "with the SDC's input driver"); \
	{ echo "# $(LEVEL) hand-off, written by make handoff (flow/handoff.mk)"; \
	  echo "# file  sha256  made by"; \
	  for entry in \
	    "$(LEVEL).gds|final stage: $(call stage_script,final), streamed by flow/stream_gds.py" \
	    "$(LEVEL).lef|abstract stage: flow/abstract.tcl, write_abstract_lef" \
	    "$(LEVEL)_slow.lib|abstract stage: flow/abstract.tcl, write_timing_model at SS 0.63 V 100 C, $$driver" \
	    "$(LEVEL)_typical.lib|abstract stage: flow/abstract.tcl, write_timing_model at TT, $$driver" \
	    "$(LEVEL)_fast.lib|abstract stage: flow/abstract.tcl, write_timing_model at FF, $$driver" \
	    "$(LEVEL).v|final stage: $(call stage_script,final), write_verilog" \
	    "$(LEVEL).spef|fill stage: $(call stage_script,fill), extract_parasitics with $(notdir $(RCX_RULES)), kept by the final stage" \
	    "constraints/$(LEVEL).sdc|flow constraints, sourced by the functional mode file" \
	    "constraints/$(LEVEL)_func.sdc|functional mode" \
	    "constraints/$(LEVEL)_shift.sdc|scan shift mode" \
	    $(foreach include,$(SDC_INCLUDES),"$(include)|sourced by the flow constraints and the mode files"); do \
	    file=$${entry%%|*}; \
	    echo "$$file  $$(sha256sum $(HANDOFF_DIR)/$$file | cut -d' ' -f1)  $${entry#*|}"; \
	  done; \
	  echo "# parasitics by corner: slow $(LEVEL).spef, typical $(LEVEL).spef, fast $(LEVEL).spef"; \
	  echo "# The kit has one RC rule set, so one extraction stands for every corner."; \
	  echo "# The SDC files source /opt/signoff/sdc.tcl and are read from this folder."; \
	  $(if $(MACROS),echo "# $(MACROS) have a typical view only. SS and FF figures on paths through them are estimates.";) \
	  $(if $(PARTITION_BLOCK),echo "# The $(PARTITION_BLOCK) instances are blocks here. Their own layout and nets are in the $(PARTITION_BLOCK) hand-off.";) \
	} > $@.tmp
	@mv $@.tmp $@
	@echo "wrote $@"

# Every netlist port is a pin of each timing view.
handoff-pins: $(HANDOFF_DIR)/$(LEVEL).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(LEVEL)_$(corner).lib)
	$(PYTHON) scripts/check_liberty.py pins --netlist $(HANDOFF_DIR)/$(LEVEL).v --top $(LEVEL) \
	  $(if $(shell grep -l -e constant_output -e unread_input signoff/$(LEVEL).toml 2>/dev/null),--constants signoff/$(LEVEL).toml) \
	  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(LEVEL)_$(corner).lib) \
	  | tee $(HANDOFF_DIR)/pins.log

# Boundary arcs of each view against the routed level, one timing session a
# corner. The typical session reads the partition's typical view, as the
# abstract stage does.
check-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(LEVEL)_$(corner).lib)
	$(PYTHON) scripts/check_liberty.py arcs --top $(LEVEL) \
	  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_DIR)/$(LEVEL)_$(corner).lib) \
	  --db $(HANDOFF_FLOW)/final.odb --spef $(HANDOFF_FLOW)/final.spef --sdc $(SDC_FLOW) \
	  --slow-libs $(SLOW_LIBS) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS) \
	  --typical-libs $(TYPICAL_LIBS) $(MACRO_LIBS) $(subst _slow.lib,_typical.lib,$(BLOCK_SLOW_LIBS)) \
	  --fast-libs $(FAST_LIBS) $(MACRO_LIBS) $(BLOCK_FAST_LIBS) \
	  $(if $(ASYNC_INPUTS),--async-input $(ASYNC_INPUTS)) $(if $(PARTITION_BLOCK),--block $(PARTITION_BLOCK)) \
	  $(if $(VIEW_CLOCK_ALIASES),--clock-alias $(VIEW_CLOCK_ALIASES)) \
	  --threads $(HANDOFF_THREADS) --out $(HANDOFF_DIR)/liberty_check | tee $(HANDOFF_DIR)/check_liberty.log
