ECO_DIR ?= $(BUILD)/eco
ECO_THREADS ?= $(PNR_THREADS)
KIT_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
eco_env = PNR_BUILD=$(ECO_DIR) ECO_BASE=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST)

# The revision's stages start from a copy of the base's routed database and never write to the base's folder. Its
# constraints stand in eco/, because every base stage from synthesis on depends on constraints/*.sdc, and an edit of
# the revision's constraints there would rebuild the base.
define eco_stage
	@mkdir -p $(ECO_DIR)/logs
	@echo "revision stage $(1)"
	@start=$$(date +%s.%N); \
	$(eco_env) $(PNR_EXE) -threads $(ECO_THREADS) -no_splash -exit $(2) > $(ECO_DIR)/logs/$(1).log 2>&1; \
	status=$$?; \
	end=$$(date +%s.%N); \
	printf '%-16s %7.1f s  exit %s\n' $(1) $$(echo "$$end - $$start" | bc) $$status > $(ECO_DIR)/logs/$(1).time; \
	if [ $$status -ne 0 ] || grep -q '^\[ERROR' $(ECO_DIR)/logs/$(1).log; then \
	  grep -E '^\[ERROR|^Error' $(ECO_DIR)/logs/$(1).log | head -20; \
	  rm -f $(ECO_DIR)/$(1).odb; \
	  echo "$(1) failed, see $(ECO_DIR)/logs/$(1).log"; exit 1; \
	fi
endef

.PHONY: eco eco-checks eco-checks-cases eco-own-checks eco-views eco-times

eco_common = eco/common.tcl $(pnr_common) flow/corners.tcl

$(ECO_DIR)/1_setup.odb: $(PNR_DIR)/12_detailed_route.odb eco/setup.tcl eco/func.sdc eco/shift.sdc $(eco_common)
	$(call eco_stage,1_setup,eco/setup.tcl)

$(ECO_DIR)/2_slew.odb: $(ECO_DIR)/1_setup.odb eco/slew.tcl
	$(call eco_stage,2_slew,eco/slew.tcl)

$(ECO_DIR)/3_hold.odb: $(ECO_DIR)/2_slew.odb eco/hold.tcl
	$(call eco_stage,3_hold,eco/hold.tcl)

$(ECO_DIR)/4_route.odb: $(ECO_DIR)/3_hold.odb eco/route.tcl
	$(call eco_stage,4_route,eco/route.tcl)

$(ECO_DIR)/5_reslew.odb: $(ECO_DIR)/4_route.odb eco/reslew.tcl
	$(call eco_stage,5_reslew,eco/reslew.tcl)

# The project's checks of a routed design open 12_detailed_route.odb, so the finished database is also linked
# under that name, and make own-checks PNR_DIR=$(ECO_DIR) runs them on the revision.
$(ECO_DIR)/6_finish.odb: $(ECO_DIR)/5_reslew.odb eco/finish.tcl
	$(call eco_stage,6_finish,eco/finish.tcl)
	ln -f $@ $(ECO_DIR)/12_detailed_route.odb

$(ECO_DIR)/qm_top.gds: $(ECO_DIR)/6_finish.odb flow/gds_merge.py
	@sed 's|^$(PNR_DIR)/final.def$$|$(ECO_DIR)/final.def|' $(PNR_DIR)/stream.args > $(ECO_DIR)/stream.args
	@grep -qx '$(ECO_DIR)/final.def' $(ECO_DIR)/stream.args || { echo "no layout of the base in $(PNR_DIR)/stream.args"; exit 1; }
	@start=$$(date +%s.%N); \
	$(GDS_PYTHON) flow/gds_merge.py @$(ECO_DIR)/stream.args --output $@ > $(ECO_DIR)/logs/7_gds.log 2>&1; \
	status=$$?; end=$$(date +%s.%N); \
	printf '%-16s %7.1f s  exit %s\n' 7_gds $$(echo "$$end - $$start" | bc) $$status > $(ECO_DIR)/logs/7_gds.time; \
	grep 'gds merge' $(ECO_DIR)/logs/7_gds.log; \
	if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

eco: $(ECO_DIR)/qm_top.gds
	@cat $(ECO_DIR)/logs/*.time

eco-times:
	@cat $(ECO_DIR)/logs/*.time

# what the sign-off command's frozen check and goals cannot state: the registers, the power grid and the clock
# nets' wiring in place, at most 4% of the base's cells touched and hold buffers under 8% of the cell area
eco-checks: $(ECO_DIR)/6_finish.odb scripts/check_eco_frozen.py scripts/check_eco_budget.py scripts/def_layout.py
	@mkdir -p $(ECO_DIR)/checks
	@status=0; \
	$(PYTHON) scripts/check_eco_frozen.py --base $(PNR_DIR)/final.def --eco $(ECO_DIR)/final.def \
	  > $(ECO_DIR)/checks/frozen.log 2>&1 || status=1; \
	cat $(ECO_DIR)/checks/frozen.log; \
	$(PYTHON) scripts/check_eco_budget.py --base $(PNR_DIR)/final.def --eco $(ECO_DIR)/final.def --lef-dir $(KIT_LEF_DIR) \
	  > $(ECO_DIR)/checks/budget.log 2>&1 || status=1; \
	cat $(ECO_DIR)/checks/budget.log; \
	exit $$status

# Each spoiled copy of the revision's DEF must make its check fail on the fault it carries, and so must a DEF cut
# off inside its components and a base that is missing.
eco_cases = $(ECO_DIR)/cases

define eco_case
	if $(2) > $(eco_cases)/$(1).log 2>&1; then \
	  echo "case $(1): the check passed"; failed="$$failed $(1)"; \
	elif grep -q -E '$(3)' $(eco_cases)/$(1).log; then \
	  echo "case $(1): the check failed as it must"; grep -E '$(3)' $(eco_cases)/$(1).log | head -2 | sed 's/^/  /'; \
	else \
	  echo "case $(1): the check failed, but not on its fault"; tail -2 $(eco_cases)/$(1).log | sed 's/^/  /'; failed="$$failed $(1)"; \
	fi
endef

eco-checks-cases: $(ECO_DIR)/6_finish.odb scripts/check_eco_frozen.py scripts/check_eco_budget.py scripts/def_layout.py
	@rm -rf $(eco_cases) && mkdir -p $(eco_cases)
	@for case in moved_register grid_strap moved_tap moved_clock_via resized_cells large_hold_buffers; do \
	  sed -f tests/cases/eco/$$case.sed $(ECO_DIR)/final.def > $(eco_cases)/$$case.def; \
	done
	@awk '/^END COMPONENTS/ { exit } { print }' $(ECO_DIR)/final.def > $(eco_cases)/cut.def
	@failed=""; \
	$(call eco_case,moved_register,$(PYTHON) scripts/check_eco_frozen.py --base $(PNR_DIR)/final.def --eco $(eco_cases)/moved_register.def,register .* moved); \
	$(call eco_case,grid_strap,$(PYTHON) scripts/check_eco_frozen.py --base $(PNR_DIR)/final.def --eco $(eco_cases)/grid_strap.def,supply net VDD differs); \
	$(call eco_case,moved_tap,$(PYTHON) scripts/check_eco_frozen.py --base $(PNR_DIR)/final.def --eco $(eco_cases)/moved_tap.def,tap .* moved); \
	$(call eco_case,moved_clock_via,$(PYTHON) scripts/check_eco_frozen.py --base $(PNR_DIR)/final.def --eco $(eco_cases)/moved_clock_via.def,clock net .* wiring differs); \
	$(call eco_case,cut_def,$(PYTHON) scripts/check_eco_frozen.py --base $(PNR_DIR)/final.def --eco $(eco_cases)/cut.def,ends inside its COMPONENTS); \
	$(call eco_case,resized_cells,$(PYTHON) scripts/check_eco_budget.py --base $(PNR_DIR)/final.def --eco $(eco_cases)/resized_cells.def --lef-dir $(KIT_LEF_DIR),touched .* over 4); \
	$(call eco_case,large_hold_buffers,$(PYTHON) scripts/check_eco_budget.py --base $(PNR_DIR)/final.def --eco $(eco_cases)/large_hold_buffers.def --lef-dir $(KIT_LEF_DIR),not under 8); \
	$(call eco_case,missing_base,$(PYTHON) scripts/check_eco_budget.py --base $(eco_cases)/absent.def --eco $(ECO_DIR)/final.def --lef-dir $(KIT_LEF_DIR),No such file); \
	if [ -n "$$failed" ]; then echo "eco-checks-cases: passed:$$failed"; exit 1; fi; \
	echo "eco-checks-cases: every spoiled input failed its check"

# the project's checks of the routed design, on the revision
eco-own-checks: $(ECO_DIR)/6_finish.odb
	$(MAKE) --no-print-directory own-checks PNR_DIR=$(ECO_DIR) DATA_SLEW_LIMIT=90

# Hand-off views of the revision: the abstract and both modes' constraints in one session, and a timing model at
# each corner in a session of its own. Netlist, parasitics and layout are linked beside them.
ECO_VIEWS_DIR = $(ECO_DIR)/handoff

define eco_view
	@mkdir -p $(ECO_VIEWS_DIR) $(ECO_DIR)/logs
	@echo "revision view $(1)"
	@VIEW=$(1) $(eco_env) $(PNR_EXE) -threads $(ECO_THREADS) -no_splash -exit eco/views.tcl > $(ECO_DIR)/logs/views_$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || grep -q '^\[ERROR' $(ECO_DIR)/logs/views_$(1).log; then \
	  grep -E '^\[ERROR|^Error' $(ECO_DIR)/logs/views_$(1).log | head -5; rm -f $@; \
	  echo "view $(1) failed, see $(ECO_DIR)/logs/views_$(1).log"; exit 1; \
	fi
endef

$(ECO_VIEWS_DIR)/qm_top.lef $(ECO_VIEWS_DIR)/qm_top_func.sdc $(ECO_VIEWS_DIR)/qm_top_shift.sdc &: $(ECO_DIR)/6_finish.odb eco/views.tcl
	$(call eco_view,abstract)

$(ECO_VIEWS_DIR)/qm_top_%.lib: $(ECO_DIR)/6_finish.odb eco/views.tcl
	$(call eco_view,$*)

$(ECO_VIEWS_DIR)/qm_top.v $(ECO_VIEWS_DIR)/qm_top.spef: $(ECO_VIEWS_DIR)/qm_top.%: $(ECO_DIR)/6_finish.odb
	@mkdir -p $(ECO_VIEWS_DIR)
	cp -l -f $(ECO_DIR)/final.$* $@

$(ECO_VIEWS_DIR)/qm_top.gds: $(ECO_DIR)/qm_top.gds
	@mkdir -p $(ECO_VIEWS_DIR)
	cp -l -f $< $@

eco-views: $(addprefix $(ECO_VIEWS_DIR)/qm_top,.lef _func.sdc _shift.sdc _slow.lib _fast.lib .v .spef .gds)
	@if grep -l '/opt/signoff\|^source' $(ECO_VIEWS_DIR)/qm_top_func.sdc $(ECO_VIEWS_DIR)/qm_top_shift.sdc; then \
	  echo "a hand-off constraint file sources another file"; exit 1; fi
	@ls -l $(ECO_VIEWS_DIR)

# the hand-off views are the revision's; the base's are still built beside them, for the record
views: eco-views

# Clock figures of the integration notes: the revision's rising clock arrivals in one timing session a corner, then
# the hand-off timing models' pulse widths, minimum periods and clock tree tables.
.PHONY: eco-clock-figures eco-clock-figures-cases
$(ECO_DIR)/reports/clock_figures_%.txt: $(ECO_DIR)/6_finish.odb eco/clock_figures.tcl eco/func.sdc
	@mkdir -p $(ECO_DIR)/logs
	@CORNER=$* $(eco_env) $(PNR_EXE) -threads $(ECO_THREADS) -no_splash -exit eco/clock_figures.tcl \
	  > $(ECO_DIR)/logs/clock_figures_$*.log 2>&1; \
	if [ $$? -ne 0 ] || grep -q '^\[ERROR' $(ECO_DIR)/logs/clock_figures_$*.log; then \
	  grep -E '^\[ERROR|^Error' $(ECO_DIR)/logs/clock_figures_$*.log | head -5; rm -f $@; \
	  echo "clock figures at $* failed, see $(ECO_DIR)/logs/clock_figures_$*.log"; exit 1; \
	fi

clock_figure_inputs = --slow-lib $(ECO_VIEWS_DIR)/qm_top_slow.lib --fast-lib $(ECO_VIEWS_DIR)/qm_top_fast.lib \
  --slow-report $(ECO_DIR)/reports/clock_figures_slow.txt --fast-report $(ECO_DIR)/reports/clock_figures_fast.txt

eco-clock-figures: $(ECO_DIR)/reports/clock_figures_slow.txt $(ECO_DIR)/reports/clock_figures_fast.txt \
  $(ECO_VIEWS_DIR)/qm_top_slow.lib $(ECO_VIEWS_DIR)/qm_top_fast.lib scripts/clock_figures.py
	$(PYTHON) scripts/clock_figures.py $(clock_figure_inputs)

# a report with a line that the script cannot read, and a model without the ring clock's pin, must both fail
eco-clock-figures-cases: eco-clock-figures
	@rm -rf $(eco_cases)/clock && mkdir -p $(eco_cases)/clock
	@cat $(ECO_DIR)/reports/clock_figures_slow.txt tests/cases/eco/clock_report_extra.txt > $(eco_cases)/clock/slow.txt
	@sed 's/pin("ring_clk")/pin("ring_clk_renamed")/' $(ECO_VIEWS_DIR)/qm_top_fast.lib > $(eco_cases)/clock/fast.lib
	@failed=""; \
	$(call eco_case,clock/unparsed_line,$(PYTHON) scripts/clock_figures.py $(clock_figure_inputs) --slow-report $(eco_cases)/clock/slow.txt,unparsed line); \
	$(call eco_case,clock/no_ring_clock,$(PYTHON) scripts/clock_figures.py $(clock_figure_inputs) --fast-lib $(eco_cases)/clock/fast.lib,no pin ring_clk); \
	if [ -n "$$failed" ]; then echo "eco-clock-figures-cases: passed:$$failed"; exit 1; fi; \
	echo "eco-clock-figures-cases: every spoiled input failed"
