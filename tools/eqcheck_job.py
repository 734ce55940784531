#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

LIBRARY_GROUPS = [
    "SEQ_{vt}_SS_nldm_220123.lib",
    "INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "AO_{vt}_SS_nldm_211120.lib.gz",
    "OA_{vt}_SS_nldm_211120.lib.gz",
]
MACROS = ["fakeram7_256x256", "fakeram7_256x32"]
SCAN_OUTPUTS = ["scan_out"]


def libraries():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = [os.path.join(folder, "asap7sc7p5t_" + group.format(vt=vt))
             for vt in ("RVT", "LVT", "SLVT") for group in LIBRARY_GROUPS]
    return files + [os.path.join(folder, macro + ".lib") for macro in MACROS]


def without_ports(text, ports):
    header, body = text.split(");", 1)
    for port in ports:
        header = re.sub(r",\s*" + port + r"\b", "", header)
        body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?" + port + r"\s*;",
                      lambda match: "wire " + (match.group(1) or "") + port + ";", body, count=1)
    return header + ");" + body


def map_registers(ladder, netlist, registers):
    # a spare flip-flop that took over an RTL register keeps its own name, so
    # the caller names it and it replaces the synthesized instance in the hints
    with open(ladder) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle]
    registered = [row for row in rows if len(row) == 6 and not row[0].startswith("#")]
    for mapping in registers:
        instance, _, source = mapping.partition("=")
        if not instance or not source:
            sys.exit("--register takes INSTANCE=REGISTER, not " + mapping)
        found = [row for row in registered if row[0] == source and row[1] == "kept"]
        if len(found) != 1:
            sys.exit("register " + source + " is not kept in " + ladder)
        row = found[0]
        # a register whose reset value changed keeps its old name, which the
        # synthesis suffix follows, so a name given without it takes the one
        # instance that starts with it
        if not re.search(r"^\s*\S+\s+\\?" + re.escape(instance) + r"\s*\(", netlist, re.M):
            named = re.findall(r"^\s*\S+\s+\\?(" + re.escape(instance) + r"\$\S*)\s*\(", netlist, re.M)
            if len(named) != 1:
                sys.exit("instance " + instance + " is not in the netlist, nor one instance " + instance + "$...")
            instance = named[0]
        if any(other[2] == instance for other in registered if other is not row):
            sys.exit("instance " + instance + " already stands for another register in " + ladder)
        cell = re.search(r"^\s*\S+\s+\\?" + re.escape(instance) + r"\s*\(([^;]*)\);", netlist, re.M)
        if not cell or not re.search(r"\." + row[3] + r"\s*\(\s*[^\s)]", cell.group(1)):
            sys.exit("instance " + instance + " has no connected pin " + row[3] + " in the netlist")
        print("register " + source + " on " + instance + " (" + row[2] + " in the hints)")
        row[2] = instance
    with open(ladder, "w") as handle:
        handle.writelines("\t".join(row) + "\n" for row in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("stages")
    parser.add_argument("folder")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--register", action="append", default=[], metavar="INSTANCE=REGISTER")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    # eqcheck refuses links and inputs in its own folder
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)

    # reference from the RTL, scan outputs left out
    command = ["gatesyn", "ref", "--top", top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.found")]
    for library in libraries():
        command += ["--lib", library]
    for parameter in args.parameter:
        command += ["-G", parameter]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    command += design["files"]
    subprocess.run(command, check=True)

    # an x, an undriven net or a full case of the RTL may take any value
    with open(os.path.join(inputs, "ref.found")) as handle:
        kinds = {line.split(None, 1)[0] for line in handle if line.strip()}
    loose = kinds & {"x", "undriven", "full_case", "parallel_case"}

    with open(args.netlist) as handle:
        netlist = handle.read()
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(without_ports(netlist, SCAN_OUTPUTS))
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))
    if args.register:
        map_registers(os.path.join(inputs, "stages", "ladder.txt"), netlist, args.register)

    quoted = lambda names: "[" + ", ".join("'" + name + "'" for name in names) + "]"
    job = [
        ("input_paths", "\n  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']"),
        ("verilog_design1_top", "'" + top + "'"),
        ("verilog_design2_top", "'" + top + "'"),
        ("liberty_files", quoted(libraries())),
        ("mode", "replace"),
        ("golden_x", "dont_care" if loose else "free"),
        ("coarse_cells", "true"),
        ("clock", quoted(clocks)),
        ("control_rule", "off"),
        ("constants", "{scan_en: 0}"),
        ("ignored_cells", quoted(["TAPCELL*", "FILLER*", "DECAP*"])),
        ("hints", quoted(["in/stages"])),
        ("threads", "4"),
        ("budget_wall_s", str(args.wall)),
        ("report_json", "'report.json'"),
        ("log_file", "'eqcheck.log'"),
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        for key, value in job:
            handle.write(key + ": " + value + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
