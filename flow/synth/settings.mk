# Synthesis settings shared by every level

export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(REPO_ROOT)/flow/synth/synth.tcl

# Libraries at the slow corner, in three threshold flavours
# The first flavour gives the flops, ties and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Logic mapping
# The stock adder map (FAx1, HAxp5) is too slow for 800 MHz, so adders are
# left to ABC's delay script instead.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Cells never mapped
# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which SDFH replaces.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Cells that ABC alone must not use
export SYNTH_ONLY_DONT_USE = BUF*_ASAP7_75t_SL

# Clock gates
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4

# Macros
FAKERAM_LEF = $(FLOW_HOME)/platforms/asap7/lef
FAKERAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
export ADDITIONAL_LEFS += $(foreach ram,$(RAMS),$(FAKERAM_LEF)/$(ram).lef)
export ADDITIONAL_LIBS += $(foreach ram,$(RAMS),$(FAKERAM_LIB)/$(ram).lib)
