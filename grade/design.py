"""Write the design description of a speed grade.

Usage: design.py SOURCE PERIOD_NS SDC OUT [RUN]

SOURCE is the description of the grade's patched copy (release 1.4's
function with the grade's restart steps). The grade takes it with the core
clock's period and target at PERIOD_NS and its own functional constraints
SDC. sign-off adds the first clock's period to every bench run as
+period_ns, so the bench runs at the grade's clock. A RUN given last (its plusargs) is left out of the bench
runs, for the mutants and coverage of the other runs.
"""
import json
import sys

source, period, sdc, out = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]
left_out = sys.argv[5:]
with open(source) as stream:
    design = json.load(stream)

clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(clocks) != 1 or design["clocks"][0]["port"] != "core_clk":
    sys.exit("design.py: core_clk must be the first clock, and only once")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period
design["flow"]["sdc"] = [sdc]
runs = design["bench"]["plusargs"]
for run in left_out:
    if run not in runs:
        sys.exit(f"design.py: no bench run {run}")
    runs.remove(run)
with open(out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
