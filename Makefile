BUILD ?= build
FLOWS ?= 1024
CI_DIR = $(BUILD)/ci

.PHONY: all ci ci-steps ci-function ci-layout ci-equiv ci-early

all: ci

-include tools/synth.mk
-include tools/pnr.mk
-include tools/eco.mk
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

# Everything from the sources to the GDS of the base and of its revision, both sign-off runs and the project's own
# checks; a failing step does not hide the others.
#
# The timing audit of a whole run takes about two hours a mode and sets the pace. The two runs go side by side with
# seven cores each: the base's starts as soon as its GDS is merged, the revision's about seven minutes later, once its
# stages and views are done. From a clean clone of the release this took 4 h 9 min (base run 3 h 39 min, revision
# 3 h 47 min). The two sign-off processes held up to 25 GB and 16 GB with their swap while the layout checks ran, and
# about 32 GB of swap was in use at the peak: without that much swap, run them one after the other.
SIGNOFF_JOBS ?= 7
SIGNOFF_ECO_JOBS ?= 7
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from both runs (a release run; CI cannot record)
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-base signoff-eco
signoff:
	$(MAKE) synth
	$(MAKE) gds
	@status=0; \
	$(MAKE) -k -j2 signoff-base signoff-eco || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-cases || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-checks-cases || status=1; \
	exit $$status

signoff-base:
	signoff run signoff/qm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff

signoff-eco:
	$(MAKE) eco
	$(MAKE) views
	signoff run signoff/qm_eco.toml -j $(SIGNOFF_ECO_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_eco
