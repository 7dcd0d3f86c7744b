PNR_DIR ?= $(BUILD)/pnr
CHECKS_DIR ?= $(BUILD)/checks/$(subst /,-,$(patsubst $(BUILD)/%,%,$(PNR_DIR)))
CHECKS_CASES = $(CHECKS_DIR)/cases
FLOW_HOME ?= /opt/orfs/flow
KIT_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS ?= $(addprefix $(KIT_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
PNR_EXE ?= laypnr
POPPY ?= poppy
POPPY_THREADS ?= 1
POPPY_BUILD_THREADS ?= 2
CHECKS_PNR_THREADS ?= 2
LATENCY_SEED ?= $(or $(BENCH_SEED_credits),7)

.PHONY: check-scan-shift check-reset-x check-cases-simulation check-cases-timing

gate_models = $(KIT_MODELS) $(CHECKS_DIR)/cell_models.v $(sort $(wildcard macros/*.sv))
latency_files = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard macros/*.sv)) $(KIT_MODELS) $(CHECKS_DIR)/cell_models.v \
  $(BENCH_FILES)

# A netlist testbench from X with the kit's cell models and no timing. It passes only on exit 0 and its own PASS
# line, so a run cut short by a crash or the time limit fails. $(1) bench, $(2) netlist, $(3) folder of the chain
# table, the file list and the log.
define gate_sim
	printf '%s\n' tests/gate/$(1)_tb.sv $(2) $(gate_models) +incdir+$(3) > $(3)/$(1).f && \
	timeout $(CHECKS_TIMEOUT) $(POPPY) sim -f $(3)/$(1).f --top $(1)_tb -nospecify --threads $(POPPY_THREADS) \
	  --build-threads $(POPPY_BUILD_THREADS) > $(3)/$(1).log 2>&1 && \
	grep -q ': PASS' $(3)/$(1).log
endef

# The same on a bad input, which must fail on its fault. $(1) name, $(2) bench, $(3) netlist, $(4) folder, $(5)
# pattern of the fault in the log.
define expect_sim_failure
	if $(call gate_sim,$(2),$(3),$(4)); then \
	  echo "case $(1): the check passed"; failed="$$failed $(1)"; \
	elif grep -q -E '$(5)' $(4)/$(2).log; then \
	  echo "case $(1): the check failed as it must"; grep -E '$(5)' $(4)/$(2).log | head -3 | sed 's/^/  /'; \
	else \
	  echo "case $(1): the check failed, but not on its fault"; tail -3 $(4)/$(2).log | sed 's/^/  /'; failed="$$failed $(1)"; \
	fi
endef

check-scan-shift: $(PNR_DIR)/final.v $(CHECKS_DIR)/chains.svh $(CHECKS_DIR)/cell_models.v tests/gate/scan_shift_tb.sv
	@if $(call gate_sim,scan_shift,$(PNR_DIR)/final.v,$(CHECKS_DIR)); then status=0; else status=1; fi; \
	grep -E '^(chain|scan shift|ERROR|FATAL)' $(CHECKS_DIR)/scan_shift.log; \
	if [ $$status -ne 0 ]; then echo "check-scan-shift: FAIL, see $(CHECKS_DIR)/scan_shift.log"; exit 1; fi

check-reset-x: $(PNR_DIR)/final.v $(CHECKS_DIR)/cell_models.v tests/gate/reset_x_tb.sv
	@if $(call gate_sim,reset_x,$(PNR_DIR)/final.v,$(CHECKS_DIR)); then status=0; else status=1; fi; \
	grep -E '^(x check|ERROR|FATAL)' $(CHECKS_DIR)/reset_x.log; \
	if [ $$status -ne 0 ]; then echo "check-reset-x: FAIL, see $(CHECKS_DIR)/reset_x.log"; exit 1; fi

# Worst clock and data transition at both corners, timed on the routed database with the extracted parasitics. A
# run that stops with an error leaves no report. The database is not a prerequisite, because its rule in the layout
# include would rebuild the layout from an older stage; the parasitics are written with it.
$(CHECKS_DIR)/transition.rpt: $(PNR_DIR)/final.spef scripts/report_transition.tcl flow/corners.tcl
	@test -f $(PNR_DIR)/12_detailed_route.odb || { echo "no routed database in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@echo "transition report of $(PNR_DIR)"
	@PNR_BUILD=$(PNR_DIR) TRANSITION_REPORT=$@ timeout $(CHECKS_TIMEOUT) $(PNR_EXE) -threads $(CHECKS_PNR_THREADS) \
	  -no_splash -exit scripts/report_transition.tcl > $(CHECKS_DIR)/report_transition.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || grep -q '^\[ERROR' $(CHECKS_DIR)/report_transition.log; then \
	  grep -E '^\[ERROR|^Error' $(CHECKS_DIR)/report_transition.log | head -5; rm -f $@; exit 1; fi

# the testbench's credits run on the RTL, with the seed that sign-off gives it
$(CHECKS_DIR)/bench_credits.log: $(filter-out $(CHECKS_DIR)/cell_models.v,$(latency_files)) tb/qm_tb_tests.svh \
  $(CHECKS_DIR)/cell_models.v
	@mkdir -p $(CHECKS_DIR)
	@printf '%s\n' $(latency_files) +incdir+tb > $(CHECKS_DIR)/bench_credits.f
	@timeout $(CHECKS_TIMEOUT) $(POPPY) sim -f $(CHECKS_DIR)/bench_credits.f --top qm_tb -nospecify --threads $(POPPY_THREADS) \
	  --build-threads $(POPPY_BUILD_THREADS) +test=credits +seed=$(LATENCY_SEED) > $@.part 2>&1; \
	status=$$?; \
	if [ $$status -gt 1 ]; then echo "the credits run stopped with exit $$status"; tail -5 $@.part; exit 1; fi; \
	mv $@.part $@

# Bad inputs of the simulations: a scan enable tied low, the ring reset cut from its synchronizer, one more register
# on the credit path
check-cases-simulation: $(PNR_DIR)/final.v $(CHECKS_DIR)/chains.svh $(CHECKS_DIR)/cell_models.v $(CHECKS_DIR)/bench_credits.log
	@rm -rf $(CHECKS_CASES)/simulation && mkdir -p $(CHECKS_CASES)/simulation/rtl
	@sed -f tests/cases/checks/scan_enable_open.sed $(PNR_DIR)/final.v > $(CHECKS_CASES)/simulation/scan_enable_open.v
	@sed -f tests/cases/checks/ring_reset_cut.sed $(PNR_DIR)/final.v > $(CHECKS_CASES)/simulation/ring_reset_cut.v
	@cp $(CHECKS_DIR)/chains.svh $(CHECKS_CASES)/simulation/
	@cp rtl/*.sv $(CHECKS_CASES)/simulation/rtl/
	@sed -i -f tests/cases/checks/credit_stage.sed $(CHECKS_CASES)/simulation/rtl/qm_top.sv
	@printf '%s\n' $(patsubst rtl/%,$(CHECKS_CASES)/simulation/rtl/%,$(latency_files)) +incdir+tb \
	  > $(CHECKS_CASES)/simulation/credit_stage.f
	@failed=""; \
	$(call expect_sim_failure,scan_enable_open,scan_shift,$(CHECKS_CASES)/simulation/scan_enable_open.v,$(CHECKS_CASES)/simulation,chains fail); \
	$(call expect_sim_failure,ring_reset_cut,reset_x,$(CHECKS_CASES)/simulation/ring_reset_cut.v,$(CHECKS_CASES)/simulation,ring_out_valid unknown); \
	timeout $(CHECKS_TIMEOUT) $(POPPY) sim -f $(CHECKS_CASES)/simulation/credit_stage.f --top qm_tb -nospecify --threads $(POPPY_THREADS) \
	  --build-threads $(POPPY_BUILD_THREADS) +test=credits +seed=$(LATENCY_SEED) > $(CHECKS_CASES)/simulation/credit_stage.log 2>&1; \
	$(call expect_failure,credit_stage,$(PYTHON) scripts/check_latency.py --log $(CHECKS_CASES)/simulation/credit_stage.log,$(CHECKS_CASES)/simulation/credit_stage_check.log,credit to command takes); \
	grep -v '^FIGURE credit_to_command' $(CHECKS_DIR)/bench_credits.log > $(CHECKS_CASES)/simulation/no_figure.log; \
	$(call expect_failure,no_latency_figure,$(PYTHON) scripts/check_latency.py --log $(CHECKS_CASES)/simulation/no_figure.log,$(CHECKS_CASES)/simulation/no_figure_check.log,printed no credit_to_command); \
	if [ -n "$$failed" ]; then echo "check-cases-simulation: passed:$$failed"; exit 1; fi

# Bad inputs of the transition check: every capacitance of the parasitics ten times larger, and a report without its
# fast corner
check-cases-timing: $(PNR_DIR)/final.spef $(CHECKS_DIR)/transition.rpt
	@rm -rf $(CHECKS_CASES)/timing && mkdir -p $(CHECKS_CASES)/timing
	@sed -f tests/cases/checks/spef_capacitance.sed $(PNR_DIR)/final.spef > $(CHECKS_CASES)/timing/spef_capacitance.spef
	@grep -v ' fast ' $(CHECKS_DIR)/transition.rpt > $(CHECKS_CASES)/timing/no_fast_corner.rpt
	@failed=""; \
	PNR_BUILD=$(PNR_DIR) TRANSITION_SPEF=$(CHECKS_CASES)/timing/spef_capacitance.spef \
	  TRANSITION_REPORT=$(CHECKS_CASES)/timing/spef_capacitance.rpt timeout $(CHECKS_TIMEOUT) $(PNR_EXE) \
	  -threads $(CHECKS_PNR_THREADS) -no_splash -exit scripts/report_transition.tcl > $(CHECKS_CASES)/timing/spef_capacitance.log 2>&1; \
	$(call expect_failure,spef_capacitance,$(PYTHON) scripts/check_transition.py --report $(CHECKS_CASES)/timing/spef_capacitance.rpt,$(CHECKS_CASES)/timing/spef_capacitance_check.log,transition .* is over); \
	$(call expect_failure,no_fast_corner,$(PYTHON) scripts/check_transition.py --report $(CHECKS_CASES)/timing/no_fast_corner.rpt,$(CHECKS_CASES)/timing/no_fast_corner_check.log,transition at the fast corner); \
	if [ -n "$$failed" ]; then echo "check-cases-timing: passed:$$failed"; exit 1; fi
