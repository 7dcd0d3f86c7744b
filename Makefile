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
# The timing audit of a whole run takes about three and a half hours a mode and sets the pace: the base's run on
# run 25 took 5 h 6 min with -j10 alone. The two runs therefore go side by side, with seven cores each. The base's
# starts as soon as its GDS is merged, and the revision's about a quarter of an hour later, once its stages (ten
# minutes with 8 router threads on run 26) and views are done. Fourteen jobs leave one core to make. A timing session
# may take 20 GB, though the slack and electrical sessions on run 27 took 4 to 6 GB each. The own checks of both
# layouts follow both runs.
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
