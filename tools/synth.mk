BUILD ?= build
FLOWS ?= 1024
SYN_DIR = $(BUILD)/syn
EQUIV_DIR = $(BUILD)/equiv
SYN_SWEEP ?= 768 1024 1280 1536

# sources: design.json's list where it exists, without the SRAM models
SYN_RTL := $(filter-out macros/%,$(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)))
ifeq ($(strip $(SYN_RTL)),)
SYN_RTL := $(wildcard rtl/*.sv)
endif
SYN_SDC := $(wildcard constraints/*.sdc)

.PHONY: synth cells equiv

synth: $(SYN_DIR)/qm_top.v

# the netlist follows FLOWS too
$(SYN_DIR)/flows.$(FLOWS):
	mkdir -p $(SYN_DIR)
	rm -f $(SYN_DIR)/flows.*
	touch $@

$(SYN_DIR)/qm_top.v: $(SYN_RTL) $(SYN_SDC) tools/synth.tcl $(SYN_DIR)/flows.$(FLOWS)
	gatesyn tools/synth.tcl $(FLOWS) $(SYN_DIR) $(SYN_RTL) > $(SYN_DIR)/synth.log 2>&1 || { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYN_DIR)/synth.log || true
	tclsh tools/cell_counts.tcl $(SYN_DIR)

cells:
	for flows in $(SYN_SWEEP); do \
	    gatesyn tools/synth.tcl $$flows $(SYN_DIR)/flows_$$flows $(SYN_RTL) > $(SYN_DIR)/flows_$$flows.log 2>&1 || { tail -20 $(SYN_DIR)/flows_$$flows.log; exit 1; }; \
	done
	tclsh tools/cell_counts.tcl $(foreach flows,$(SYN_SWEEP),$(SYN_DIR)/flows_$(flows)) | tee $(SYN_DIR)/cells.tsv

# NETLIST may also be the layout's netlist after scan stitching. It is then proved against the
# synthesized netlist register by register, which is in turn proved against the RTL.
NETLIST ?= $(SYN_DIR)/qm_top.v

equiv: $(SYN_DIR)/qm_top.v
	tclsh tools/equiv/prepare.tcl $(FLOWS) $(EQUIV_DIR) $(SYN_DIR)/qm_top.v $(NETLIST) $(SYN_DIR)/stages $(SYN_RTL)
	for job in $$(cat $(EQUIV_DIR)/jobs); do \
	    (cd $$job && eqcheck --config job.yaml > eqcheck.log 2>&1); status=$$?; \
	    echo "$$job: exit $$status"; grep -h 'Verdict' $$job/eqcheck.log; \
	    [ $$status -eq 0 ] || { tail -8 $$job/eqcheck.log; exit 1; }; \
	done
