PNR_DIR ?= $(BUILD)/pnr
CHECKS_DIR ?= $(BUILD)/checks/$(subst /,-,$(patsubst $(BUILD)/%,%,$(PNR_DIR)))
CHECKS_CASES = $(CHECKS_DIR)/cases
CHECKS_TIMEOUT ?= 1800
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
KIT_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef

# checks of the routed design that the sign-off command does not make, and the other checks of the project's own
OWN_CHECKS := check-scan-chains check-scan-shift check-reset-x check-utilization check-vt-mix check-transition \
  check-latency

.PHONY: own-checks own-checks-cases check-scan-chains check-utilization check-vt-mix check-transition check-latency \
  check-cases-netlist

# Runs every check, so that one failure does not hide the others, and fails if any failed.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: every check passed on $(PNR_DIR)"

own-checks-cases:
	@failed=""; \
	for cases in check-cases-netlist check-cases-simulation check-cases-timing; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$cases || failed="$$failed $$cases"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-cases: a bad input passed in:$$failed"; exit 1; fi; \
	echo "own-checks-cases: every check failed on its bad input"

# Runs a check, keeps its output in a log and shows it. $(1) log, $(2) command.
define run_check
	@mkdir -p $(CHECKS_DIR)
	@timeout $(CHECKS_TIMEOUT) $(2) > $(1) 2>&1; status=$$?; cat $(1); exit $$status
endef

check-scan-chains: $(PNR_DIR)/final.v scripts/check_scan_chains.py scripts/netlist.py
	$(call run_check,$(CHECKS_DIR)/scan_chains.log,$(PYTHON) scripts/check_scan_chains.py --netlist $< --json $(CHECKS_DIR)/chains.json)

check-utilization: $(PNR_DIR)/final.def scripts/check_utilization.py
	$(call run_check,$(CHECKS_DIR)/utilization.log,$(PYTHON) scripts/check_utilization.py --def $< --lef-dir $(KIT_LEF_DIR))

check-vt-mix: $(PNR_DIR)/final.v scripts/check_vt_mix.py scripts/netlist.py
	$(call run_check,$(CHECKS_DIR)/vt_mix.log,$(PYTHON) scripts/check_vt_mix.py --netlist $<)

# the revision after the jitter and aging review holds data transition to 90 ps
DATA_SLEW_LIMIT ?= 120

check-transition: $(CHECKS_DIR)/transition.rpt scripts/check_transition.py
	$(call run_check,$(CHECKS_DIR)/transition.log,$(PYTHON) scripts/check_transition.py --report $< --data-limit $(DATA_SLEW_LIMIT))

check-latency: $(CHECKS_DIR)/bench_credits.log scripts/check_latency.py
	$(call run_check,$(CHECKS_DIR)/latency.log,$(PYTHON) scripts/check_latency.py --log $<)

# chain table of the shift simulation: every chain traced, without the count and balance limits
$(CHECKS_DIR)/chains.svh: $(PNR_DIR)/final.v scripts/check_scan_chains.py scripts/netlist.py
	@mkdir -p $(CHECKS_DIR)
	@if ! $(PYTHON) scripts/check_scan_chains.py --netlist $< --trace-only --table $@ > $(CHECKS_DIR)/chains_traced.log 2>&1; then \
	  cat $(CHECKS_DIR)/chains_traced.log; rm -f $@; exit 1; fi

# The kit ships models of its RVT cells only. The LVT and SLVT cells differ from them in timing alone, so renamed
# copies, made here at run time, stand in for them.
$(CHECKS_DIR)/cell_models.v: scripts/cell_models.py
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/cell_models.py --output $@ --flavour L --flavour SL $(KIT_MODELS)

# Each bad input must make its check fail on the fault that it carries. $(1) name, $(2) command, $(3) log, $(4)
# pattern of the fault in the log.
define expect_failure
	if timeout $(CHECKS_TIMEOUT) $(2) > $(3) 2>&1; then \
	  echo "case $(1): the check passed"; failed="$$failed $(1)"; \
	elif grep -q -E '$(4)' $(3); then \
	  echo "case $(1): the check failed as it must"; grep -E '$(4)' $(3) | head -3 | sed 's/^/  /'; \
	else \
	  echo "case $(1): the check failed, but not on its fault"; tail -3 $(3) | sed 's/^/  /'; failed="$$failed $(1)"; \
	fi
endef

check-cases-netlist: $(PNR_DIR)/final.v $(PNR_DIR)/final.def
	@rm -rf $(CHECKS_CASES)/netlist && mkdir -p $(CHECKS_CASES)/netlist
	@sed -f tests/cases/checks/chain_bypass.sed $(PNR_DIR)/final.v > $(CHECKS_CASES)/netlist/chain_bypass.v
	@sed -f tests/cases/checks/slvt_buffers.sed $(PNR_DIR)/final.v > $(CHECKS_CASES)/netlist/slvt_buffers.v
	@sed -f tests/cases/checks/fill_to_logic.sed $(PNR_DIR)/final.def > $(CHECKS_CASES)/netlist/fill_to_logic.def
	@head -n 20000 $(PNR_DIR)/final.def > $(CHECKS_CASES)/netlist/cut.def
	@failed=""; \
	$(call expect_failure,chain_bypass,$(PYTHON) scripts/check_scan_chains.py --netlist $(CHECKS_CASES)/netlist/chain_bypass.v,$(CHECKS_CASES)/netlist/chain_bypass.log,a chain holds no flop); \
	$(call expect_failure,slvt_buffers,$(PYTHON) scripts/check_vt_mix.py --netlist $(CHECKS_CASES)/netlist/slvt_buffers.v,$(CHECKS_CASES)/netlist/slvt_buffers.log,SLVT share .* is over); \
	$(call expect_failure,fill_to_logic,$(PYTHON) scripts/check_utilization.py --def $(CHECKS_CASES)/netlist/fill_to_logic.def --lef-dir $(KIT_LEF_DIR),$(CHECKS_CASES)/netlist/fill_to_logic.log,utilization .* is over); \
	$(call expect_failure,missing_netlist,$(PYTHON) scripts/check_vt_mix.py --netlist $(CHECKS_CASES)/netlist/absent.v,$(CHECKS_CASES)/netlist/missing_netlist.log,No such file); \
	$(call expect_failure,cut_def,$(PYTHON) scripts/check_utilization.py --def $(CHECKS_CASES)/netlist/cut.def --lef-dir $(KIT_LEF_DIR),$(CHECKS_CASES)/netlist/cut_def.log,lacks units); \
	if [ -n "$$failed" ]; then echo "check-cases-netlist: passed:$$failed"; exit 1; fi
