export PDK_ROOT ?= /opt/pdk
export PDK ?= sky130A
export FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
WORK_HOME ?= $(BUILD)/flow
VIEWS_DIR := $(BUILD)/views
NUM_CORES := 8
RESULTS = $(WORK_HOME)/results/sky130hd/irc_combiner/base

# the platform sets its stream map after the design's settings, so the copy is given here
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(WORK_HOME) VIEWS_DIR=$(VIEWS_DIR) NUM_CORES=$(NUM_CORES) \
	KLAYOUT_TECH_FILE=$(VIEWS_DIR)/sky130hd.lyt

SRAM = sky130_sram_1kbyte_1rw1r_32x256_8

.PHONY: views synth floorplan place cts route final eco timing-report ci-flow check-floorplan check-floorplan-bad early clean-flow

# flow
views: $(VIEWS_DIR)/$(SRAM).lib $(VIEWS_DIR)/$(SRAM).lef $(VIEWS_DIR)/sky130hd.lyt

$(VIEWS_DIR)/$(SRAM).lib $(VIEWS_DIR)/$(SRAM).lef $(VIEWS_DIR)/sky130hd.lyt: flow/views.sh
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

# the eco and its hold stage run in the fill step, so this restarts the flow there
eco: views
	rm -rf $(RESULTS)/6_* $(RESULTS)/5_4_eco.odb $(RESULTS)/5_5_hold.odb $(RESULTS)/eco_hold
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

# slow-corner timing of one stage: make timing-report STAGE=3_place
STAGE ?= 3_place
timing-report:
	STAGE_ODB=$(RESULTS)/$(STAGE).odb VIEWS_DIR=$(VIEWS_DIR) PROJECT_SDC=constraints/irc_combiner.sdc \
	  CLOCK_TREE_BUILT=$(if $(filter 3_%,$(STAGE)),0,1) PARASITICS=$(if $(filter 6_final,$(STAGE)),spef,$(if $(filter 5_%,$(STAGE)),grt,placement)) \
	  STAGE_SPEF=$(RESULTS)/6_final.spef \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads 2 flow/report_timing.tcl

# hand-off views
HANDOFF = $(BUILD)/handoff
HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_GDS ?= $(RESULTS)/6_final.gds
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
RC_ss_100C_1v60 = max
RC_tt_025C_1v80 = nom
RC_ff_n40C_1v95 = min
VIEW_SESSION = HANDOFF_ODB=$(HANDOFF_ODB) openroad -no_init -exit -threads $(NUM_CORES)

.PHONY: handoff gds lef lib netlist spef sdc-views signoff
.DELETE_ON_ERROR:

handoff: gds lef lib netlist spef sdc-views

gds: $(HANDOFF)/irc_combiner.gds
lef: $(HANDOFF)/irc_combiner.lef
lib: $(HANDOFF_CORNERS:%=$(HANDOFF)/irc_combiner_%.lib)
netlist: $(HANDOFF)/irc_combiner.v
spef: $(HANDOFF_CORNERS:%=$(HANDOFF)/irc_combiner_%.spef)
sdc-views: $(HANDOFF)/irc_combiner_func.sdc $(HANDOFF)/irc_combiner_shift.sdc

$(HANDOFF)/irc_combiner.gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/irc_combiner.lef: $(HANDOFF_ODB) flow/handoff_lef.tcl
	mkdir -p $(HANDOFF)/logs
	HANDOFF_LEF=$@ $(VIEW_SESSION) flow/handoff_lef.tcl >$(HANDOFF)/logs/lef.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/logs/lef.log; exit 1; }

$(HANDOFF)/irc_combiner.v: $(HANDOFF_ODB) flow/handoff_netlist.tcl
	mkdir -p $(HANDOFF)/logs
	HANDOFF_VERILOG=$@ HANDOFF_PHYSICAL_VERILOG=$(HANDOFF)/irc_combiner_physical.v \
	  $(VIEW_SESSION) flow/handoff_netlist.tcl >$(HANDOFF)/logs/netlist.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/logs/netlist.log; exit 1; }

$(HANDOFF)/irc_combiner_%.spef: $(HANDOFF_ODB) flow/handoff_spef.tcl
	mkdir -p $(HANDOFF)/logs
	rm -f $@
	HANDOFF_RULES=$(RCX_RULES).$(RC_$*).calibre HANDOFF_SPEF=$@ \
	  $(VIEW_SESSION) flow/handoff_spef.tcl >$(HANDOFF)/logs/spef_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/logs/spef_$*.log; exit 1; }

# write_timing_model would count the driving cell into every arc, so the model's sdc has none
$(HANDOFF)/model.sdc: constraints/irc_combiner.sdc
	mkdir -p $(HANDOFF)
	sed '/^set_driving_cell/d' $< >$@

$(HANDOFF)/irc_combiner_%.lib: $(HANDOFF)/irc_combiner_%.spef $(HANDOFF)/model.sdc $(VIEWS_DIR)/$(SRAM).lib flow/handoff_lib.tcl
	mkdir -p $(HANDOFF)/logs
	HANDOFF_LIBS="$(CELL_LIB)/sky130_fd_sc_hd__$*.lib $(VIEWS_DIR)/$(SRAM).lib" \
	  HANDOFF_SPEF=$< HANDOFF_SDC=$(HANDOFF)/model.sdc HANDOFF_CORNER=$* HANDOFF_LIB=$@ \
	  $(VIEW_SESSION) flow/handoff_lib.tcl >$(HANDOFF)/logs/lib_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/logs/lib_$*.log; exit 1; }

$(HANDOFF)/irc_combiner_func.sdc: constraints/irc_combiner.sdc
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/irc_combiner_shift.sdc: constraints/irc_combiner_shift.sdc
	mkdir -p $(HANDOFF)
	cp $< $@

# layout picture of the final database, committed as doc/layout.png
PLATFORM_LEF = $(FLOW_HOME)/platforms/sky130hd/lef
PICTURE_PNG ?= doc/layout.png
.PHONY: picture
picture:
	PICTURE_LAYOUT=$(RESULTS)/6_final.def PICTURE_PNG=$(PICTURE_PNG) \
	  PICTURE_LEFS="$(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(VIEWS_DIR)/$(SRAM).lef" \
	  $${PYTHON_EXE:-python3} flow/picture.py

# own checks of the final database; SPEF as a path with {corner} for the corner name
CHECK_SPEF ?= $(RESULTS)/6_final.spef
.PHONY: clock-report clock-slew scan-shift own-checks-bad-final

clock-report:
	bash scripts/clock_report.sh $(RESULTS)/6_final.odb $(BUILD)/checks/clock '$(CHECK_SPEF)'

clock-slew:
	VIEWS_DIR=$(VIEWS_DIR) bash scripts/clock_slew.sh $(RESULTS)/6_final.odb $(BUILD)/checks/clock_slew '$(CHECK_SPEF)'

scan-shift:
	BUILD=$(BUILD)/checks bash scripts/scan_shift.sh $(RESULTS)/6_final.odb

# each must fail on its bad input with its own FAIL line
own-checks-bad-final:
	! CLOCK_MODES=unclocked:tests/cases/clock_report_bad/unclocked.sdc \
	  bash scripts/clock_report.sh $(RESULTS)/6_final.odb $(BUILD)/checks/clock_bad > $(BUILD)/clock_report_bad.log 2>&1
	grep -q '^FAIL clock_report unclocked ss_100C_1v60: clk reaches no flop' $(BUILD)/clock_report_bad.log
	! VIEWS_DIR=$(VIEWS_DIR) CLOCK_MODES=tight:tests/cases/clock_slew_bad/tight.sdc CLOCK_CORNERS=ss_100C_1v60 \
	  bash scripts/clock_slew.sh $(RESULTS)/6_final.odb $(BUILD)/checks/clock_slew_bad $(RESULTS)/6_final.spef > $(BUILD)/clock_slew_bad.log 2>&1
	grep -q '^FAIL clock_slew tight ss_100C_1v60: .* [1-9][0-9]* over$$' $(BUILD)/clock_slew_bad.log

# sign-off: every step runs, then a summary
signoff:
	sh flow/signoff.sh $(RESULTS) $(BUILD)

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
	signoff run signoff/irc_combiner.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/bench

xcheck:
	bash scripts/xcheck.sh

# each own check must fail on its bad input with its own FAIL line, not by crashing
own-checks-bad:
	! bash scripts/xcheck.sh tests/cases/xcheck_bad > $(BUILD)/xcheck_bad.log 2>&1
	grep -q '^FAIL xcheck' $(BUILD)/xcheck_bad.log
	! bash scripts/scan_shift.sh tests/cases/scan_shift_bad/irc_combiner.v > $(BUILD)/scan_shift_bad.log 2>&1
	grep -q '^FAIL scan_shift chain 3' $(BUILD)/scan_shift_bad.log
