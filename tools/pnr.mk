PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/syn/qm_top.v
PNR_SDC ?= constraints/func.sdc
PNR_THREADS ?= 8
PNR_EXE ?= laypnr
OPENROAD_EXE ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

export FLOW_HOME
pnr_env = PNR_BUILD=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC)
pnr_common = flow/settings.tcl flow/common.tcl

# Runs one stage script from the database of the stage before and keeps its log and wall time; a stage that stops
# with an error leaves no database behind.
define pnr_stage
	@mkdir -p $(PNR_DIR)/logs
	@echo "layout stage $(1)"
	@start=$$(date +%s.%N); \
	$(pnr_env) $(PNR_EXE) -threads $(PNR_THREADS) -no_splash -exit $(2) > $(PNR_DIR)/logs/$(1).log 2>&1; \
	status=$$?; \
	end=$$(date +%s.%N); \
	printf '%-16s %7.1f s  exit %s\n' $(1) $$(echo "$$end - $$start" | bc) $$status > $(PNR_DIR)/logs/$(1).time; \
	if [ $$status -ne 0 ] || grep -q '^\[ERROR' $(PNR_DIR)/logs/$(1).log; then \
	  grep -E '^\[ERROR|^Error' $(PNR_DIR)/logs/$(1).log | head -20; \
	  rm -f $(PNR_DIR)/$(1).odb; \
	  echo "$(1) failed, see $(PNR_DIR)/logs/$(1).log"; exit 1; \
	fi
endef

.PHONY: floorplan place placed-image check-floorplan check-floorplan-cases check-flow-cases layout-checks pnr-times pnr-clean

$(PNR_DIR)/1_floorplan.odb: $(PNR_NETLIST) $(PNR_SDC) $(wildcard constraints/*.sdc) $(pnr_common) flow/floorplan.tcl
	$(call pnr_stage,1_floorplan,flow/floorplan.tcl)

$(PNR_DIR)/2_macros.odb: $(PNR_DIR)/1_floorplan.odb flow/macros.tcl
	$(call pnr_stage,2_macros,flow/macros.tcl)

$(PNR_DIR)/3_pins.odb: $(PNR_DIR)/2_macros.odb flow/pins.tcl
	$(call pnr_stage,3_pins,flow/pins.tcl)

$(PNR_DIR)/4_power.odb: $(PNR_DIR)/3_pins.odb flow/power.tcl
	$(call pnr_stage,4_power,flow/power.tcl)

$(PNR_DIR)/5_scan_swap.odb: $(PNR_DIR)/4_power.odb flow/scan_swap.tcl
	$(call pnr_stage,5_scan_swap,flow/scan_swap.tcl)

$(PNR_DIR)/6_global_place.odb: $(PNR_DIR)/5_scan_swap.odb flow/global_place.tcl
	$(call pnr_stage,6_global_place,flow/global_place.tcl)

$(PNR_DIR)/7_scan_stitch.odb: $(PNR_DIR)/6_global_place.odb flow/scan_stitch.tcl
	$(call pnr_stage,7_scan_stitch,flow/scan_stitch.tcl)

$(PNR_DIR)/8_detail_place.odb: $(PNR_DIR)/7_scan_stitch.odb flow/detail_place.tcl
	$(call pnr_stage,8_detail_place,flow/detail_place.tcl)

floorplan: $(PNR_DIR)/4_power.odb

place: $(PNR_DIR)/8_detail_place.odb
	@cat $(PNR_DIR)/logs/*.time

pnr-times:
	@cat $(PNR_DIR)/logs/*.time

# The layout tool draws no pictures, so the open tool draws the DEF, at a scale that still shows the cells, and the
# picture is then reduced.
placed-image: $(PNR_DIR)/8_detail_place.odb flow/image.tcl
	PNR_BUILD=$(PNR_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_splash -exit flow/image.tcl > $(PNR_DIR)/logs/image.log 2>&1
	magick $(PNR_DIR)/placed_full.png -resize 560x -colors 48 PNG8:$(PNR_DIR)/placed.png
	mkdir -p doc/images
	cp $(PNR_DIR)/placed.png doc/images/placed.png
	@ls -l doc/images/placed.png

check-floorplan: $(PNR_DIR)/8_detail_place.odb scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --placed $(PNR_DIR)/placed.def --floorplan $(PNR_DIR)/4_power.def --settings flow/settings.tcl

# Each spoiled input must make the check fail.
check-floorplan-cases: $(PNR_DIR)/8_detail_place.odb scripts/check_floorplan.py
	@mkdir -p $(PNR_DIR)/cases
	sed -f tests/cases/floorplan/spoiled_layout.sed $(PNR_DIR)/placed.def > $(PNR_DIR)/cases/spoiled_layout.def
	sed -f tests/cases/floorplan/wrong_targets.sed flow/settings.tcl > $(PNR_DIR)/cases/wrong_targets.tcl
	@if $(PYTHON) scripts/check_floorplan.py --placed $(PNR_DIR)/cases/spoiled_layout.def --floorplan $(PNR_DIR)/4_power.def \
	    --settings flow/settings.tcl > $(PNR_DIR)/cases/spoiled_layout.log; then \
	  echo "check-floorplan-cases: the check passed a spoiled layout"; exit 1; fi
	@grep 'fault:' $(PNR_DIR)/cases/spoiled_layout.log
	@if $(PYTHON) scripts/check_floorplan.py --placed $(PNR_DIR)/placed.def --floorplan $(PNR_DIR)/4_power.def \
	    --settings $(PNR_DIR)/cases/wrong_targets.tcl > $(PNR_DIR)/cases/wrong_targets.log; then \
	  echo "check-floorplan-cases: the check passed wrong targets"; exit 1; fi
	@grep 'fault:' $(PNR_DIR)/cases/wrong_targets.log
	@echo "check-floorplan-cases: both spoiled inputs failed as they must"

# The flow must stop on each of these: a constraint that matches nothing, an endpoint without a budget, macros off the
# placement grid and a supply pin left open. Each case runs one stage on a spoiled copy of its input.
pnr_cases = $(PNR_DIR)/cases

check-flow-cases: $(PNR_DIR)/3_pins.odb
	@rm -rf $(pnr_cases)/flow && mkdir -p $(pnr_cases)/flow
	@for case in unmatched_constraint missing_egress_budget; do \
	  mkdir -p $(pnr_cases)/flow/$$case/constraints; \
	  cp constraints/*.sdc $(pnr_cases)/flow/$$case/constraints/; \
	  sed -i -f tests/cases/flow/$$case.sed $(pnr_cases)/flow/$$case/constraints/func.sdc; \
	  if PNR_BUILD=$(pnr_cases)/flow/$$case PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(pnr_cases)/flow/$$case/constraints/func.sdc \
	      $(PNR_EXE) -threads $(PNR_THREADS) -no_splash -exit flow/floorplan.tcl > $(pnr_cases)/flow/$$case.log 2>&1; then \
	    echo "check-flow-cases: the floorplan stage passed $$case"; exit 1; fi; \
	  grep -m1 'ERROR' $(pnr_cases)/flow/$$case.log; \
	done
	@for case in off_grid_macros:macros:1_floorplan open_ground:power:3_pins; do \
	  name=$${case%%:*}; rest=$${case#*:}; stage=$${rest%%:*}; input=$${rest#*:}; \
	  mkdir -p $(pnr_cases)/flow/$$name/flow; \
	  cp flow/*.tcl $(pnr_cases)/flow/$$name/flow/; \
	  cp $(PNR_DIR)/$$input.odb $(pnr_cases)/flow/$$name/; \
	  for file in $(pnr_cases)/flow/$$name/flow/*.tcl; do sed -i -f tests/cases/flow/$$name.sed $$file; done; \
	  if PNR_BUILD=$(pnr_cases)/flow/$$name PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
	      $(PNR_EXE) -threads $(PNR_THREADS) -no_splash -exit $(pnr_cases)/flow/$$name/flow/$$stage.tcl > $(pnr_cases)/flow/$$name.log 2>&1; then \
	    echo "check-flow-cases: the $$stage stage passed $$name"; exit 1; fi; \
	  grep -m1 'ERROR' $(pnr_cases)/flow/$$name.log; \
	done
	@echo "check-flow-cases: every spoiled input stopped the flow"

layout-checks: check-floorplan check-floorplan-cases check-flow-cases

# the routed design, drawn the same way from the final DEF
routed-image: flow/image.tcl
	IMAGE_STAGE=final PNR_BUILD=$(PNR_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_splash -exit flow/image.tcl > $(PNR_DIR)/logs/routed_image.log 2>&1
	magick $(PNR_DIR)/final_full.png -resize 560x -colors 48 PNG8:$(PNR_DIR)/routed.png
	mkdir -p doc/images
	cp $(PNR_DIR)/routed.png doc/images/routed.png
	@ls -l doc/images/routed.png

pnr-clean:
	rm -rf $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/placed.* $(PNR_DIR)/placed_full.png $(PNR_DIR)/logs $(PNR_DIR)/reports $(PNR_DIR)/cases

.PHONY: clock-tree repair global-route detailed-route gds check-late-cases

export PNR_HOOKS ?= tools/pnr_hooks.tcl

$(PNR_DIR)/9_clock_tree.odb: $(PNR_DIR)/8_detail_place.odb flow/corners.tcl flow/clock_tree.tcl $(PNR_HOOKS)
	$(call pnr_stage,9_clock_tree,flow/clock_tree.tcl)

clock-tree: $(PNR_DIR)/9_clock_tree.odb

$(PNR_DIR)/10_timing_repair.odb: $(PNR_DIR)/9_clock_tree.odb flow/timing_repair.tcl
	$(call pnr_stage,10_timing_repair,flow/timing_repair.tcl)

repair: $(PNR_DIR)/10_timing_repair.odb

$(PNR_DIR)/10_shift_hold.odb: $(PNR_DIR)/10_timing_repair.odb flow/shift_hold.tcl constraints/shift.sdc
	$(call pnr_stage,10_shift_hold,flow/shift_hold.tcl)

$(PNR_DIR)/11_global_route.odb: $(PNR_DIR)/10_shift_hold.odb flow/global_route.tcl
	$(call pnr_stage,11_global_route,flow/global_route.tcl)

global-route: $(PNR_DIR)/11_global_route.odb

$(PNR_DIR)/12_detailed_route.odb: $(PNR_DIR)/11_global_route.odb flow/detailed_route.tcl
	$(call pnr_stage,12_detailed_route,flow/detailed_route.tcl)

detailed-route: $(PNR_DIR)/12_detailed_route.odb

# The layout tool's own stream writer is not used: the open tool merges the kit's cell layouts into the routed DEF.
GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

$(PNR_DIR)/qm_top.gds: $(PNR_DIR)/12_detailed_route.odb flow/gds_merge.py
	@start=$$(date +%s.%N); \
	$(GDS_PYTHON) flow/gds_merge.py @$(PNR_DIR)/stream.args --output $@ > $(PNR_DIR)/logs/13_gds.log 2>&1; \
	status=$$?; end=$$(date +%s.%N); \
	printf '%-16s %7.1f s  exit %s\n' 13_gds $$(echo "$$end - $$start" | bc) $$status > $(PNR_DIR)/logs/13_gds.time; \
	grep 'gds merge' $(PNR_DIR)/logs/13_gds.log; \
	if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

gds: $(PNR_DIR)/qm_top.gds

# Stages behind the tree must stop on too many SLVT cells and on global routing overflow, and the stream must stop
# on a placed cell that has no layout (here the SRAMs, once they are not allowed to be empty).
check-late-cases: $(PNR_DIR)/10_shift_hold.odb $(PNR_DIR)/12_detailed_route.odb
	@rm -rf $(pnr_cases)/late && mkdir -p $(pnr_cases)/late
	@for case in slvt_over_limit:clock_tree:8_detail_place routing_overflow:global_route:10_shift_hold; do \
	  name=$${case%%:*}; rest=$${case#*:}; stage=$${rest%%:*}; input=$${rest#*:}; \
	  mkdir -p $(pnr_cases)/late/$$name/flow; \
	  cp flow/*.tcl $(pnr_cases)/late/$$name/flow/; \
	  cp $(PNR_DIR)/$$input.odb $(pnr_cases)/late/$$name/; \
	  sed -i -f tests/cases/flow/$$name.sed $(pnr_cases)/late/$$name/flow/settings.tcl; \
	  if PNR_BUILD=$(pnr_cases)/late/$$name PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
	      $(PNR_EXE) -threads $(PNR_THREADS) -no_splash -exit $(pnr_cases)/late/$$name/flow/$$stage.tcl > $(pnr_cases)/late/$$name.log 2>&1; then \
	    echo "check-late-cases: the $$stage stage passed $$name"; exit 1; fi; \
	  grep -m1 'ERROR' $(pnr_cases)/late/$$name.log; \
	done
	@if $(GDS_PYTHON) flow/gds_merge.py @$(PNR_DIR)/stream.args --allow-empty '' --output $(pnr_cases)/late/no_sram_layouts.gds \
	    > $(pnr_cases)/late/no_sram_layouts.log 2>&1; then \
	  echo "check-late-cases: the stream passed cells without layouts"; exit 1; fi
	@tail -1 $(pnr_cases)/late/no_sram_layouts.log
	@echo "check-late-cases: every spoiled input stopped the flow"

# Hand-off views of the routed block: the abstract and the function mode's constraints, a timing model at each
# corner, and the netlist, parasitics and layout beside them.
.PHONY: views

VIEWS_DIR = $(PNR_DIR)/views

define pnr_view
	@mkdir -p $(VIEWS_DIR) $(PNR_DIR)/logs
	@echo "view $(1)"
	@VIEW=$(1) $(pnr_env) $(PNR_EXE) -threads $(PNR_THREADS) -no_splash -exit flow/views.tcl > $(PNR_DIR)/logs/views_$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || grep -q '^\[ERROR' $(PNR_DIR)/logs/views_$(1).log; then \
	  grep -E '^\[ERROR|^Error' $(PNR_DIR)/logs/views_$(1).log | head -5; rm -f $@; \
	  echo "view $(1) failed, see $(PNR_DIR)/logs/views_$(1).log"; exit 1; \
	fi
endef

$(VIEWS_DIR)/qm_top.lef: $(PNR_DIR)/12_detailed_route.odb flow/views.tcl
	$(call pnr_view,abstract)

$(VIEWS_DIR)/qm_top_%.lib: $(PNR_DIR)/12_detailed_route.odb flow/views.tcl
	$(call pnr_view,$*)

$(VIEWS_DIR)/qm_top.v $(VIEWS_DIR)/qm_top.spef: $(VIEWS_DIR)/qm_top.%: $(PNR_DIR)/12_detailed_route.odb
	@mkdir -p $(VIEWS_DIR)
	cp -l -f $(PNR_DIR)/final.$* $@

$(VIEWS_DIR)/qm_top.gds: $(PNR_DIR)/qm_top.gds
	@mkdir -p $(VIEWS_DIR)
	cp -l -f $< $@

views: $(addprefix $(VIEWS_DIR)/qm_top,.lef _slow.lib _fast.lib .v .spef .gds)
	@ls -l $(VIEWS_DIR)
