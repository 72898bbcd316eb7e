# Project checks on the final layout of the top and its partitions

CHECK_TOP        := iris_tsnt
CHECK_PARTITION  := tsn_port
CHECK_INSTANCES  := u_port0 u_port1 u_port2 u_port3
CHECK_TOP_DIR    := build/flow/$(CHECK_TOP)
CHECK_PART_DIR   := build/flow/$(CHECK_PARTITION)
CHECKS_DIR       := build/checks
FLAT_DIR         := $(CHECKS_DIR)/flat
CHECK_JOBS       ?= 4

# Limits of the specification, in ps, percent and um
INSERTION_LIMITS := clk_core=600 clk_half=715 clk_qtr=715
DOMAIN_SKEW      := 100
CROSSING_SKEW    := 100
CROSSING_PAIRS   := clk_core:clk_half clk_core:clk_qtr
SLVT_LIMIT       := 32
UTILIZATION      := 58
CHANNEL_LIMIT    := 12

# The specification sets no crossing limit between the two divided clocks,
# so their crossing skew is reported without one.
REPORTED_PAIRS   := clk_half:clk_qtr

# Planned arrival at the crossing flops, reported but not judged
CROSSING_TARGET  := 550
CROSSING_WINDOW  := 40

.PHONY: checks flat-timing clock-report slvt-share utilization view-ratio

# The checks read the top's settings (its macros and partition views), so
# they always run as LEVEL=iris_tsnt.
ifneq ($(LEVEL),$(CHECK_TOP))
checks flat-timing clock-report slvt-share utilization view-ratio:
	@$(SUBMAKE) --no-print-directory $@ LEVEL=$(CHECK_TOP)
else

$(CHECKS_DIR):
	mkdir -p $@

# Every check runs, and the target fails if any of them did.
checks:
	@failed=""; \
	for target in flat-timing clock-report slvt-share utilization view-ratio; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed checks:$$failed"; exit 1; fi

# Flat setup and hold in both modes at SS and FF. The func sessions also
# write the clock arrivals that clock-report reads.
# Both modes read the sequential views whose clock gates pass the clock with
# scan_en held at 1, as sign-off does; with the kit's views every gated
# register went unclocked in the shift mode.
flat-timing: $(SHIFT_SLOW_LIBS) $(SHIFT_FAST_LIBS) | $(CHECKS_DIR)
	$(PYTHON) scripts/flat_timing.py --top $(CHECK_TOP) \
	  --netlist $(CHECK_TOP_DIR)/final.v --spef $(CHECK_TOP_DIR)/final.spef \
	  --partition-netlist $(CHECK_PART_DIR)/final.v --partition-spef $(CHECK_PART_DIR)/final.spef \
	  $(addprefix --instance ,$(CHECK_INSTANCES)) \
	  --mode func=constraints/$(CHECK_TOP)_func.sdc --mode shift=constraints/$(CHECK_TOP)_shift.sdc \
	  --slow-libs $(SHIFT_SLOW_LIBS) --fast-libs $(SHIFT_FAST_LIBS) --macro-libs $(MACRO_LIBS) \
	  $(addprefix --crossing ,$(CROSSING_PAIRS) $(REPORTED_PAIRS)) \
	  --jobs $(CHECK_JOBS) --out $(FLAT_DIR) | tee $(CHECKS_DIR)/flat_timing.log

clock-report: | $(CHECKS_DIR)
	$(PYTHON) scripts/clock_report.py $(FLAT_DIR)/func_ss.clocks $(FLAT_DIR)/func_ff.clocks \
	  --insertion $(INSERTION_LIMITS) --skew $(DOMAIN_SKEW) \
	  --crossing $(CROSSING_PAIRS) --report-crossing $(REPORTED_PAIRS) --crossing-skew $(CROSSING_SKEW) \
	  --target $(CROSSING_TARGET) --window $(CROSSING_WINDOW) | tee $(CHECKS_DIR)/clock_report.log

slvt-share: | $(CHECKS_DIR)
	$(PYTHON) scripts/slvt_share.py $(CHECK_TOP_DIR)/final.v $(CHECK_PART_DIR)/final.v \
	  --top $(CHECK_TOP) --macro $(MACROS) --limit $(SLVT_LIMIT) | tee $(CHECKS_DIR)/slvt_share.log

# The top's early derate on its partitions against the routed partition's
# shortest and longest paths to each output, at SS and FF
VIEW_RATIO_SDC := $(shell sed -n 's/^SDC_FLOW *= *//p' flow/$(CHECK_PARTITION).mk)
view-ratio: $(SLOW_LIBS) $(FAST_LIBS) | $(CHECKS_DIR)
	VR_CORNER=slow VR_LIBS="$(SLOW_LIBS)" VR_ODB=$(CHECK_PART_DIR)/final.odb VR_SPEF=$(CHECK_PART_DIR)/final.spef \
	  VR_SDC=$(VIEW_RATIO_SDC) VR_OUT=$(CHECKS_DIR)/view_ratio_slow.txt $(OPENROAD) scripts/view_ratio.tcl
	VR_CORNER=fast VR_LIBS="$(FAST_LIBS)" VR_ODB=$(CHECK_PART_DIR)/final.odb VR_SPEF=$(CHECK_PART_DIR)/final.spef \
	  VR_SDC=$(VIEW_RATIO_SDC) VR_OUT=$(CHECKS_DIR)/view_ratio_fast.txt $(OPENROAD) scripts/view_ratio.tcl
	$(PYTHON) scripts/view_ratio.py --ratio slow=$(CHECKS_DIR)/view_ratio_slow.txt --ratio fast=$(CHECKS_DIR)/view_ratio_fast.txt \
	  --sdc flow=constraints/$(CHECK_TOP).sdc $(foreach mode,func shift,--sdc $(mode)=constraints/$(CHECK_TOP)_$(mode).sdc) \
	  --partition $(CHECK_PARTITION) | tee $(CHECKS_DIR)/view_ratio.log

utilization: | $(CHECKS_DIR)
	$(PYTHON) scripts/utilization.py --def $(CHECK_PART_DIR)/final.def --top-def $(CHECK_TOP_DIR)/final.def \
	  --lef $(SC_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS) --partition $(CHECK_PARTITION) \
	  --copies $(words $(CHECK_INSTANCES)) --limit $(UTILIZATION) --channel-limit $(CHANNEL_LIMIT) \
	  | tee $(CHECKS_DIR)/utilization.log

endif
