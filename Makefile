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

.PHONY: views synth floorplan place cts route final ci-flow check-floorplan check-floorplan-bad early clean-flow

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

cts: views
	$(ORFS) cts

route: views
	$(ORFS) route

final: views
	$(ORFS) finish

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

# tests
PYTHON ?= /usr/bin/python3
UNIT = $(BUILD)/unit
PDK_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
RLS_FILES = rtl/irc_clock_gate.sv rtl/irc_multiplier.sv rtl/irc_reciprocal_seed.sv \
	rtl/irc_rls_bank.sv rtl/irc_rls_lane.sv rtl/irc_rls.sv
AXI_FILES = rtl/irc_reset_sync.sv rtl/irc_axi_regs.sv rtl/irc_status_flags.sv rtl/irc_config_shadow.sv

.PHONY: test model-test cases unit-test unit-buffer unit-training unit-trellis unit-rls unit-axi \
	bench own-checks-bad xcheck

test: model-test unit-test bench xcheck own-checks-bad ci-flow
	@echo "all test steps passed"

model-test:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) model/gen_cases.py

unit-test: unit-buffer unit-training unit-trellis unit-rls unit-axi

unit-buffer:
	sh tests/unit/run_buffer.sh $(UNIT)/buffer

unit-training:
	sh tests/unit/run_training.sh $(UNIT)/training

unit-trellis:
	BUILD=$(UNIT)/trellis sh tests/unit/run_trellis.sh

unit-rls:
	$(PYTHON) model/gen_unit_rls.py
	for m in 4 5 6; do \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	    -GRLS_MULTIPLIERS=$$m -GVECTORS=\"tests/cases/unit_rls/vectors_m$$m.txt\" \
	    -GEXPECTED_DONE=$$(cd model && $(PYTHON) -c "from irc.rls import schedule; print(schedule($$m)['done_cycle'])") \
	    $(PDK_VERILOG)/primitives.v $(PDK_VERILOG)/sky130_fd_sc_hd.v $(RLS_FILES) tests/unit/irc_rls_tb.sv \
	    --top-module irc_rls_tb -Mdir $(UNIT)/rls_m$$m >$(UNIT)/rls_m$$m.log 2>&1 && \
	  $(UNIT)/rls_m$$m/Virc_rls_tb | grep '^PASS' || exit 1; \
	done

unit-axi:
	verilator --binary --timing --output-split 0 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module irc_axi_tb -Mdir $(UNIT)/axi $(AXI_FILES) tests/unit/irc_axi_tb.sv >$(UNIT)/axi.log 2>&1
	$(UNIT)/axi/Virc_axi_tb | grep '^PASS'

bench:
	signoff run signoff/irc_combiner.toml --only lock,design,bench,mutants -j 8 --out $(BUILD)/signoff/bench

xcheck:
	bash scripts/xcheck.sh

# each own check must fail on its bad input with its own FAIL line, not by crashing
own-checks-bad:
	! bash scripts/xcheck.sh tests/cases/xcheck_bad > $(BUILD)/xcheck_bad.log 2>&1
	grep -q '^FAIL xcheck' $(BUILD)/xcheck_bad.log
	! bash scripts/scan_shift.sh tests/cases/scan_shift_bad/irc_combiner.v > $(BUILD)/scan_shift_bad.log 2>&1
	grep -q '^FAIL scan_shift chain 3' $(BUILD)/scan_shift_bad.log
