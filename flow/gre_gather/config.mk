# Gather partition

REPO_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = gre_gather
export DESIGN_NICKNAME = gre_gather
export VERILOG_FILES = $(REPO_ROOT)/rtl/common/gre_ram_64x256.sv \
  $(REPO_ROOT)/rtl/common/gre_ram_64x28.sv \
  $(REPO_ROOT)/rtl/common/gre_ram_256x64.sv \
  $(sort $(wildcard $(REPO_ROOT)/rtl/gather/*.sv))
export SDC_FILE = $(REPO_ROOT)/constraints/gre_gather/flow.sdc

RAMS = fakeram7_64x256 fakeram7_64x28 fakeram_256x64

include $(REPO_ROOT)/flow/synth/settings.mk
