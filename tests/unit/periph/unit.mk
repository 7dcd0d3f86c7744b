# Unit benches of the periphery, built with Verilator under build/periph.
#   make -f tests/unit/periph/unit.mk periph-unit

PERIPH_BUILD ?= build/periph
PERIPH_UNIT := tests/unit/periph
PERIPH_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 1

PERIPH_SEEDS ?= 1 2 3

secded_files := $(PERIPH_UNIT)/secded_tb.sv rtl/qm_secded_enc.sv rtl/qm_secded_dec.sv
reset_sync_files := $(PERIPH_UNIT)/reset_sync_tb.sv rtl/qm_reset_sync.sv
# the clock gate cell simulates from the kit's own cell models
KIT_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS ?= $(KIT_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
# functional models of the two low-threshold cells of the test clock mux, which the kit ships no model of
KIT_LOGIC_MODELS ?= $(PERIPH_UNIT)/kit_cells.sv
pass_files := $(PERIPH_UNIT)/pass_tb.sv rtl/qm_pass.sv rtl/qm_clock_gate.sv
ring_files := $(PERIPH_UNIT)/ring_tb.sv rtl/qm_clock_mux.sv rtl/qm_reset_sync.sv rtl/qm_ring_node.sv \
              rtl/qm_csr.sv rtl/qm_init.sv rtl/qm_sync.sv
free_files := $(PERIPH_UNIT)/free_tb.sv rtl/qm_free.sv rtl/qm_init.sv rtl/qm_secded_enc.sv \
              rtl/qm_secded_dec.sv rtl/qm_sram_64x28.sv macros/fakeram7_64x28.sv
ingress_files := $(PERIPH_UNIT)/ingress_tb.sv rtl/qm_ingress.sv

periph_benches := secded reset_sync pass ring free ingress

.PHONY: periph-unit $(addprefix periph-,$(periph_benches))

periph-unit: $(addprefix periph-,$(periph_benches))

$(PERIPH_BUILD)/%/tb: $(PERIPH_UNIT)/%_tb.sv
	$(PERIPH_VERILATOR) --top-module $*_tb -Mdir $(PERIPH_BUILD)/$* -o tb $($*_files) -v $(KIT_CELLS) $(KIT_LOGIC_MODELS) > $(PERIPH_BUILD)/$*.build.log

$(foreach bench,$(periph_benches),$(eval $(PERIPH_BUILD)/$(bench)/tb: $($(bench)_files)))

periph-secded periph-reset_sync periph-pass: periph-%: $(PERIPH_BUILD)/%/tb
	$(PERIPH_BUILD)/$*/tb

periph-ingress: $(PERIPH_BUILD)/ingress/tb
	for seed in $(PERIPH_SEEDS); do $(PERIPH_BUILD)/ingress/tb +seed=$$seed || exit 1; done

periph-free: $(PERIPH_BUILD)/free/tb
	for seed in $(PERIPH_SEEDS); do $(PERIPH_BUILD)/free/tb +seed=$$seed || exit 1; done
	$(PERIPH_BUILD)/free/tb +seed=4 +busy=0
	$(PERIPH_BUILD)/free/tb +seed=5 +busy=50

# The core clock is also run slower. At 13.3 ns the node leaves its reset
# before the core half, which shows whether it waits for the acknowledge.
periph-ring: $(PERIPH_BUILD)/ring/tb
	for seed in $(PERIPH_SEEDS); do $(PERIPH_BUILD)/ring/tb +seed=$$seed || exit 1; done
	$(PERIPH_BUILD)/ring/tb +seed=4 +core_period=2.3
	$(PERIPH_BUILD)/ring/tb +seed=5 +core_period=4.9
	$(PERIPH_BUILD)/ring/tb +seed=1 +core_period=13.3
