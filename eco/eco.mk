# release 1.2: a metal-only change on release 1.1's final layout. the RTL and
# testbench changes are patches applied to a copy, and the copy is
# synthesized as the reference netlist of the change.
ECO := fip_port_eco1
ECO_CONFIG := signoff/$(ECO).toml
ECO_BUILD := build/$(ECO)
ECO_COPY := $(ECO_BUILD)/copy
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: eco_source

eco_source: $(ECO_DESIGN)

$(ECO_BUILD)/stamps/source: FORCE
	$(call stamp,design.json $(RTL) $(ECO_BENCH_FILES) $(ECO_PATCHES) eco/source.py,)

$(ECO_DESIGN): $(ECO_BUILD)/stamps/source
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb design.json $(ECO_COPY)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_COPY) < $$patch || exit 1; done
	python3 eco/source.py $(ECO_COPY) $@

# the patched copy's RTL files, read when the recipe runs, since the copy is
# written by an earlier step of the same make run
eco_rtl = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# synthesis of the patched copy, the reference netlist of the change
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v

.PHONY: eco_synth

eco_synth: $(ECO_SYNTH_NETLIST)

$(ECO_BUILD)/stamps/synth: $(ECO_DESIGN) FORCE
	$(call stamp,$(ECO_DESIGN) $(eco_rtl) constraints/func.sdc $(TOOL_FILES),depth=$(ELASTIC_DEPTH))

$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/stamps/synth
	rm -rf $(ECO_BUILD)/synth
	mkdir -p $(ECO_BUILD)/synth
	$(SYNTH) $(SYNTH_SCRIPT) $(ECO_BUILD)/synth $(ELASTIC_DEPTH) constraints/func.sdc $(eco_rtl) > $(ECO_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	cat $(ECO_BUILD)/synth/figures.txt

# the change on release 1.1's final layout: connections onto the spares, then
# a routing session for the changed nets with every other wire held, then the
# new wires spliced into the edited layout, then the GDS
ECO_LAYOUT_FILES := eco/auto_down.tcl eco/route.tcl eco/splice.py eco/finish.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/stream.py tools/tools.mk
ECO_ENV := ECO_START=$(BUILD)/final.odb ECO_RESULTS=$(ECO_BUILD)

.PHONY: eco_layout eco_views eco_checks

eco_layout: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/stamps/layout: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.odb $(ECO_LAYOUT_FILES),)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/stamps/layout
	rm -rf $(ECO_BUILD)/reports $(ECO_BUILD)/views $(ECO_BUILD)/checks $(ECO_BUILD)/final.* $(ECO_BUILD)/eco_*
	mkdir -p $(ECO_BUILD)/reports
	$(ECO_ENV) $(PNR) eco/auto_down.tcl > $(ECO_BUILD)/eco_edit.log 2>&1 || { tail -20 $(ECO_BUILD)/eco_edit.log; exit 1; }
	$(ECO_ENV) $(PNR) eco/route.tcl > $(ECO_BUILD)/eco_route.log 2>&1 || { tail -20 $(ECO_BUILD)/eco_route.log; exit 1; }
	python3 eco/splice.py $(ECO_BUILD)/eco_edit.def $(ECO_BUILD)/eco_routed.def $(ECO_BUILD)/reports/eco_nets.rpt $(ECO_BUILD)/final.def
	$(ECO_ENV) $(PNR) eco/finish.tcl > $(ECO_BUILD)/eco_finish.log 2>&1 || { tail -20 $(ECO_BUILD)/eco_finish.log; exit 1; }
	@grep -h '^eco:' $(ECO_BUILD)/eco_edit.log $(ECO_BUILD)/eco_route.log

# the hand-off views and the own checks of the change, run by this Makefile
# on the change's build folder
ECO_CHECKS_MAKE = $(MAKE) --no-print-directory CHECKS_ONLY=1 BUILD=$(ECO_BUILD) CONFIG=$(ECO_CONFIG) \
  SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) SIGNOFF_REPORT=build/signoff/$(ECO)/report.json GATE_DESIGN=$(ECO_DESIGN) \
  RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')"

eco_views: $(ECO_BUILD)/final.odb
	$(ECO_CHECKS_MAKE) views

eco_checks: $(ECO_BUILD)/final.odb $(ECO_SYNTH_NETLIST)
	$(ECO_CHECKS_MAKE) own_checks view_checks
