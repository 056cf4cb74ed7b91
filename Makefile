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

.PHONY: views synth floorplan gplace place cts route final eco timing-report ci-flow check-floorplan check-floorplan-gp check-floorplan-bad early clean-flow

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

# detailed routing, the ECO stage on the router's saved database, then fill and the final steps
# the ECO stage has the machine to itself and its own pinned thread count
ECO_CORES := 14
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_stage.tcl RUN_LOG_NAME_STEM=5_2_eco \
	ECO_TCL=$(CURDIR)/flow/eco.tcl NUM_CORES=$(ECO_CORES)
final: views
	$(ORFS) $(RESULTS)/5_2_route.odb
	sh flow/eco_stage.sh $(RESULTS) new $(ECO_RUN)
	$(ORFS) finish

# the ECO again from the saved routed database (eco/routed.odb), then fill and the final steps
eco: views
	rm -rf $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	sh flow/eco_stage.sh $(RESULTS) saved $(ECO_RUN)
	$(ORFS) finish

clean-flow:
	rm -rf $(WORK_HOME)

# ci subset, on the global placement
GPLACE = 3_3_place_gp
gplace: views
	$(ORFS) $(RESULTS)/$(GPLACE).odb

check-floorplan: place
	mkdir -p $(BUILD)/checks
	RESULTS_DIR=$(RESULTS) openroad -no_init -exit flow/check_floorplan.tcl >$(BUILD)/checks/floorplan.log 2>&1; \
	  status=$$?; cat $(BUILD)/checks/floorplan.log; exit $$status

check-floorplan-gp: gplace
	RESULTS_DIR=$(RESULTS) PLACE_STAGE=$(GPLACE) openroad -no_init -exit flow/check_floorplan.tcl

check-floorplan-bad: gplace
	! RESULTS_DIR=$(RESULTS) PLACE_STAGE=$(GPLACE) FLOW_CONFIG=tests/cases/floorplan_bad/config.mk openroad -no_init -exit flow/check_floorplan.tcl

early: gplace
	signoff run signoff/irc_combiner.toml --early $(RESULTS)/$(GPLACE).odb

ci-flow: check-floorplan-gp check-floorplan-bad early

# slow-corner timing of one stage: make timing-report STAGE=3_place
STAGE ?= 3_place
timing-report:
	STAGE_ODB=$(RESULTS)/$(STAGE).odb VIEWS_DIR=$(VIEWS_DIR) PROJECT_SDC=constraints/irc_combiner.sdc \
	  CLOCK_TREE_BUILT=$(if $(filter 3_%,$(STAGE)),0,1) PARASITICS=$(if $(filter 6_final,$(STAGE)),spef,$(if $(filter 5_%,$(STAGE)),grt,placement)) \
	  STAGE_SPEF=$(RESULTS)/6_final.spef \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads 2 flow/report_timing.tcl

# hand-off views
# every view comes from the database and layout that sign-off passed; source.log names them
HANDOFF = $(BUILD)/handoff
HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_GDS ?= $(RESULTS)/6_final.gds
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/irc_combiner
HANDOFF_RUN ?=
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func shift
HANDOFF_LOGS = $(HANDOFF)/logs
SOURCE_LOG = $(HANDOFF_LOGS)/source.log
SDC_func = constraints/irc_combiner.sdc
SDC_shift = constraints/irc_combiner_shift.sdc
CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
RC_ss_100C_1v60 = max
RC_tt_025C_1v80 = nom
RC_ff_n40C_1v95 = min
VIEW_SESSION = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SOURCE=$(SOURCE_LOG) openroad -no_init -exit -threads 4
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/irc_combiner_$(mode)_%.sdc))
HANDOFF_SDC_CHECKS = $(HANDOFF_SDCS:$(HANDOFF)/irc_combiner_%.sdc=$(HANDOFF_LOGS)/sdc_check_%.pass)
view_mode = $(firstword $(subst _, ,$1))
view_corner = $(patsubst $(call view_mode,$1)_%,%,$1)

.PHONY: handoff handoff-source gds lef lib netlist spef sdc-views handoff-sdc handoff-sdc-bad handoff-readback integration-tables
.DELETE_ON_ERROR:

handoff: gds lef lib netlist spef sdc-views handoff-reports

gds: $(HANDOFF)/irc_combiner.gds
lef: $(HANDOFF)/irc_combiner.lef
lib: $(HANDOFF_CORNERS:%=$(HANDOFF)/irc_combiner_%.lib)
netlist: $(HANDOFF)/irc_combiner.v
spef: $(HANDOFF_CORNERS:%=$(HANDOFF)/irc_combiner_%.spef)
sdc-views handoff-sdc: $(HANDOFF_SDCS) $(HANDOFF_SDC_CHECKS)

# refreshed on every call, so each log names the commit of the session that wrote its view
handoff-source:
	mkdir -p $(HANDOFF_LOGS)
	bash scripts/handoff_source.sh $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_SIGNOFF) $(HANDOFF_RUN) >$(SOURCE_LOG) \
	  || { cat $(SOURCE_LOG); exit 1; }

$(HANDOFF)/irc_combiner.gds: $(HANDOFF_GDS) | handoff-source
	{ cat $(SOURCE_LOG); cp -v $< $@; } >$(HANDOFF_LOGS)/gds.log 2>&1 || { cat $(HANDOFF_LOGS)/gds.log; exit 1; }

$(HANDOFF)/irc_combiner.lef: $(HANDOFF_ODB) flow/handoff_lef.tcl | handoff-source
	{ cat $(SOURCE_LOG); HANDOFF_LEF=$@ $(VIEW_SESSION) flow/handoff_lef.tcl; } >$(HANDOFF_LOGS)/lef.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/lef.log; exit 1; }

$(HANDOFF)/irc_combiner.v: $(HANDOFF_ODB) flow/handoff_netlist.tcl | handoff-source
	{ cat $(SOURCE_LOG); HANDOFF_VERILOG=$@ HANDOFF_PHYSICAL_VERILOG=$(HANDOFF)/irc_combiner_physical.v \
	  $(VIEW_SESSION) flow/handoff_netlist.tcl; } >$(HANDOFF_LOGS)/netlist.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/netlist.log; exit 1; }

# the rules and cut resistances are those of sign-off's extraction
$(HANDOFF)/irc_combiner_%.spef: $(HANDOFF_ODB) flow/handoff_spef.tcl | handoff-source
	rm -f $@
	{ cat $(SOURCE_LOG); HANDOFF_RULES=$(RCX_RULES).$(RC_$*).calibre HANDOFF_SPEF=$@ \
	  $(VIEW_SESSION) flow/handoff_spef.tcl; } >$(HANDOFF_LOGS)/spef_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/spef_$*.log; exit 1; }

# write_timing_model would count the driving cell into every arc, so the model's sdc has none;
# it drops port delays and loads itself, and the margins measured beside it need them gone
$(HANDOFF_LOGS)/model.sdc: constraints/irc_combiner.sdc
	mkdir -p $(HANDOFF_LOGS)
	sed -E '/^(set_driving_cell|set_input_delay|set_output_delay|set_load)[[:space:]]/d' $< >$@
	grep '^set_timing_derate' $< >$(HANDOFF_LOGS)/model_derates.sdc
	grep '^set_driving_cell' $< >$(HANDOFF_LOGS)/model_drivers.sdc
	test -s $(HANDOFF_LOGS)/model_derates.sdc && test -s $(HANDOFF_LOGS)/model_drivers.sdc

# one session a corner, or the fast view takes the slow corner's clock-to-output
$(HANDOFF)/irc_combiner_%.lib: $(HANDOFF)/irc_combiner_%.spef $(HANDOFF_LOGS)/model.sdc $(VIEWS_DIR)/$(SRAM).lib \
		flow/handoff_lib.tcl flow/handoff_lib_derate.py | handoff-source
	{ cat $(SOURCE_LOG); HANDOFF_LIBS="$(CELL_LIB)/sky130_fd_sc_hd__$*.lib $(VIEWS_DIR)/$(SRAM).lib" \
	  HANDOFF_SPEF=$< HANDOFF_SDC=$(HANDOFF_LOGS)/model.sdc HANDOFF_CORNER=$* HANDOFF_LIB=$@ \
	  HANDOFF_DERATES=$(HANDOFF_LOGS)/model_derates.sdc HANDOFF_DRIVERS=$(HANDOFF_LOGS)/model_drivers.sdc \
	  HANDOFF_FIGURES=$(HANDOFF_LOGS)/lib_$*_figures.tsv HANDOFF_MODEL=$(HANDOFF_LOGS)/lib_$*_model.lib \
	  $(VIEW_SESSION) flow/handoff_lib.tcl; } >$(HANDOFF_LOGS)/lib_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/lib_$*.log; exit 1; }

# the derated view must refuse a model whose arc differs from the measured one by 2 ps
.PHONY: handoff-lib-bad
handoff-lib-bad: $(HANDOFF)/irc_combiner_ss_100C_1v60.lib
	mkdir -p $(HANDOFF_LOGS)/bad
	awk -F '\t' -v OFS='\t' '!done && $$1 == "underated" && $$2 == "input" { $$8 = sprintf("%.6f", $$8 + 0.002); done = 1 } { print }' \
	  $(HANDOFF_LOGS)/lib_ss_100C_1v60_figures.tsv >$(HANDOFF_LOGS)/bad/lib_figures.tsv
	! python3 flow/handoff_lib_derate.py $(HANDOFF_LOGS)/lib_ss_100C_1v60_model.lib $(HANDOFF_LOGS)/bad/lib_figures.tsv \
	  $(HANDOFF_LOGS)/model_derates.sdc /dev/null $(HANDOFF_LOGS)/bad/irc_combiner.lib >$(HANDOFF_LOGS)/bad/lib.log 2>&1
	grep '^FAIL handoff_lib: 1 arcs disagree' $(HANDOFF_LOGS)/bad/lib.log

# one sdc for each mode and corner, with the mean clock arrivals of that corner as numbers
sdc_session = HANDOFF_LIBS="$(CELL_LIB)/sky130_fd_sc_hd__$(call view_corner,$1).lib $(VIEWS_DIR)/$(SRAM).lib" \
	HANDOFF_SPEF=$(HANDOFF)/irc_combiner_$(call view_corner,$1).spef HANDOFF_SOURCE_SDC=$(SDC_$(call view_mode,$1)) \
	HANDOFF_MODE=$(call view_mode,$1) HANDOFF_CORNER=$(call view_corner,$1)

define sdc_view
$(HANDOFF)/irc_combiner_$1_$2.sdc: $(SDC_$1) $(HANDOFF)/irc_combiner_$2.spef $(VIEWS_DIR)/$(SRAM).lib flow/handoff_sdc.tcl | handoff-source
	{ cat $(SOURCE_LOG); $$(call sdc_session,$1_$2) HANDOFF_SDC=$$@ $(VIEW_SESSION) flow/handoff_sdc.tcl; } \
	  >$(HANDOFF_LOGS)/sdc_$1_$2.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/sdc_$1_$2.log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call sdc_view,$(mode),$(corner)))))

# the view's port delays and slacks against the project's sdc, in one session
$(HANDOFF_LOGS)/sdc_check_%.pass: $(HANDOFF)/irc_combiner_%.sdc flow/handoff_sdc_check.tcl
	$(call sdc_session,$*) HANDOFF_SDC=$< $(VIEW_SESSION) flow/handoff_sdc_check.tcl >$(HANDOFF_LOGS)/sdc_check_$*.log 2>&1; \
	  result=$$(grep -E '^(PASS|FAIL) handoff_sdc' $(HANDOFF_LOGS)/sdc_check_$*.log | tail -1); \
	  echo "$${result:-FAIL handoff_sdc $*: no result line, see $(HANDOFF_LOGS)/sdc_check_$*.log}"; \
	  case "$$result" in PASS*) echo "$$result" >$@ ;; *) exit 1 ;; esac

# the check must fail on a view whose smp_* setup delay is 0.1 ns off
handoff-sdc-bad: $(HANDOFF)/irc_combiner_func_ss_100C_1v60.sdc
	mkdir -p $(HANDOFF_LOGS)/bad
	awk '!done && /^set_input_delay -clock clk -max .* smp_/ { $$5 = sprintf("%.4f", $$5 + 0.1); done = 1 } { print }' $< \
	  >$(HANDOFF_LOGS)/bad/irc_combiner_func_ss_100C_1v60.sdc
	! grep -q '^set_input_delay -clock clk -max .* smp_' $< || ! cmp -s $< $(HANDOFF_LOGS)/bad/irc_combiner_func_ss_100C_1v60.sdc
	! $(call sdc_session,func_ss_100C_1v60) HANDOFF_SDC=$(HANDOFF_LOGS)/bad/irc_combiner_func_ss_100C_1v60.sdc \
	  $(VIEW_SESSION) flow/handoff_sdc_check.tcl >$(HANDOFF_LOGS)/bad/sdc_check.log 2>&1
	grep '^FAIL handoff_sdc func ss_100C_1v60: .* port delays differ .*smp_' $(HANDOFF_LOGS)/bad/sdc_check.log

# reports of the sign-off that source.log names, and the own checks' results, beside the views
HANDOFF_CHECKS ?= $(BUILD)/checks
HANDOFF_FLOORPLAN_LOG ?= $(HANDOFF_CHECKS)/floorplan.log
BAD_REPORTS = $(HANDOFF_LOGS)/bad_reports
.PHONY: handoff-reports handoff-reports-bad

handoff-reports: handoff-source
	test -n "$(HANDOFF_RUN)" || { echo "FAIL handoff_reports: set HANDOFF_RUN"; exit 1; }
	bash scripts/handoff_reports.sh $(HANDOFF_SIGNOFF) $(HANDOFF_CHECKS) $(HANDOFF) $(HANDOFF_RUN) $(SOURCE_LOG) $(HANDOFF_FLOORPLAN_LOG)

# the reports must fail on a copy of the sign-off with one timing report taken out
handoff-reports-bad: handoff-source
	rm -rf $(BAD_REPORTS)
	mkdir -p $(BAD_REPORTS)/signoff
	cd $(HANDOFF_SIGNOFF) && cp --parents report.json timing/*/*/*.rpt drc/*.lyrdb antenna/antenna.* ir/*.log $(BAD_REPORTS)/signoff/
	rm $(BAD_REPORTS)/signoff/timing/shift/ff_n40C_1v95/hold.rpt
	! bash scripts/handoff_reports.sh $(BAD_REPORTS)/signoff $(HANDOFF_CHECKS) $(BAD_REPORTS) $(HANDOFF_RUN) $(SOURCE_LOG) \
	  $(HANDOFF_FLOORPLAN_LOG) >$(BAD_REPORTS)/run.log 2>&1
	grep '^FAIL handoff_reports reports missing: .*timing/shift/ff_n40C_1v95/hold.rpt' $(BAD_REPORTS)/run.log

# read every view back and compare its boundary timing with sign-off: make handoff-readback HANDOFF_RUN=name
READBACK_RECORD ?= runs/handoff-readback-$(HANDOFF_RUN).rst
handoff-readback:
	test -n "$(HANDOFF_RUN)" || { echo "FAIL handoff_readback: set HANDOFF_RUN"; exit 1; }
	bash scripts/handoff_readback.sh $(HANDOFF_RUN) $(HANDOFF) $(HANDOFF_SIGNOFF) $(READBACK_RECORD)

# tables of doc/integration.rst from a database, its sign-off and its clock report
TABLES_ODB ?= $(HANDOFF_ODB)
TABLES_CLOCK ?= $(BUILD)/checks/clock
TABLES_DIR ?= doc
SIGNOFF_RUN ?=
integration-tables:
	test -n "$(HANDOFF_RUN)" && test -n "$(SIGNOFF_RUN)" || { echo "FAIL integration_tables: set HANDOFF_RUN and SIGNOFF_RUN"; exit 1; }
	bash scripts/integration_tables.sh $(TABLES_ODB) $(HANDOFF_SIGNOFF) $(TABLES_CLOCK) $(HANDOFF_RUN) $(SIGNOFF_RUN) $(TABLES_DIR)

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
.PHONY: clock-report clock-power clock-slew scan-shift own-checks-bad-final

clock-report:
	bash scripts/clock_report.sh $(RESULTS)/6_final.odb $(BUILD)/checks/clock '$(CHECK_SPEF)'

# clock network power at tt by part, data quiet and gates open
clock-power:
	mkdir -p $(BUILD)/checks/clock_power
	CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_SDC=constraints/irc_combiner.sdc CLOCK_OUT=$(BUILD)/checks/clock_power \
	  CLOCK_SPEF='$(subst {corner},tt_025C_1v80,$(CHECK_SPEF))' \
	  openroad -no_init -exit -threads 4 scripts/clock_power.tcl >$(BUILD)/checks/clock_power/clock_power.log 2>&1; \
	  status=$$?; sed -n '/^clock power at tt/,$$p;/^FAIL/p' $(BUILD)/checks/clock_power/clock_power.log; \
	  grep -q '^PASS clock_power' $(BUILD)/checks/clock_power/clock_power.log && [ $$status -eq 0 ]

clock-slew:
	VIEWS_DIR=$(VIEWS_DIR) bash scripts/clock_slew.sh $(RESULTS)/6_final.odb $(BUILD)/checks/clock_slew '$(CHECK_SPEF)'

scan-shift:
	BUILD=$(BUILD)/checks bash scripts/scan_shift.sh $(RESULTS)/6_final.odb

cell-classes:
	mkdir -p $(BUILD)/checks
	CELL_CLASSES_DB=$(RESULTS)/6_final.odb CELL_CLASSES_OUT=$(BUILD)/checks/cell_classes.tsv \
	  openroad -no_init -exit -threads 2 scripts/cell_classes.tcl

sram-slew:
	VIEWS_DIR=$(VIEWS_DIR) bash scripts/sram_slew.sh $(RESULTS)/6_final.odb $(BUILD)/checks/sram_slew '$(CHECK_SPEF)'

# each must fail on its bad input with its own FAIL line
own-checks-bad-final:
	! CLOCK_MODES=unclocked:tests/cases/clock_report_bad/unclocked.sdc \
	  bash scripts/clock_report.sh $(RESULTS)/6_final.odb $(BUILD)/checks/clock_bad > $(BUILD)/clock_report_bad.log 2>&1
	grep -q '^FAIL clock_report unclocked ss_100C_1v60: clk reaches no flop' $(BUILD)/clock_report_bad.log
	IDLE_DB=$(RESULTS)/6_final.odb IDLE_OUT=$(BUILD)/checks/clock_idle_bad.odb \
	  openroad -no_init -exit tests/cases/clock_report_bad/idle_cell.tcl > $(BUILD)/clock_idle_bad.log 2>&1
	! CLOCK_MODES=func:constraints/irc_combiner.sdc \
	  bash scripts/clock_report.sh $(BUILD)/checks/clock_idle_bad.odb $(BUILD)/checks/clock_idle_bad >> $(BUILD)/clock_idle_bad.log 2>&1
	grep -q '^FAIL clock_report func ss_100C_1v60: 1 clock tree cells drive nothing (idle_clock_buffer)' $(BUILD)/clock_idle_bad.log
	! VIEWS_DIR=$(VIEWS_DIR) CLOCK_MODES=tight:tests/cases/clock_slew_bad/tight.sdc CLOCK_CORNERS=ss_100C_1v60 \
	  bash scripts/clock_slew.sh $(RESULTS)/6_final.odb $(BUILD)/checks/clock_slew_bad $(RESULTS)/6_final.spef > $(BUILD)/clock_slew_bad.log 2>&1
	grep -q '^FAIL clock_slew tight ss_100C_1v60: .* [1-9][0-9]* over$$' $(BUILD)/clock_slew_bad.log

# sign-off: every step runs, then a summary
.PHONY: signoff signoff-checks sram-slew cell-classes
RUN ?= $(shell git rev-parse --short HEAD)
signoff:
	RUN=$(RUN) sh flow/signoff.sh $(RESULTS) $(BUILD)

# every step of make signoff after the flow, on the results already built
signoff-checks:
	SIGNOFF_FLOW=0 RUN=$(RUN) sh flow/signoff.sh $(RESULTS) $(BUILD)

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
	$(PYTHON) model/gen_decisions.py

# bursts with a wrong decision by LAMBDA and noise, model and floating-point RLS; a record, not a test
.PHONY: sweep
sweep:
	mkdir -p $(BUILD)/sweep
	$(PYTHON) model/sweep_bursts.py > $(BUILD)/sweep/model.txt
	$(PYTHON) model/sweep_bursts.py --float > $(BUILD)/sweep/float.txt
	cat $(BUILD)/sweep/model.txt $(BUILD)/sweep/float.txt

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
