# changes on a released layout, made in the metal and via masks alone. the
# RTL and testbench changes are patches applied to a copy of the checkout,
# and the copy is synthesized as the reference netlist of the change.
#   release 1.2 (eco_*): AUTO_DOWN, on release 1.1's final layout
#   release 1.4 (eco2_*): the restart's wait for lock, on release 1.2's
#   release 1.5 (fip_port_eco3_*, fip_port_1100_eco1_*): the restart's start
#   and LOSS_TIMEOUT, on release 1.4's layouts of both grades
ECO_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ECO_LAYOUT_SCRIPTS := eco/route.tcl eco/splice.py eco/finish.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/stream.py tools/tools.mk

# $(1) prefix of the targets and variables, $(2) name of the change,
# $(3) patches in the order applied, $(4) layout it starts from,
# $(5) script that edits that layout, $(6) spare flip-flops that hold RTL
# registers, as INSTANCE=REGISTER. a grade's change sets $(1)_BASE, the
# patched copy that it starts from, $(1)_SDC and $(1)_PERIOD before the call.
define eco_change
$(1)_NAME := $(2)
$(1)_BASE ?= .
$(1)_SDC ?= constraints/func.sdc
$(1)_CONFIG := signoff/$(2).toml
$(1)_BUILD := build/$(2)
$(1)_COPY := build/$(2)/copy
$(1)_DESIGN := build/$(2)/design.json
$(1)_SYNTH_NETLIST := build/$(2)/synth/$$(DESIGN).v
$(1)_START := $(4)

.PHONY: $(2)_source $(2)_synth $(2)_layout $(2)_views $(2)_checks $(2)_equivalence

$$($(1)_BUILD)/stamps/source: $$(if $$(filter-out .,$$($(1)_BASE)),$$($(1)_BASE_DESIGN)) FORCE
	$$(call stamp,design.json $$(RTL) $$(ECO_BENCH_FILES) $(3) eco/source.py grade/design.py $$($(1)_BASE_DESIGN),base=$$($(1)_BASE) period=$$($(1)_PERIOD) sdc=$$($(1)_SDC))

$$($(1)_DESIGN): $$($(1)_BUILD)/stamps/source
	rm -rf $$($(1)_COPY)
	mkdir -p $$($(1)_COPY)
	cp -r $$(addprefix $$($(1)_BASE)/,rtl tb design.json) $$($(1)_COPY)/
	for patch in $(3); do patch -s -p1 -d $$($(1)_COPY) < $$$$patch || exit 1; done
	python3 eco/source.py $$($(1)_COPY) $$@
	$$(if $$($(1)_PERIOD),mv $$@ $$($(1)_BUILD)/source.json && python3 grade/design.py $$($(1)_BUILD)/source.json $$($(1)_PERIOD) $$($(1)_SDC) $$@)

# the patched copy's RTL files, read when the recipe runs, since the copy is
# written by an earlier step of the same make run
$(1)_RTL = $$$$(python3 -c 'import json; print(" ".join(json.load(open("$$($(1)_DESIGN)"))["files"]))')

$$($(1)_BUILD)/stamps/synth: $$($(1)_DESIGN) FORCE
	$$(call stamp,$$($(1)_DESIGN) $$($(1)_RTL) $$($(1)_SDC) $$(TOOL_FILES),depth=$$(ELASTIC_DEPTH))

$$($(1)_SYNTH_NETLIST): $$($(1)_BUILD)/stamps/synth
	rm -rf $$($(1)_BUILD)/synth
	mkdir -p $$($(1)_BUILD)/synth
	$$(SYNTH) $$(SYNTH_SCRIPT) $$($(1)_BUILD)/synth $$(ELASTIC_DEPTH) $$($(1)_SDC) $$($(1)_RTL) \
	  > $$($(1)_BUILD)/synth/synth.log 2>&1 || { tail -20 $$($(1)_BUILD)/synth/synth.log; exit 1; }
	cat $$($(1)_BUILD)/synth/figures.txt

# the edit, then a routing session for the changed nets with every other
# wire held, then the new wires spliced into the edited layout, then the GDS
$$($(1)_BUILD)/stamps/layout: $(4) FORCE
	$$(call stamp,$(4) $(5) $$(ECO_LAYOUT_SCRIPTS),)

$$($(1)_BUILD)/final.odb: $$($(1)_BUILD)/stamps/layout
	rm -rf $$($(1)_BUILD)/reports $$($(1)_BUILD)/views $$($(1)_BUILD)/checks $$($(1)_BUILD)/final.* $$($(1)_BUILD)/eco_*
	mkdir -p $$($(1)_BUILD)/reports
	ECO_START=$(4) ECO_RESULTS=$$($(1)_BUILD) ECO_REGISTERS="$(6)" $$(PNR) $(5) > $$($(1)_BUILD)/eco_edit.log 2>&1 \
	  || { tail -20 $$($(1)_BUILD)/eco_edit.log; exit 1; }
	ECO_RESULTS=$$($(1)_BUILD) $$(PNR) eco/route.tcl > $$($(1)_BUILD)/eco_route.log 2>&1 \
	  || { tail -20 $$($(1)_BUILD)/eco_route.log; exit 1; }
	python3 eco/splice.py $$($(1)_BUILD)/eco_edit.def $$($(1)_BUILD)/eco_routed.def $$($(1)_BUILD)/reports/eco_nets.rpt \
	  $$($(1)_BUILD)/final.def
	ECO_RESULTS=$$($(1)_BUILD) $$(PNR) eco/finish.tcl > $$($(1)_BUILD)/eco_finish.log 2>&1 \
	  || { tail -20 $$($(1)_BUILD)/eco_finish.log; exit 1; }
	@grep -h '^eco:' $$($(1)_BUILD)/eco_edit.log $$($(1)_BUILD)/eco_route.log

# the hand-off views and the own checks, run by this Makefile on the
# change's build folder
$(1)_CHECKS_MAKE = $$(MAKE) --no-print-directory CHECKS_ONLY=1 BUILD=$$($(1)_BUILD) CONFIG=$$($(1)_CONFIG) \
  SYNTH_NETLIST=$$($(1)_SYNTH_NETLIST) SIGNOFF_REPORT=build/signoff/$(2)/report.json GATE_DESIGN=$$($(1)_DESIGN) \
  SDC_FILE=$$($(1)_SDC) RTL="$$($(1)_RTL)"

# equivalence of the final netlist with the patched RTL. a spare flip-flop
# keeps its own name, so the job is told which RTL register each one holds
$$($(1)_BUILD)/stamps/equivalence_final: $$($(1)_BUILD)/final.odb $$($(1)_SYNTH_NETLIST) FORCE
	$$(call stamp,$$($(1)_BUILD)/final.v $$($(1)_BUILD)/synth/stages/ladder.txt $$($(1)_DESIGN) $$($(1)_RTL) $$(TOOL_FILES),registers=$(6))

$$($(1)_BUILD)/equivalence_final/passed: $$($(1)_BUILD)/stamps/equivalence_final
	rm -rf $$($(1)_BUILD)/equivalence_final
	mkdir -p $$($(1)_BUILD)/equivalence_final
	$$(EQUIV_JOB) $$($(1)_BUILD)/final.v $$($(1)_BUILD)/synth/stages $$($(1)_BUILD)/equivalence_final --design $$($(1)_DESIGN) \
	  --parameter ELASTIC_DEPTH=$$(ELASTIC_DEPTH) $(foreach register,$(6),--register '$(register)') \
	  > $$($(1)_BUILD)/equivalence_final/job.log 2>&1 || { tail -20 $$($(1)_BUILD)/equivalence_final/job.log; exit 1; }
	cd $$$$(realpath $$($(1)_BUILD)/equivalence_final) && $$(EQUIV) job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	tail -1 $$($(1)_BUILD)/equivalence_final/run.log
	touch $$@

$(2)_equivalence: $$($(1)_BUILD)/equivalence_final/passed

$(2)_source: $$($(1)_DESIGN)

$(2)_synth: $$($(1)_SYNTH_NETLIST)

$(2)_layout: $$($(1)_BUILD)/final.odb

$(2)_views: $$($(1)_BUILD)/final.odb
	$$($(1)_CHECKS_MAKE) views

$(2)_checks: $$($(1)_BUILD)/final.odb $$($(1)_SYNTH_NETLIST)
	$$($(1)_CHECKS_MAKE) own_checks view_checks
endef

ECO1_PATCHES := eco/auto_down_rtl.patch eco/auto_down_tb.patch
ECO2_PATCHES := $(ECO1_PATCHES) eco/restart_lock_rtl.patch eco/restart_lock_tb.patch
SOURCE_PATCHES := eco/restart_source_rtl.patch eco/restart_source_tb.patch
ECO3_PATCHES := $(ECO2_PATCHES) $(SOURCE_PATCHES)

# the spares that the edit scripts take for the new registers, as their logs
# report them. the job refuses a name that holds no such register.
ECO1_REGISTERS := spare_sdfh_63=u_registers.auto_down
ECO2_REGISTERS := $(ECO1_REGISTERS) spare_sdfh_33=u_restart.steps_done
# the two bits of LOSS_TIMEOUT whose reset value changed keep their names
LOSS_REGISTERS := u_registers.loss_timeout[11]=u_registers.loss_timeout[11] \
  u_registers.loss_timeout[12]=u_registers.loss_timeout[12]
ECO3_REGISTERS := $(ECO2_REGISTERS) spare_sdfh_44=u_tx_reset_core_sync.g_sync.stage[2] \
  u_tx_reset_core_sync.g_sync.stage[2]=u_restart.tx_enable spare_sdfh_57=u_restart.started \
  spare_sdfh_36=u_restart.steps_held spare_sdfh_45=u_registers.source_written $(LOSS_REGISTERS)
GRADE_ECO_REGISTERS := spare_sdfh_45=u_tx_reset_core_sync.g_sync.stage[2] \
  u_tx_reset_core_sync.g_sync.stage[2]=u_restart.tx_enable spare_sdfh_4=u_restart.started \
  spare_sdfh_57=u_restart.steps_held spare_sdfh_50=u_registers.source_written $(LOSS_REGISTERS)

$(eval $(call eco_change,ECO,fip_port_eco1,$(ECO1_PATCHES),$(BUILD)/final.odb,eco/auto_down.tcl,$(ECO1_REGISTERS)))
$(eval $(call eco_change,ECO2,fip_port_eco2,$(ECO2_PATCHES),$(ECO_BUILD)/final.odb,eco/restart_lock.tcl,$(ECO2_REGISTERS)))
$(eval $(call eco_change,ECO3,fip_port_eco3,$(ECO3_PATCHES),$(ECO2_BUILD)/final.odb,eco/restart_source.tcl,$(ECO3_REGISTERS)))

# the grade's change starts from the grade's patched copy, with its clock
GRADE_ECO_BASE := build/fip_port_1100/copy
GRADE_ECO_BASE_DESIGN := build/fip_port_1100/design.json
GRADE_ECO_SDC := constraints/func_1100.sdc
GRADE_ECO_PERIOD := 0.909
$(eval $(call eco_change,GRADE_ECO,fip_port_1100_eco1,$(SOURCE_PATCHES),build/fip_port_1100/final.odb,eco/restart_source.tcl,$(GRADE_ECO_REGISTERS)))

# the targets of release 1.2 keep their names
.PHONY: eco_source eco_synth eco_layout eco_views eco_checks eco_equivalence eco2_equivalence

eco_source: fip_port_eco1_source

eco_synth: fip_port_eco1_synth

eco_layout: fip_port_eco1_layout

eco_views: fip_port_eco1_views

eco_checks: fip_port_eco1_checks

eco_equivalence: fip_port_eco1_equivalence

eco2_equivalence: fip_port_eco2_equivalence
