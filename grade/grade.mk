# the 1100 MHz grade: a full layout of the checkout's RTL with the restart's
# steps in grade/restart_steps.patch and the core clock at 0.909 ns, in the
# outline, pin order and floorplan of 1.0 GHz. this Makefile runs its every
# stage and check on the grade's own build folder.
GRADE := fip_port_1100
GRADE_PERIOD_PS := 909
GRADE_PERIOD_NS := 0.909
GRADE_CONFIG := signoff/$(GRADE).toml
GRADE_BUILD := build/$(GRADE)
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_SDC := constraints/func_1100.sdc

.PHONY: grade_sdc grade_sdc_check grade_sdc_check_test grade_source grade_synth grade_place grade_finish grade_views \
  grade_equivalence grade_equivalence_final grade_build grade_early grade_checks grade_layout_checks_test

# the grade's functional constraints, written from those of 1.0 GHz
grade_sdc:
	python3 grade/sdc.py $(GRADE_PERIOD_PS) $(SDC_FILE) $(GRADE_SDC)

grade_sdc_check:
	@mkdir -p $(GRADE_BUILD)
	python3 grade/sdc.py $(GRADE_PERIOD_PS) $(SDC_FILE) $(GRADE_BUILD)/func.sdc
	@cmp $(GRADE_BUILD)/func.sdc $(GRADE_SDC) || { echo "$(GRADE_SDC) is not written from $(SDC_FILE): run make grade_sdc"; exit 1; }

# the check must fail on a source whose one-period bounds changed, and on a
# committed file that differs from what the source gives
GRADE_SDC_TEST := $(GRADE_BUILD)/sdc_test

grade_sdc_check_test:
	@mkdir -p $(GRADE_SDC_TEST)
	sed 's/^set_max_delay 1000 \(-ignore_clock_latency -from $$reset_inputs\)/set_max_delay 1200 \1/' $(SDC_FILE) \
	  > $(GRADE_SDC_TEST)/bound_changed.sdc
	! python3 grade/sdc.py $(GRADE_PERIOD_PS) $(GRADE_SDC_TEST)/bound_changed.sdc $(GRADE_SDC_TEST)/out.sdc \
	  2> $(GRADE_SDC_TEST)/bound_changed.log
	grep -q "found {'clock': 1, 'bound': 3}" $(GRADE_SDC_TEST)/bound_changed.log
	sed 's/^set_clock_uncertainty -setup 30 /set_clock_uncertainty -setup 25 /' $(SDC_FILE) > $(GRADE_SDC_TEST)/uncertainty_changed.sdc
	! $(MAKE) --no-print-directory grade_sdc_check SDC_FILE=$(GRADE_SDC_TEST)/uncertainty_changed.sdc \
	  > $(GRADE_SDC_TEST)/uncertainty_changed.log 2>&1
	grep -q "is not written from" $(GRADE_SDC_TEST)/uncertainty_changed.log
	@echo "grade_sdc_check_test: both cases fail as expected"

# the grade's copy: the testbench's patches and the grade's restart steps,
# and its design description with the grade's clock
GRADE_COPY := $(GRADE_BUILD)/copy
GRADE_PATCHES := grade/restart_steps.patch
GRADE_SOURCE := $(GRADE_BUILD)/source.json

grade_source: $(GRADE_DESIGN)

$(GRADE_BUILD)/stamps/source: FORCE
	$(call stamp,design.json $(RTL) $(BENCH_FILES) $(BENCH_PATCHES) $(GRADE_PATCHES) eco/source.py grade/design.py,period=$(GRADE_PERIOD_NS) sdc=$(GRADE_SDC))

$(GRADE_DESIGN): $(GRADE_BUILD)/stamps/source
	rm -rf $(GRADE_COPY)
	mkdir -p $(GRADE_COPY)
	cp -r rtl tb design.json $(GRADE_COPY)/
	for patch in $(BENCH_PATCHES) $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_COPY) < $$patch || exit 1; done
	python3 eco/source.py $(GRADE_COPY) $(GRADE_SOURCE)
	python3 grade/design.py $(GRADE_SOURCE) $(GRADE_PERIOD_NS) $(GRADE_SDC) $@

# the ECO round keeps 10 ps of hold, not 5, because sign-off read an input of
# the packet stream 5.4 ps worse than the round did, at -0.01 ps (run t2).
GRADE_FLOW := ECO_HOLD_MARGIN=10

# the stages and checks of this Makefile on the grade's build folder
GRADE_MAKE = $(GRADE_FLOW) $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) CONFIG=$(GRADE_CONFIG) DESIGN_FILE=$(GRADE_DESIGN) \
  SDC_FILE=$(GRADE_SDC) SIGNOFF_REPORT=build/signoff/$(GRADE)/report.json GATE_DESIGN=$(GRADE_DESIGN)

grade_synth: grade_source
	$(GRADE_MAKE) synth

grade_place: grade_source
	$(GRADE_MAKE) place

grade_finish: grade_source
	$(GRADE_MAKE) finish

grade_views: grade_source
	$(GRADE_MAKE) views

grade_equivalence: grade_source
	$(GRADE_MAKE) equivalence

grade_equivalence_final: grade_source
	$(GRADE_MAKE) equivalence_final

# the grade's layout, views and both equivalence proofs in one run of make,
# so that no stage is built twice when they run side by side
grade_build: grade_source
	$(GRADE_MAKE) finish views equivalence equivalence_final

grade_early: grade_source
	$(GRADE_MAKE) early

grade_checks: grade_source
	$(GRADE_MAKE) own_checks view_checks

grade_layout_checks_test: grade_source
	$(GRADE_MAKE) layout_checks_test

# steps of make test
test_grade_sdc_check: grade_sdc_check grade_sdc_check_test
