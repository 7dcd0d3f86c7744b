# Unit benches of the core, built with Verilator under build/core.
#   make -f tests/unit/core/unit.mk core-unit

CORE_BUILD ?= build/core
CORE_UNIT := tests/unit/core
CORE_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --threads 1 -j 4

# Kit cells instantiated in the RTL simulate from the kit's own cell models;
# CELL_MODELS can add models of cells that the kit ships none for.
KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_MODELS ?= tests/unit/periph/kit_cells.sv

CORE_SEEDS ?= 1 2 3
CORE_MODES := workload oneflow oneport share single samemacro ringstress backtoback config ecc credit reset

top_files := $(wildcard rtl/*.sv) $(wildcard macros/*.sv)

.PHONY: core-unit core-rate core-selector core-link core-flowstore core-smoke core-traffic

core-unit: core-rate core-selector core-link core-flowstore core-smoke core-traffic

link_files := $(CORE_UNIT)/qm_link_store_tb.sv rtl/qm_link_store.sv rtl/qm_secded_enc.sv rtl/qm_secded_dec.sv \
              rtl/qm_sram_2048x39.sv macros/fakeram7_2048x39.sv
flowstore_files := $(CORE_UNIT)/qm_flow_store_tb.sv rtl/qm_flow_store.sv rtl/qm_secded_enc.sv rtl/qm_secded_dec.sv \
                   rtl/qm_sram_256x64.sv macros/fakeram_256x64.sv

$(CORE_BUILD)/link/tb: $(link_files)
	$(CORE_VERILATOR) --top-module qm_link_store_tb -Mdir $(CORE_BUILD)/link -o tb $^ > $(CORE_BUILD)/link.build.log

$(CORE_BUILD)/flowstore/tb: $(flowstore_files)
	$(CORE_VERILATOR) --top-module qm_flow_store_tb -Mdir $(CORE_BUILD)/flowstore -o tb $^ > $(CORE_BUILD)/flowstore.build.log

core-link: $(CORE_BUILD)/link/tb
	$(CORE_BUILD)/link/tb

core-flowstore: $(CORE_BUILD)/flowstore/tb
	$(CORE_BUILD)/flowstore/tb

$(CORE_BUILD)/rate/tb: $(CORE_UNIT)/qm_rate_tb.sv rtl/qm_rate.sv
	$(CORE_VERILATOR) --top-module qm_rate_tb -Mdir $(CORE_BUILD)/rate -o tb $^ > $(CORE_BUILD)/rate.build.log

$(CORE_BUILD)/selector/tb: $(CORE_UNIT)/qm_selector_tb.sv rtl/qm_selector.sv
	$(CORE_VERILATOR) --top-module qm_selector_tb -Mdir $(CORE_BUILD)/selector -o tb $^ > $(CORE_BUILD)/selector.build.log

$(CORE_BUILD)/smoke/tb: $(CORE_UNIT)/qm_smoke_tb.sv $(top_files)
	$(CORE_VERILATOR) --top-module qm_smoke_tb -Mdir $(CORE_BUILD)/smoke -o tb $^ -v $(KIT_CELLS) $(CELL_MODELS) > $(CORE_BUILD)/smoke.build.log

$(CORE_BUILD)/traffic/tb: $(CORE_UNIT)/qm_traffic_tb.sv $(top_files)
	$(CORE_VERILATOR) --top-module qm_traffic_tb -Mdir $(CORE_BUILD)/traffic -o tb $^ -v $(KIT_CELLS) $(CELL_MODELS) > $(CORE_BUILD)/traffic.build.log

# the rate bench also shows that its comparison fails on a wrong reference
core-rate: $(CORE_BUILD)/rate/tb
	$(CORE_BUILD)/rate/tb
	! $(CORE_BUILD)/rate/tb +break_reference > /dev/null

core-selector: $(CORE_BUILD)/selector/tb
	$(CORE_BUILD)/selector/tb

core-smoke: $(CORE_BUILD)/smoke/tb
	$(CORE_BUILD)/smoke/tb

core-traffic: $(CORE_BUILD)/traffic/tb
	for mode in $(CORE_MODES); do \
	    for seed in $(CORE_SEEDS); do \
	        $(CORE_BUILD)/traffic/tb +mode=$$mode +verilator+seed+$$seed > $(CORE_BUILD)/traffic.$$mode.$$seed.log 2>&1; \
	        grep -E '^(FIGURE|TRAFFIC)' $(CORE_BUILD)/traffic.$$mode.$$seed.log; \
	        grep -q "^TRAFFIC PASS $$mode" $(CORE_BUILD)/traffic.$$mode.$$seed.log || exit 1; \
	    done; \
	done
