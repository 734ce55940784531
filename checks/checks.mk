CHECKS_DIR = $(BUILD)/checks
CELL_MODELS = $(CHECKS_DIR)/cells.v
SRAM_MODELS = tests/fakeram7_256x256.v tests/fakeram7_256x32.v
SCAN_CHAINS = $(shell sed -n 's/^set scan_chains \([0-9]*\).*/\1/p' $(FLOW_DIR)/settings.tcl)
SLVT_LIMIT_PCT = 32

# the netlist and layout of the last stage that wrote them, unless given
SCAN_NETLIST ?= $(lastword $(wildcard $(foreach stage,place cts route eco final,$(BUILD)/$(stage).v)))
SLVT_INPUT ?= $(lastword $(wildcard $(foreach stage,place cts route eco final,$(BUILD)/$(stage).def)))

.PHONY: own_checks own_checks_test xprop xprop_netlist xprop_test scan_shift scan_shift_test slvt_share slvt_share_test \
  corner_views corner_views_test

own_checks: xprop xprop_netlist scan_shift slvt_share corner_views clock_report gray_report hold_cells gate_enables

own_checks_test: xprop_test scan_shift_test slvt_share_test corner_views_test gate_enables_test

# these need the clock tree, so they run with the sign-off and not in CI
layout_checks_test: clock_report_test gray_report_test hold_cells_test

# simulate into a log, show its tail and stop on a failure
define simulate
	@mkdir -p $(dir $(2))
	$(SIM) $(1) > $(2) 2>&1 || { tail -20 $(2); echo "simulation failed, see $(2)"; exit 1; }
endef

# a run that must fail and print the given text
define expect_failure
	@mkdir -p $(dir $(2))
	@if { $(1); } > $(2) 2>&1; then cat $(2); echo "expected a failure: $(1)"; exit 1; fi
	@grep -qF -- '$(3)' $(2) || { cat $(2); echo "the failure does not say: $(3)"; exit 1; }
	@echo "failed as expected: $(3)"
endef

# the kit's models, once for each threshold flavour
$(CELL_MODELS): checks/cell_models.tcl
	@mkdir -p $(@D)
	tclsh checks/cell_models.tcl $(PLATFORM_DIR)/verilog/stdcell $@

# four-state run from power-up through each reset
xprop: $(CELL_MODELS)
	$(call simulate,tests/xprop_tb.sv $(RTL) $(SRAM_MODELS) $(CELL_MODELS) -DELASTIC_DEPTH=$(ELASTIC_DEPTH) --top xprop_tb -nospecify,$(CHECKS_DIR)/xprop/rtl.log)
	@grep -h '^XPROP' $(CHECKS_DIR)/xprop/rtl.log

xprop_netlist: $(CELL_MODELS) $(SYNTH_NETLIST)
	$(call simulate,tests/xprop_tb.sv $(SYNTH_NETLIST) $(SRAM_MODELS) $(CELL_MODELS) --top xprop_tb -nospecify,$(CHECKS_DIR)/xprop/netlist.log)
	@grep -h '^XPROP' $(CHECKS_DIR)/xprop/netlist.log

xprop_test: $(CELL_MODELS)
	$(call expect_failure,$(SIM) tests/xprop_tb.sv tests/cases/xprop_unreset_port.v $(CELL_MODELS) --top xprop_tb -nospecify,$(CHECKS_DIR)/xprop_test/unreset.log,XPROP FAIL)

# chains traced in the netlist, then shifted
scan_shift_run = rm -f $(2)/chains.f && tclsh checks/scan_chains.tcl $(1) $(SCAN_CHAINS) $(2)/chains.f \
  && $(SIM) -f $(2)/chains.f tests/scan_shift_tb.sv $(1) $(SRAM_MODELS) $(CELL_MODELS) --top scan_shift_tb -nospecify

scan_shift: $(CELL_MODELS)
	@test -n "$(SCAN_NETLIST)" || { echo "scan_shift: no stitched netlist in $(BUILD)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan_shift
	{ $(call scan_shift_run,$(SCAN_NETLIST),$(CHECKS_DIR)/scan_shift); } > $(CHECKS_DIR)/scan_shift/shift.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/scan_shift/shift.log; exit 1; }
	@grep -h -A9 '^chain' $(CHECKS_DIR)/scan_shift/shift.log
	@grep -h '^SCAN' $(CHECKS_DIR)/scan_shift/shift.log

scan_shift_test: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_shift_test
	{ $(call scan_shift_run,tests/cases/scan_small.v,$(CHECKS_DIR)/scan_shift_test); } > $(CHECKS_DIR)/scan_shift_test/small.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/scan_shift_test/small.log; exit 1; }
	@grep -h '^SCAN PASS' $(CHECKS_DIR)/scan_shift_test/small.log
	$(call expect_failure,$(call scan_shift_run,tests/cases/scan_stuck_enable.v,$(CHECKS_DIR)/scan_shift_test),$(CHECKS_DIR)/scan_shift_test/stuck_enable.log,SCAN FAIL)
	$(call expect_failure,$(call scan_shift_run,tests/cases/scan_missing_chain.v,$(CHECKS_DIR)/scan_shift_test),$(CHECKS_DIR)/scan_shift_test/missing_chain.log,FAIL: chain 5 broken)
	$(call expect_failure,$(call scan_shift_run,tests/cases/scan_spare_clocked.v,$(CHECKS_DIR)/scan_shift_test),$(CHECKS_DIR)/scan_shift_test/spare_clocked.log,17 scan flip-flops in the netlist)
	$(call expect_failure,$(call scan_shift_run,tests/cases/no_such_netlist.v,$(CHECKS_DIR)/scan_shift_test),$(CHECKS_DIR)/scan_shift_test/unreadable.log,cannot read)

# no cell whose views differ between corners, in synthesis or layout
corner_views:
	@test -n "$(SCAN_NETLIST)" || { echo "corner_views: no placed netlist in $(BUILD)"; exit 1; }
	tclsh checks/corner_views.tcl $(FLOW_DIR)/settings.tcl $(SYNTH_NETLIST) $(SCAN_NETLIST)

corner_views_test:
	$(call expect_failure,tclsh checks/corner_views.tcl tests/cases/corner_views_unbarred.tcl tests/cases/corner_views_xor.v,$(CHECKS_DIR)/corner_views_test/xor.log,FAIL  barred: XNOR2x2_ASAP7_75t_R)
	@grep -qF 'FAIL  used: 1 instances of XOR2x1_ASAP7_75t_R' $(CHECKS_DIR)/corner_views_test/xor.log || { echo "corner_views_test: the XOR2x1 instance was not reported"; exit 1; }
	$(call expect_failure,tclsh checks/corner_views.tcl $(FLOW_DIR)/settings.tcl tests/cases/no_such_netlist.v,$(CHECKS_DIR)/corner_views_test/unreadable.log,cannot read)

# share of SLVT cells
slvt_share:
	@test -n "$(SLVT_INPUT)" || { echo "slvt_share: no placed or final DEF in $(BUILD)"; exit 1; }
	tclsh checks/slvt_share.tcl $(SLVT_INPUT) $(SLVT_LIMIT_PCT)

slvt_share_test:
	tclsh checks/slvt_share.tcl tests/cases/slvt_within_limit.v $(SLVT_LIMIT_PCT)
	$(call expect_failure,tclsh checks/slvt_share.tcl tests/cases/slvt_over_limit.def $(SLVT_LIMIT_PCT),$(CHECKS_DIR)/slvt_share_test/over_limit.log,FAIL: 2 of 4 standard cells are SLVT)
	$(call expect_failure,tclsh checks/slvt_share.tcl tests/cases/no_such_layout.def $(SLVT_LIMIT_PCT),$(CHECKS_DIR)/slvt_share_test/unreadable.log,cannot read)

.PHONY: clock_report gray_report clock_report_test gray_report_test

# skew and insertion delay per clock, delay and spread of the 16 Gray pointer
# buses, at SS and FF on the final layout; each exits 1 on a miss
clock_report gray_report: $(BUILD)/final.odb
	@mkdir -p $(CHECKS_DIR)
	$(PNR) checks/$@.tcl > $(CHECKS_DIR)/$@.log 2>&1 || { grep -v '^\[' $(CHECKS_DIR)/$@.log | tail -40; exit 1; }
	@grep -h '^ok\|^FAIL\|^note\|passed,' $(CHECKS_DIR)/$@.log

# each report must fail on its broken copy of the clock tree stage, with a
# FAIL line for every item of the case's .expected file, and on a DEF that
# cannot be read
report_case = for item in $$(cat $(3)); do \
	  grep -q "^FAIL  $$item:" $(2) || { tail -20 $(2); echo "$(1): no FAIL for $$item"; exit 1; }; \
	  echo "failed as expected: $$item"; \
	done

clock_report_test gray_report_test: $(BUILD)/cts.odb
	@mkdir -p $(CHECKS_DIR)/$@
	TIMED_DESIGN=$(BUILD)/cts.odb BROKEN_DESIGN=$(CHECKS_DIR)/$@/broken.odb \
	  $(PNR) tests/cases/$(@:_report_test=)_broken.tcl > $(CHECKS_DIR)/$@/broken_copy.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/$@/broken_copy.log; exit 1; }
	@if TIMED_DESIGN=$(CHECKS_DIR)/$@/broken.odb $(PNR) checks/$(@:_test=).tcl > $(CHECKS_DIR)/$@/broken.log 2>&1; then \
	  echo "$@: the broken copy passed"; exit 1; fi
	@$(call report_case,$@,$(CHECKS_DIR)/$@/broken.log,tests/cases/$(@:_report_test=)_broken.expected)
	@if TIMED_DESIGN=tests/cases/report_unreadable.def $(PNR) checks/$(@:_test=).tcl > $(CHECKS_DIR)/$@/unreadable.log 2>&1; then \
	  echo "$@: the unreadable DEF passed"; exit 1; fi
	@$(call report_case,$@,$(CHECKS_DIR)/$@/unreadable.log,tests/cases/report_unreadable.expected)

.PHONY: view_checks view_checks_test view_constraints view_constraints_test view_models view_models_test \
  view_abstract view_abstract_test

# hand-off views, as found in VIEWS_DIR: constraints against sign-off's slack,
# timing models against flat timing of the block, abstract against the layout
VIEW_CHECKS_DIR = $(CHECKS_DIR)/views
VIEW_MODES := func shift
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
VIEW_SDC_FILES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(mode)_$(corner).sdc))
VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_CONSTRAINTS_CHECK = VIEWS_DIR=$(VIEWS_DIR) tclsh checks/view_constraints.tcl
VIEW_MODELS_CHECK = VIEWS_DIR=$(VIEWS_DIR) tclsh checks/view_models.tcl
VIEW_ABSTRACT_CHECK = VIEW_DEF=$(BUILD)/final.def $(PNR) checks/view_abstract.tcl

view_checks: view_constraints view_models view_abstract view_checks_test

view_checks_test: view_constraints_test view_models_test view_abstract_test

view_constraints:
	$(VIEW_CONSTRAINTS_CHECK) $(SIGNOFF_REPORT) $(VIEW_CHECKS_DIR)/constraints $(VIEW_SDC_FILES)

view_models:
	$(VIEW_MODELS_CHECK) $(VIEW_CHECKS_DIR)/models $(VIEW_MODELS)

view_abstract:
	@mkdir -p $(VIEW_CHECKS_DIR)
	VIEW_LEF=$(VIEWS_DIR)/$(DESIGN).lef $(VIEW_ABSTRACT_CHECK) > $(VIEW_CHECKS_DIR)/abstract.log 2>&1 \
	  || { grep -h '^FAIL\|passed,' $(VIEW_CHECKS_DIR)/abstract.log || tail -20 $(VIEW_CHECKS_DIR)/abstract.log; exit 1; }
	@grep -h '^ok\|passed,' $(VIEW_CHECKS_DIR)/abstract.log

# each check must fail on a broken copy of a delivered view and on a view
# that cannot be read
VIEW_TEST_DIR = $(VIEW_CHECKS_DIR)/test
VIEW_BROKEN_SDC = $(VIEW_TEST_DIR)/constraints/func_SS.sdc
VIEW_BROKEN_MODEL = $(VIEW_TEST_DIR)/models/$(DESIGN)_SS.lib
VIEW_BROKEN_LEF = $(VIEW_TEST_DIR)/abstract/broken.lef

view_constraints_test:
	@mkdir -p $(VIEW_TEST_DIR)/constraints
	tclsh tests/cases/view_constraints_broken.tcl $(VIEWS_DIR)/func_SS.sdc $(VIEW_BROKEN_SDC)
	$(call expect_failure,$(VIEW_CONSTRAINTS_CHECK) $(SIGNOFF_REPORT) $(VIEW_TEST_DIR)/constraints/broken $(VIEW_BROKEN_SDC),$(VIEW_TEST_DIR)/constraints/broken.log,FAIL  func/SS/hold)
	$(call expect_failure,$(VIEW_CONSTRAINTS_CHECK) $(SIGNOFF_REPORT) $(VIEW_TEST_DIR)/constraints/unreadable $(VIEW_TEST_DIR)/missing/func_SS.sdc,$(VIEW_TEST_DIR)/constraints/unreadable.log,cannot read)
	$(call expect_failure,$(VIEW_CONSTRAINTS_CHECK) $(VIEW_TEST_DIR)/missing/report.json $(VIEW_TEST_DIR)/constraints/no_report $(VIEWS_DIR)/func_SS.sdc,$(VIEW_TEST_DIR)/constraints/no_report.log,cannot read)

view_models_test:
	@mkdir -p $(VIEW_TEST_DIR)/models
	tclsh tests/cases/view_model_broken.tcl $(VIEWS_DIR)/$(DESIGN)_SS.lib $(VIEW_BROKEN_MODEL)
	$(call expect_failure,$(VIEW_MODELS_CHECK) $(VIEW_TEST_DIR)/models/broken $(VIEW_BROKEN_MODEL),$(VIEW_TEST_DIR)/models/broken.log,FAIL  SS/setup/ing_pkt_data[5])
	$(call expect_failure,$(VIEW_MODELS_CHECK) $(VIEW_TEST_DIR)/models/unreadable $(VIEW_TEST_DIR)/missing/$(DESIGN)_SS.lib,$(VIEW_TEST_DIR)/models/unreadable.log,cannot read)

view_abstract_test:
	@mkdir -p $(VIEW_TEST_DIR)/abstract
	tclsh tests/cases/view_abstract_broken.tcl $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_BROKEN_LEF)
	@if VIEW_LEF=$(VIEW_BROKEN_LEF) $(VIEW_ABSTRACT_CHECK) > $(VIEW_TEST_DIR)/abstract/broken.log 2>&1; then \
	  echo "view_abstract_test: the broken copy passed"; exit 1; fi
	@$(call report_case,view_abstract_test,$(VIEW_TEST_DIR)/abstract/broken.log,tests/cases/view_abstract_broken.expected)
	$(call expect_failure,VIEW_LEF=$(VIEW_TEST_DIR)/missing/$(DESIGN).lef $(VIEW_ABSTRACT_CHECK),$(VIEW_TEST_DIR)/abstract/unreadable.log,cannot read)

.PHONY: hold_cells hold_cells_test

# hold cells of the final layout and the chains that they form, by the pin
# each chain ends on; exits 1 above the limit of 5,000 cells
HOLD_DESIGN ?= $(BUILD)/final.odb

hold_cells: $(BUILD)/final.odb
	@mkdir -p $(CHECKS_DIR)
	HOLD_DESIGN=$(HOLD_DESIGN) $(PNR) checks/hold_cells.tcl > $(CHECKS_DIR)/hold_cells.log 2>&1 \
	  || { grep -h '^design\|^chains\|^ok\|^FAIL\|passed,' $(CHECKS_DIR)/hold_cells.log || tail -20 $(CHECKS_DIR)/hold_cells.log; exit 1; }
	@grep -h '^design\|^chains\|^ok\|^FAIL\|passed,' $(CHECKS_DIR)/hold_cells.log

# the check must fail on a copy of the clock tree stage with 5,100 hold cells
# planted ahead of scan inputs, and on a DEF that cannot be read
hold_cells_test: $(BUILD)/cts.odb
	@mkdir -p $(CHECKS_DIR)/$@
	HOLD_DESIGN=$(BUILD)/cts.odb PLANTED_DESIGN=$(CHECKS_DIR)/$@/planted.odb \
	  $(PNR) tests/cases/hold_cells_planted.tcl > $(CHECKS_DIR)/$@/planted_copy.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/$@/planted_copy.log; exit 1; }
	@if HOLD_DESIGN=$(CHECKS_DIR)/$@/planted.odb $(PNR) checks/hold_cells.tcl > $(CHECKS_DIR)/$@/planted.log 2>&1; then \
	  echo "$@: the planted copy passed"; exit 1; fi
	@$(call report_case,$@,$(CHECKS_DIR)/$@/planted.log,tests/cases/hold_cells_planted.expected)
	@if HOLD_DESIGN=tests/cases/report_unreadable.def $(PNR) checks/hold_cells.tcl > $(CHECKS_DIR)/$@/unreadable.log 2>&1; then \
	  echo "$@: the unreadable DEF passed"; exit 1; fi
	@$(call report_case,$@,$(CHECKS_DIR)/$@/unreadable.log,tests/cases/report_unreadable.expected)

.PHONY: worst_paths worst_paths_test

# worst paths of every path group at SS and FF in both modes, on
# sign-off's layout and parasitics. the router's timer cannot read sign-off's
# database and times it apart from sign-off, so the runs use the timer that
# sign-off runs, one thread each and four runs side by side.
WORST_PATHS_DIR ?= $(patsubst %/,%,$(dir $(SIGNOFF_REPORT)))
WORST_PATHS_LAYOUT ?= $(WORST_PATHS_DIR)/layout/final.odb
WORST_PATHS_SPEF_DIR ?= $(WORST_PATHS_DIR)/parasitics
WORST_PATHS_OUT = $(CHECKS_DIR)/worst_paths
WORST_PATHS_RUNS := func_SS func_FF shift_SS shift_FF
TIMER := openroad -no_init -no_splash -threads 1 -exit

# sign-off's role of each corner
corner_role = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))

# one run: mode, corner, folder of the SPEF files, table
worst_paths_run = MODE_SDC=$(if $(filter func,$(1)),$(SDC_FILE),$(SHIFT_SDC_FILE)) SIGNOFF_MODE=$(1) SIGNOFF_CORNER=$(2) SIGNOFF_ROLE=$(call corner_role,$(2)) \
  SIGNOFF_DIR=$(WORST_PATHS_DIR) TIMED_DESIGN=$(WORST_PATHS_LAYOUT) TIMED_SPEF=$(3)/$(2).spef \
  PATHS_TABLE=$(4) $(TIMER) checks/worst_paths.tcl

worst_paths:
	@$(MAKE) --no-print-directory -j 4 -O $(foreach run,$(WORST_PATHS_RUNS),$(WORST_PATHS_OUT)/$(run).txt)
	@echo "tables in $(WORST_PATHS_OUT)"

$(WORST_PATHS_OUT)/%.txt: FORCE
	@mkdir -p $(@D)
	@$(call worst_paths_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(WORST_PATHS_SPEF_DIR),$@) \
	  > $(@:.txt=.log) 2>&1; status=$$?; \
	  grep -h '^ok\|^FAIL\|^note\|passed,' $(@:.txt=.log) || tail -20 $(@:.txt=.log); exit $$status

# the report must fail on a missing SPEF and on constraints that leave a
# clock without paths
worst_paths_test:
	$(call expect_failure,$(call worst_paths_run,func,SS,tests/cases/no_such_parasitics,$(WORST_PATHS_OUT)/test/missing.txt),$(WORST_PATHS_OUT)/test/missing.log,FAIL  input: cannot read tests/cases/no_such_parasitics/SS.spef)
	$(call expect_failure,TIMED_SDC=tests/cases/worst_paths_cut_clock.sdc $(call worst_paths_run,func,SS,$(WORST_PATHS_SPEF_DIR),$(WORST_PATHS_OUT)/test/cut_clock.txt),$(WORST_PATHS_OUT)/test/cut_clock.log,FAIL  func/SS/setup/tx_clk: no path)
	@grep -qF 'FAIL  func/SS/hold/tx_clk: no path' $(WORST_PATHS_OUT)/test/cut_clock.log || { echo "worst_paths_test: the hold group of tx_clk was not reported"; exit 1; }

.PHONY: gate_enables gate_enables_test

# while a clock gate's enable is low, the registers that it clocks keep their
# value, for any state and inputs, but for the load gates and derived
# registers of checks/gate_enables.txt; GATE_DESIGN may name another copy of
# the RTL, such as build/fip_port_1100/design.json
GATE_DESIGN ?= design.json
GATE_ENABLES_DIR ?= $(CHECKS_DIR)/gate_enables
GATE_PROOF := python3 tools/gate_enables.py

gate_enables_run = $(GATE_PROOF) $(1) $(2) --parameter ELASTIC_DEPTH=$(ELASTIC_DEPTH) \
  && python3 checks/gate_enables.py $(2)/gates.tsv checks/gate_enables.txt $(1)

gate_enables:
	@mkdir -p $(GATE_ENABLES_DIR)
	@$(call gate_enables_run,$(GATE_DESIGN),$(GATE_ENABLES_DIR)) > $(GATE_ENABLES_DIR)/report.txt; status=$$?; \
	  cat $(GATE_ENABLES_DIR)/report.txt; exit $$status

# the check must fail on the RTL with the filled head slot term taken out of
# the reorder context gates, at those 16 gates alone, and on a missing file
GATE_TEST_DIR = $(CHECKS_DIR)/gate_enables_test

gate_enables_test:
	rm -rf $(GATE_TEST_DIR)
	mkdir -p $(GATE_TEST_DIR)/planted
	cp -r rtl $(GATE_TEST_DIR)/planted
	patch -s -p1 -d $(GATE_TEST_DIR)/planted < tests/cases/reorder_head_slot.patch
	sed 's#"rtl/#"$(GATE_TEST_DIR)/planted/rtl/#' design.json > $(GATE_TEST_DIR)/planted/design.json
	$(call expect_failure,$(call gate_enables_run,$(GATE_TEST_DIR)/planted/design.json,$(GATE_TEST_DIR)/planted),$(GATE_TEST_DIR)/planted.log,FAIL  u_reorder.g_context[5].u_gate)
	@grep '^FAIL' $(GATE_TEST_DIR)/planted.log | grep -v '^FAIL  u_reorder\.g_context\[[0-9]*\]\.u_gate .* head_value\[' \
	  && { echo "gate_enables_test: a failure other than the head of a reorder context"; exit 1; } || true
	@test $$(grep -c '^FAIL  u_reorder\.g_context' $(GATE_TEST_DIR)/planted.log) -eq 16 \
	  || { echo "gate_enables_test: not all 16 reorder context gates failed"; exit 1; }
	sed 's#"rtl/fip_grant.sv"#"$(GATE_TEST_DIR)/missing/fip_grant.sv"#' design.json > $(GATE_TEST_DIR)/missing.json
	$(call expect_failure,$(call gate_enables_run,$(GATE_TEST_DIR)/missing.json,$(GATE_TEST_DIR)/missing),$(GATE_TEST_DIR)/missing.log,FAIL  input: cannot read $(GATE_TEST_DIR)/missing/fip_grant.sv)
