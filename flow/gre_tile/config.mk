# Reduce tile

REPO_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = gre_tile
export DESIGN_NICKNAME = gre_tile
export VERILOG_FILES = $(REPO_ROOT)/rtl/common/gre_ram_256x128.sv \
  $(sort $(wildcard $(REPO_ROOT)/rtl/tile/*.sv))
export SDC_FILE = $(REPO_ROOT)/constraints/gre_tile/flow.sdc

RAMS = fakeram_256x128

include $(REPO_ROOT)/flow/synth/settings.mk
