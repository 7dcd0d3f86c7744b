BENCH_DIR ?= $(BUILD)/bench
BENCH_TOP := qm_tb
BENCH_FILES := tb/qm_model.sv tb/qm_tb.sv
BENCH_RTL ?= $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard macros/*.sv))
BENCH_RUNS := workload single_port shares single_cell one_macro wheel_join free_list credits ring ecc resets reset_sweep
BENCH_SEED ?=
BENCH_PERIOD ?= 1.176

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_DIR)/obj/V$(BENCH_TOP)

# functional models of the kit cells that the RTL instantiates, for these runs; sign-off brings its own
$(BENCH_DIR)/cells.sv:
	mkdir -p $(BENCH_DIR)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' \
	  'module INVx2_ASAP7_75t_L (output logic Y, input logic A);' \
	  '  assign Y = ~A;' \
	  'endmodule' \
	  'module AO22x2_ASAP7_75t_L (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2);' \
	  '  assign Y = (A1 & A2) | (B1 & B2);' \
	  'endmodule' > $@

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(BENCH_FILES) tb/qm_tb_tests.svh $(BENCH_RTL) $(BENCH_DIR)/cells.sv
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Itb -Imacros -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_FILES) $(BENCH_RTL) $(BENCH_DIR)/cells.sv

# the seed of each run as the sign-off runs it
BENCH_SEED_workload := 1
BENCH_SEED_single_port := 1
BENCH_SEED_shares := 2
BENCH_SEED_single_cell := 3
BENCH_SEED_one_macro := 4
BENCH_SEED_wheel_join := 5
BENCH_SEED_free_list := 6
BENCH_SEED_credits := 7
BENCH_SEED_ring := 8
BENCH_SEED_ecc := 9
BENCH_SEED_resets := 10
BENCH_SEED_reset_sweep := 11

$(addprefix bench-,$(BENCH_RUNS)): bench-%: bench-build
	$(BENCH_DIR)/obj/V$(BENCH_TOP) +test=$* +seed=$(or $(BENCH_SEED),$(BENCH_SEED_$*)) +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/$*.log; grep -E 'BENCH (PASS|FAIL)' $(BENCH_DIR)/$*.log | tail -n 1; \
	  grep -q '^BENCH PASS' $(BENCH_DIR)/$*.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$*.log

bench: $(addprefix bench-,$(BENCH_RUNS))

# Directed runs outside the sign-off list, each with its own seed
BENCH_DIRECTED := enqueue_rate orphan_ring
BENCH_SEED_enqueue_rate := 13
BENCH_SEED_orphan_ring := 12

.PHONY: $(addprefix bench-,$(BENCH_DIRECTED))

$(addprefix bench-,$(BENCH_DIRECTED)): bench-%: bench-build
	$(BENCH_DIR)/obj/V$(BENCH_TOP) +test=$* +seed=$(or $(BENCH_SEED),$(BENCH_SEED_$*)) +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/$*.log; grep -E 'BENCH (PASS|FAIL)' $(BENCH_DIR)/$*.log | tail -n 1; \
	  grep -q '^BENCH PASS' $(BENCH_DIR)/$*.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$*.log

# Every run at seeds 1 to BENCH_SEED_COUNT, four at a time. A run that fails at any seed fails the target, and the
# summary gives each run's lowest and highest figures.
BENCH_SEED_COUNT ?= 24
BENCH_SEED_JOBS ?= 4

.PHONY: bench-seeds
bench-seeds: bench-build
	@rm -rf $(BENCH_DIR)/seeds && mkdir -p $(BENCH_DIR)/seeds
	@for run in $(BENCH_RUNS); do for seed in $$(seq 1 $(BENCH_SEED_COUNT)); do echo "$$run $$seed"; done; done | \
	  xargs -P $(BENCH_SEED_JOBS) -n 2 sh -c '$(BENCH_DIR)/obj/V$(BENCH_TOP) +test=$$0 +seed=$$1 +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/seeds/$$0.$$1.log 2>&1 || true'
	@$(PYTHON) scripts/bench_seeds.py $(BENCH_DIR)/seeds $(BENCH_SEED_COUNT) $(BENCH_RUNS)
