FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
WORK_HOME ?= $(BUILD)/flow
VIEWS_DIR := $(BUILD)/views
NUM_CORES := 8
RESULTS = $(WORK_HOME)/results/sky130hd/irc_combiner/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(WORK_HOME) VIEWS_DIR=$(VIEWS_DIR) NUM_CORES=$(NUM_CORES)

SRAM = sky130_sram_1kbyte_1rw1r_32x256_8

.PHONY: views synth floorplan place ci-flow check-floorplan check-floorplan-bad early clean-flow

# flow
views: $(VIEWS_DIR)/$(SRAM).lib $(VIEWS_DIR)/$(SRAM).lef

$(VIEWS_DIR)/$(SRAM).lib $(VIEWS_DIR)/$(SRAM).lef: flow/views.sh
	mkdir -p $$(readlink -f $(BUILD))
	sh flow/views.sh $(VIEWS_DIR)

synth: views
	$(ORFS) synth

floorplan: views
	$(ORFS) floorplan

place: views
	$(ORFS) place

clean-flow:
	rm -rf $(WORK_HOME)

# ci subset
check-floorplan: place
	RESULTS_DIR=$(RESULTS) openroad -no_init -exit flow/check_floorplan.tcl

check-floorplan-bad: place
	! RESULTS_DIR=$(RESULTS) FLOW_CONFIG=tests/cases/floorplan_bad/config.mk openroad -no_init -exit flow/check_floorplan.tcl

early: place
	signoff run signoff/irc_combiner.toml --early $(RESULTS)/3_place.odb

ci-flow: check-floorplan check-floorplan-bad early
