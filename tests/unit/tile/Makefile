# Reduce tile unit test
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/tile
RTL   := $(ROOT)/rtl/common/gre_ram_256x128.sv \
         $(ROOT)/tb/macros/fakeram_256x128.sv \
         $(wildcard $(ROOT)/rtl/tile/*.sv)

.PHONY: run clean

run: $(BUILD)/Vgre_tile_tb
	$(BUILD)/Vgre_tile_tb | tee $(BUILD)/run.log
	grep -q "^TILE TEST PASS" $(BUILD)/run.log

$(BUILD)/Vgre_tile_tb: $(RTL) gre_tile_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module gre_tile_tb -Mdir $(BUILD) -o Vgre_tile_tb $(RTL) gre_tile_tb.sv

clean:
	rm -rf $(BUILD)
