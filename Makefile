BUILD ?= build
FLOWS ?= 1024
CI_DIR = $(BUILD)/ci

.PHONY: all ci ci-function ci-layout ci-equiv ci-early

all: ci

-include tools/synth.mk
-include tools/pnr.mk
-include tb/bench.mk
-include murphi/model.mk
-include tools/checks.mk
-include scripts/checks.mk

# every landing: the bench and its coverage on the RTL, the layout through placement, equivalence of the placed netlist,
# the early sign-off of the placed design and the floorplan and scan checks
ci: ci-function ci-layout ci-equiv ci-early layout-checks
	@echo "ci: every step passed"

ci-function:
	signoff run signoff/qm.toml --only lock,design,bench,coverage --out $(CI_DIR)/function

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
	signoff run signoff/qm.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-cases || status=1; \
	exit $$status
