# Layout pictures of both levels

IMAGE_DIR := build/images
IMAGE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
IMAGE_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS := $(IMAGE_KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(IMAGE_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(IMAGE_KIT_LEF)/fakeram_256x64.lef $(IMAGE_KIT_LEF)/fakeram_256x128.lef
IMAGE_PARTITION_LEF := build/flow/tsn_port/views/tsn_port.lef

# The top has three clock domains, each traced from its generator output
IMAGE_TOP_ROOTS := --root clk_core=u_clock_gen.u_root_mux.u_mux/Y \
  --root clk_half=u_clock_gen.u_half_gate.u_icg/GCLK \
  --root clk_qtr=u_clock_gen.u_qtr_gate.u_icg/GCLK
IMAGE_PARTITION_ROOTS := --root clk_core=PIN/clk_core

.PHONY: images
images: $(addprefix $(IMAGE_DIR)/,tsn_port_units.png tsn_port_clock.png iris_tsnt_units.png iris_tsnt_clock.png iris_tsnt_small.png)

$(IMAGE_DIR):
	mkdir -p $@

$(IMAGE_DIR)/tsn_port_units.png $(IMAGE_DIR)/tsn_port_clock.png &: \
    build/flow/tsn_port/final.def scripts/layout_image.py | $(IMAGE_DIR)
	$(IMAGE_PYTHON) scripts/layout_image.py --def $< --lef $(IMAGE_LEFS) $(IMAGE_PARTITION_ROOTS) \
	  --units $(IMAGE_DIR)/tsn_port_units.png --clock $(IMAGE_DIR)/tsn_port_clock.png --width 1600

$(IMAGE_DIR)/iris_tsnt_units.png $(IMAGE_DIR)/iris_tsnt_clock.png $(IMAGE_DIR)/iris_tsnt_small.png &: \
    build/flow/iris_tsnt/final.def $(IMAGE_PARTITION_LEF) scripts/layout_image.py | $(IMAGE_DIR)
	$(IMAGE_PYTHON) scripts/layout_image.py --def $< --lef $(IMAGE_LEFS) $(IMAGE_PARTITION_LEF) $(IMAGE_TOP_ROOTS) \
	  --units $(IMAGE_DIR)/iris_tsnt_units.png --clock $(IMAGE_DIR)/iris_tsnt_clock.png \
	  --small $(IMAGE_DIR)/iris_tsnt_small.png --width 2000
