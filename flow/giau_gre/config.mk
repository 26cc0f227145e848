# Giau-GRE top level

REPO_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = giau_gre
export DESIGN_NICKNAME = giau_gre
export VERILOG_FILES = $(sort $(wildcard $(REPO_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(REPO_ROOT)/rtl/tile/*.sv)) \
  $(sort $(wildcard $(REPO_ROOT)/rtl/gather/*.sv)) \
  $(sort $(wildcard $(REPO_ROOT)/rtl/top/*.sv)) \
  $(REPO_ROOT)/rtl/giau_gre.sv
export SDC_FILE = $(REPO_ROOT)/constraints/giau_gre/flow.sdc

# The partitions are hardened on their own, so only their ports are read here
export SYNTH_BLACKBOXES = gre_tile gre_gather

# The top holds only the write queue, but slang elaborates the partitions'
# RAM wrappers as well, so every RAM's Liberty is read
RAMS = fakeram7_64x256 fakeram7_64x28 fakeram_256x64 fakeram_256x128

include $(REPO_ROOT)/flow/synth/settings.mk
