BUILD ?= build
FLOWS ?= 1024
CI_DIR = $(BUILD)/ci

.PHONY: all ci ci-steps ci-function ci-layout ci-equiv ci-early

all: ci

-include tools/synth.mk
-include tools/pnr.mk
-include tb/bench.mk
-include murphi/model.mk
-include tools/checks.mk
-include scripts/checks.mk

# Every landing runs the bench, its coverage and mutants on the RTL, the layout through placement, equivalence of the
# placed netlist, the early sign-off of the placed design and the floorplan and scan checks. The function checks and
# the layout run side by side, since the mutants take longest.
CI_JOBS ?= 6

ci:
	$(MAKE) -j2 ci-steps
	@echo "ci: every step passed"

ci-steps: ci-function ci-layout ci-equiv ci-early layout-checks

ci-function:
	signoff run signoff/qm.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/function

ci-layout: place

ci-equiv: place
	$(MAKE) equiv NETLIST=$(PNR_DIR)/placed.v

ci-early: place
	signoff run signoff/qm.toml --early $(PNR_DIR)/placed.def --out $(CI_DIR)/early

# everything from the sources to GDS, the sign-off command and the project's own checks; a failing step does not
# hide the others
SIGNOFF_JOBS ?= 2

.PHONY: signoff
signoff:
	$(MAKE) synth
	$(MAKE) gds
	@status=0; \
	$(MAKE) views || status=1; \
	signoff run signoff/qm.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-cases || status=1; \
	exit $$status
