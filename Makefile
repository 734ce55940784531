include tools/tools.mk

DESIGN := fip_port
CONFIG := signoff/$(DESIGN).toml
ELASTIC_DEPTH ?= 6
BUILD := build/$(DESIGN)
# the design description: the checkout's, or a grade's, written by an earlier
# step of the same make run
DESIGN_FILE := design.json
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
THREADS := 4

# sign-off runs alone, so it may take more cores
SIGNOFF_JOBS := 8

# release 1.1's core, 629 rows of 6281 sites, as its floorplan derived it from
# its own netlist at RTL freeze. later netlists keep that outline.
export CORE_ROWS := 629
export CORE_SITES := 6281

# read by the layout scripts
export DESIGN_NAME := $(DESIGN)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR := $(BUILD)
export SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
export SDC_FILE := constraints/func.sdc
export SHIFT_SDC_FILE := constraints/shift.sdc
SDC := $(SDC_FILE) $(SHIFT_SDC_FILE)
export ELASTIC_DEPTH

# layout stages, each a script flow/STAGE.tcl run from the top of the checkout
FLOW_DIR ?= flow
# views.tcl only reads the finished layout, so it stays out of the stages' stamps
FLOW_FILES = $(sort $(filter-out $(FLOW_DIR)/views.tcl,$(wildcard $(FLOW_DIR)/*.tcl $(FLOW_DIR)/*.py)))
FLOORPLAN_CHECK := checks/floorplan_check.tcl

# steps of make test, in two sequences that run side by side: the flow
# through placement first, the testbench at both clocks and the checks'
# self-tests second
TEST_STEPS := place equivalence early floorplan_check floorplan_check_broken scan_shift slvt_share corner_views
CHANGE_TEST_STEPS := bench grade_sdc_check grade_bench own_checks_test
TEST_SIGNOFF_JOBS := 6

.DELETE_ON_ERROR:
.PHONY: all bench_source synth floorplan place cts route eco finish views equivalence equivalence_final early test signoff images clean FORCE \
  $(addprefix test_,$(TEST_STEPS) $(CHANGE_TEST_STEPS)) test_sequence
FORCE:

all: place

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(2)'; sha256sum $(1); } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# the testbench: the locked files with the patches of eco/ in order, in a
# copy of the checkout whose design description names the patched files
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PATCHES := eco/auto_down_tb.patch eco/restart_lock_tb.patch eco/restart_source_tb.patch eco/port_fixes_tb.patch \
  eco/grant_field_tb.patch eco/grant_rotation_tb.patch
SOURCE_BUILD := build/$(DESIGN)
BENCH_COPY := $(SOURCE_BUILD)/copy
BENCH_DESIGN := $(SOURCE_BUILD)/design.json

bench_source: $(BENCH_DESIGN)

$(SOURCE_BUILD)/stamps/source: FORCE
	$(call stamp,design.json $(RTL) $(BENCH_FILES) $(BENCH_PATCHES) eco/source.py,)

$(BENCH_DESIGN): $(SOURCE_BUILD)/stamps/source
	rm -rf $(BENCH_COPY)
	mkdir -p $(BENCH_COPY)
	cp -r rtl tb design.json $(BENCH_COPY)/
	for patch in $(BENCH_PATCHES); do patch -s -p1 -d $(BENCH_COPY) < $$patch || exit 1; done
	python3 eco/source.py $(BENCH_COPY) $@

# synthesis
synth: $(SYNTH_NETLIST)

$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(DESIGN_FILE) $(RTL) $(SDC_FILE) $(TOOL_FILES),depth=$(ELASTIC_DEPTH))

$(SYNTH_NETLIST): $(BUILD)/stamps/synth
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	$(SYNTH) $(SYNTH_SCRIPT) $(BUILD)/synth $(ELASTIC_DEPTH) $(SDC_FILE) $(RTL) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	cat $(BUILD)/synth/figures.txt

# layout
define layout_stage
$(1): $(3)

$(BUILD)/stamps/$(1): $(2) FORCE
	$$(call stamp,$(2) $$(FLOW_FILES) $$(SDC) tools/tools.mk $$(HOLD_REPAIR_HOOK),depth=$$(ELASTIC_DEPTH)$$(if $$(CORE_ROWS), core=$$(CORE_ROWS)x$$(CORE_SITES))$$(if $$(ECO_HOLD_MARGIN), eco_hold=$$(ECO_HOLD_MARGIN)))

$(3): $(BUILD)/stamps/$(1)
	$$(PNR) $$(FLOW_DIR)/$(1).tcl > $(BUILD)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST),$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,place,$(BUILD)/floorplan.odb,$(BUILD)/place.odb))
$(eval $(call layout_stage,cts,$(BUILD)/place.odb,$(BUILD)/cts.odb))
$(eval $(call layout_stage,route,$(BUILD)/cts.odb,$(BUILD)/route.odb))
$(eval $(call layout_stage,eco,$(BUILD)/route.odb,$(BUILD)/eco.odb))
$(eval $(call layout_stage,finish,$(BUILD)/eco.odb,$(BUILD)/final.odb))

# hand-off views for the chip top
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := SS TT FF

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)

$(BUILD)/stamps/views: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.odb $(BUILD)/final.v $(FLOW_DIR)/views.tcl $(FLOW_DIR)/settings.tcl $(SDC) tools/tools.mk $(VIEW_MODEL_HOOK),corners=$(VIEW_CORNERS))

$(VIEWS_DIR)/$(DESIGN).lef: $(BUILD)/stamps/views
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	$(PNR) $(FLOW_DIR)/views.tcl > $(VIEWS_DIR)/views.log 2>&1 || { tail -20 $(VIEWS_DIR)/views.log; exit 1; }

# each corner's timing model in a run of its own
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN).lef
	VIEW_CORNER=$* $(PNR) $(FLOW_DIR)/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }

# equivalence of a netlist with the RTL: the placed netlist in every build,
# and the final one where make signoff asks for it
define equivalence_job
$(1): $(BUILD)/$(1)/passed

$(BUILD)/stamps/$(1): $(BUILD)/$(2).odb FORCE
	$$(call stamp,$(BUILD)/$(2).v $(BUILD)/synth/stages/ladder.txt $$(DESIGN_FILE) $$(RTL) $$(TOOL_FILES),depth=$$(ELASTIC_DEPTH))

$(BUILD)/$(1)/passed: $(BUILD)/stamps/$(1)
	rm -rf $(BUILD)/$(1)
	mkdir -p $(BUILD)/$(1)
	$$(EQUIV_JOB) $(BUILD)/$(2).v $(BUILD)/synth/stages $(BUILD)/$(1) --design $$(DESIGN_FILE) --parameter ELASTIC_DEPTH=$$(ELASTIC_DEPTH) \
	  > $(BUILD)/$(1)/job.log 2>&1 || { tail -20 $(BUILD)/$(1)/job.log; exit 1; }
	cd $$$$(realpath $(BUILD)/$(1)) && $$(EQUIV) job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	tail -1 $(BUILD)/$(1)/run.log
	touch $$@
endef

$(eval $(call equivalence_job,equivalence,place))
$(eval $(call equivalence_job,equivalence_final,final))

# constraints and taps on the placed design
early: $(BUILD)/place.odb bench_source
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/place.def

# what CI runs on every landing: each step runs even after another has
# failed, and each sequence's output is shown when both have ended. the
# testbench's copies are written first.
test: bench_source grade_source
	@mkdir -p build
	@$(MAKE) --no-print-directory test_sequence STEPS="$(TEST_STEPS)" SIGNOFF_JOBS=$(TEST_SIGNOFF_JOBS) > build/test_first.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory test_sequence STEPS="$(CHANGE_TEST_STEPS)" SIGNOFF_JOBS=$(TEST_SIGNOFF_JOBS) > build/test_second.log 2>&1 & second=$$!; \
	wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
	cat build/test_first.log build/test_second.log; \
	grep -h '^steps: ' build/test_first.log build/test_second.log; \
	test $$first_status -eq 0 && test $$second_status -eq 0

test_sequence:
	@passed=0; failed=0; \
	for step in $(STEPS); do \
	  echo "test step: $$step"; \
	  if $(MAKE) --no-print-directory test_$$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "test step failed: $$step"; fi; \
	done; \
	echo "steps: $$passed passed, $$failed failed ($(STEPS))"; \
	test $$failed -eq 0

# the testbench at 1.0 GHz with mutants and coverage, and at the 1100 MHz
# grade's clock
test_bench: bench_source
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage

test_grade_bench: grade_source
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench

test_place: place

test_equivalence: equivalence

test_early: early

test_floorplan_check: $(BUILD)/place.odb
	$(PNR) $(FLOORPLAN_CHECK)

# the same check must report each fault planted in a broken copy
test_floorplan_check_broken: $(BUILD)/place.odb
	PLACED_DESIGN=$(BUILD)/place.odb BROKEN_DESIGN=$(BUILD)/broken.odb $(PNR) tests/cases/floorplan_broken.tcl > $(BUILD)/broken.log 2>&1
	! PLACED_DESIGN=$(BUILD)/broken.odb $(PNR) $(FLOORPLAN_CHECK) > $(BUILD)/broken_check.log 2>&1
	while read item; do grep -q "^FAIL  $$item:" $(BUILD)/broken_check.log || { echo "not reported: $$item"; exit 1; }; done < tests/cases/floorplan_broken.expected

test_own_checks_test: own_checks_test

test_scan_shift: scan_shift

test_slvt_share: slvt_share

test_corner_views: corner_views

# every level from a clean checkout to GDS and the hand-off views, then
# sign-off and the own checks, which run whatever sign-off's verdict. the
# layouts of both grades are built side by side, four threads each, and then
# signed off one after the other, since two sign-offs side by side took more
# than the machine's 47 GB of memory, with the own checks beside them. the
# view checks compare with each sign-off's report, so each follows its run.
# earlier releases are signed off from their own tags.
SIGNOFF_FLAGS ?=
SIGNOFF_BUILDS := layout_build grade_build
SIGNOFF_FAILED := build/signoff_failed

# run s10 peaked at 16.1 GB of build folder and 1.0 GB of sign-off's copies
SIGNOFF_DISK_GB := 40

.PHONY: layout_build signoff_builds signoff_runs signoff_checks signoff_tidy

# the layout, views and both equivalence proofs in one run of make, so that
# no stage is built twice
layout_build: bench_source
	$(MAKE) --no-print-directory finish views equivalence equivalence_final

signoff_builds: $(SIGNOFF_BUILDS)

signoff:
	@free=$$(df --output=avail -B1G . | tail -1); test $$free -ge $(SIGNOFF_DISK_GB) \
	  || { echo "$$free GB free, make signoff needs $(SIGNOFF_DISK_GB)"; exit 1; }
	$(MAKE) --no-print-directory -j 2 signoff_builds
	$(MAKE) --no-print-directory signoff_tidy
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -j 2 signoff_runs signoff_checks
	@test ! -f $(SIGNOFF_FAILED) || { cat $(SIGNOFF_FAILED); exit 1; }

# intermediate databases that no later step reads
signoff_tidy:
	rm -f $(foreach build,$(BUILD) $(GRADE_BUILD),$(addprefix $(build)/,place_global.odb place_scan.odb \
	  place_repair.odb cts_tree.odb route_global.odb route.def eco.def route.spef eco_before.spef eco_after.spef cts.v route.v))

define signoff_level
	signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo "sign-off did not pass: $(1)" >> $(SIGNOFF_FAILED)
	$(2) view_checks || echo "view checks failed: $(1)" >> $(SIGNOFF_FAILED)
endef

signoff_runs:
	$(call signoff_level,$(CONFIG),$(MAKE) --no-print-directory)
	$(call signoff_level,$(GRADE_CONFIG),$(GRADE_MAKE))

signoff_checks:
	$(MAKE) --no-print-directory own_checks_test layout_checks_test || echo "own checks' tests failed" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory own_checks || echo "own checks failed: $(CONFIG)" >> $(SIGNOFF_FAILED)
	$(GRADE_MAKE) own_checks || echo "own checks failed: $(GRADE_CONFIG)" >> $(SIGNOFF_FAILED)

# pictures of the layout
IMAGE_DEF = $(lastword $(wildcard $(BUILD)/place.def $(BUILD)/final.def))
IMAGE_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef fakeram7_256x32.lef)

images:
	@test -n "$(IMAGE_DEF)" || { echo "no placed or final DEF in $(BUILD)"; exit 1; }
	mkdir -p $(BUILD)/images
	printf '%s\n' $(foreach lef,$(IMAGE_LEFS),'read_lef $(lef)') 'read_def $(IMAGE_DEF)' \
	  'save_image -width 1600 $(BUILD)/images/$(DESIGN).png' > $(BUILD)/images/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit $(BUILD)/images/image.tcl \
	  > $(BUILD)/images/image.log 2>&1 < /dev/null || { tail -5 $(BUILD)/images/image.log; exit 1; }
	@ls $(BUILD)/images/*.png

# checks that sign-off does not make
-include checks/checks.mk

# the 1100 MHz grade
include grade/grade.mk

# the protocol models, outside CI
-include model/model.mk

clean:
	rm -rf $(BUILD)
