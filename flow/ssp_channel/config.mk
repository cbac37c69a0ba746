# Channel partition

export DESIGN_NAME = ssp_channel
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

include $(dir $(DESIGN_CONFIG))/../lib/synth.mk

# Sources
PACKAGE_FILE ?= $(PROJECT_DIR)/rtl/ssp_pkg.sv
export VERILOG_FILES = $(PACKAGE_FILE) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/channel/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/ssp_channel.flow.sdc

include $(dir $(DESIGN_CONFIG))/../lib/pnr.mk
include $(dir $(DESIGN_CONFIG))/floorplan.mk
