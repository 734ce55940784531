FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# synthesis, threads set in the script
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# placement and routing
PNR := laypnr -exit -no_init -no_splash -threads 4

# simulation
SIM := poppy sim --threads 4 --build-threads 4

# equivalence, run from the job's own folder
EQUIV := eqcheck --config
EQUIV_JOB := python3 tools/eqcheck_job.py

# the router's timer, set to time the inputs of a gate one by one as sign-off
# does, while it writes the timing models
export VIEW_MODEL_HOOK := tools/view_model_hook.tcl

# the router's hold repair, held to the ends that miss the margin
export HOLD_REPAIR_HOOK := tools/hold_repair_hook.tcl

TOOL_FILES := tools/tools.mk tools/synth.tcl tools/eqcheck_job.py
