#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

LIBRARY_FOLDER = "platforms/asap7/lib/NLDM"
CELL_LIBRARY = "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
MACRO_LIBRARIES = ["fakeram7_256x256.lib", "fakeram7_256x32.lib"]

# the SRAM pin that starts an access
ACCESS_PINS = {"fakeram7_256x256": "ce_in", "fakeram7_256x32": "ce_in"}

# generic flip-flops on a rising edge without a set, clear or reset, whose
# next state under a gate is a plain choice between D and Q
FLOPS = {"$_DFF_P_", "$_DFFE_PP_", "$_DFFE_PN_"}
FLOP_SUFFIX = re.compile(r"\$_DFFE?_P[PN]?_$")

MAX_RUNS = 40


def fail(message):
    print("FAIL  " + message)
    return 1


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def tail(log, lines=20):
    with open(log) as handle:
        return "".join(handle.readlines()[-lines:])


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if top not in modules:
            raise ValueError("no module " + top + " in " + path)
        module = modules[top]
        self.top = top
        self.ports = module["ports"]
        self.cells = module["cells"]
        bits = [bit for cell in self.cells.values() for pin in cell["connections"].values() for bit in pin]
        bits += [bit for port in self.ports.values() for bit in port["bits"]]
        self.next_net = max(bit for bit in bits if isinstance(bit, int))
        self.readers = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "output":
                    continue
                for bit in bits:
                    if isinstance(bit, int):
                        self.readers.setdefault(bit, []).append((name, pin))
        for name, port in self.ports.items():
            if port["direction"] != "input":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.readers.setdefault(bit, []).append(("port " + name, None))

    def port_bits(self, name):
        port = self.ports.get(name)
        return port["bits"] if port else []

    def new_net(self):
        self.next_net += 1
        return self.next_net


def signal(bit):
    if isinstance(bit, int):
        return "n%d" % bit
    return "1'b" + bit


def connection(bits):
    if len(bits) == 1:
        return signal(bits[0])
    return "{ " + ", ".join(signal(bit) for bit in reversed(bits)) + " }"


def escaped(name):
    return "\\" + name + " "


def find_gates(netlist, test_enable):
    test_bits = netlist.port_bits(test_enable)
    gates = {}
    for name, cell in netlist.cells.items():
        if not cell["type"].startswith("ICG"):
            continue
        gate = name.rsplit(".", 1)[0] if "." in name else name
        connections = cell["connections"]
        entry = {"cell": name, "clock": connections["CLK"][0], "enable": connections["ENA"][0],
                 "test": connections["SE"][0], "flops": [], "macros": [], "problems": []}
        if entry["test"] not in test_bits and entry["test"] != "0":
            entry["problems"].append("test enable is not " + test_enable)
        for reader, pin in netlist.readers.get(connections["GCLK"][0], []):
            kind = netlist.cells[reader]["type"] if reader in netlist.cells else reader
            if kind in FLOPS and pin == "C":
                entry["flops"].append(reader)
            elif kind in ACCESS_PINS and pin == "clk":
                entry["macros"].append(reader)
            else:
                entry["problems"].append("gated clock reaches %s pin %s of %s" % (kind, pin, reader))
        if not netlist.readers.get(connections["GCLK"][0]):
            entry["problems"].append("gated clock reaches nothing")
            entry["unread"] = True
        gates[gate] = entry
    return gates


def write_netlist(netlist, gates, path, gated, neutral):
    # gated: each gate becomes a choice between D and Q on the data input of
    # its flip-flops (and an AND on the access pin of its SRAMs); neutral
    # cells get that choice on both sides, so they are not compared
    connections = {name: dict(cell["connections"]) for name, cell in netlist.cells.items()}
    added = []
    for gate, entry in sorted(gates.items()):
        # an unread gate would be a register without partner
        if entry.get("unread"):
            del connections[entry["cell"]]
        if entry["problems"]:
            continue
        del connections[entry["cell"]]
        enable = netlist.new_net()
        added.append(("$_OR_", "gate_enable." + gate, {"A": [entry["enable"]], "B": [entry["test"]], "Y": [enable]}))
        for flop in entry["flops"]:
            pins = connections[flop]
            pins["C"] = [entry["clock"]]
            if gated or flop in neutral:
                data = netlist.new_net()
                added.append(("$_MUX_", "gate_hold." + flop, {"A": pins["Q"], "B": pins["D"], "S": [enable], "Y": [data]}))
                pins["D"] = [data]
        for macro in entry["macros"]:
            pins = connections[macro]
            pins["clk"] = [entry["clock"]]
            if gated or macro in neutral:
                access = ACCESS_PINS[netlist.cells[macro]["type"]]
                enabled = netlist.new_net()
                added.append(("$_AND_", "gate_access." + macro, {"A": pins[access], "B": [enable], "Y": [enabled]}))
                pins[access] = [enabled]

    nets = set()
    for pins in connections.values():
        nets.update(bit for bits in pins.values() for bit in bits if isinstance(bit, int))
    for _, _, pins in added:
        nets.update(bit for bits in pins.values() for bit in bits if isinstance(bit, int))
    for port in netlist.ports.values():
        nets.update(bit for bit in port["bits"] if isinstance(bit, int))

    with open(path, "w") as handle:
        handle.write("// generated by tools/gate_enables.py\n")
        handle.write("module %s(%s);\n" % (netlist.top, ", ".join(netlist.ports)))
        for name, port in netlist.ports.items():
            width = len(port["bits"])
            handle.write("  %s %s%s;\n" % (port["direction"], "[%d:0] " % (width - 1) if width > 1 else "", name))
        for bit in sorted(nets):
            handle.write("  wire n%d;\n" % bit)
        for name, port in netlist.ports.items():
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                pin = name + ("[%d]" % index if width > 1 else "")
                if port["direction"] == "input":
                    if isinstance(bit, int):
                        handle.write("  assign n%d = %s;\n" % (bit, pin))
                else:
                    handle.write("  assign %s = %s;\n" % (pin, signal(bit)))
        cells = [(netlist.cells[name]["type"], name, pins) for name, pins in connections.items()] + added
        for kind, name, pins in cells:
            kind = escaped(kind) if kind.startswith("$") else kind
            text = ", ".join(".%s(%s)" % (pin, connection(bits)) for pin, bits in pins.items())
            handle.write("  %s %s(%s);\n" % (kind, escaped(name), text))
        handle.write("endmodule\n")


def write_job(folder, design, libraries, test_enable, wall):
    quoted = lambda names: "[" + ", ".join("'" + name + "'" for name in names) + "]"
    job = [
        ("input_paths", "['in/open.v', 'in/gated.v']"),
        ("verilog_design1_top", "'" + design["top"] + "'"),
        ("verilog_design2_top", "'" + design["top"] + "'"),
        ("liberty_files", quoted(libraries)),
        ("registers", "paired"),
        ("fine_cells", "both"),
        ("golden_x", "free"),
        ("clock", quoted(clock["port"] for clock in design["clocks"])),
        ("control_rule", "off"),
        ("constants", "{%s: 0}" % test_enable),
        ("search", "points"),
        ("threads", "4"),
        ("budget_wall_s", str(wall)),
        ("report_json", "'report.json'"),
        ("log_file", "'eqcheck.log'"),
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        for key, value in job:
            handle.write(key + ": " + value + "\n")


def point_owner(point, owners):
    # flip-flops are compared as CELL:pin, SRAM pins as CELL.pin
    if ":" in point:
        cell = point.rsplit(":", 1)[0]
        return cell if cell in owners else None
    for cell in owners:
        if point.startswith(cell + "."):
            return cell
    return None


def register_name(cell):
    return FLOP_SUFFIX.sub("", cell)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("folder")
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--test-enable", default="scan_en")
    parser.add_argument("--wall", type=int, default=600)
    args = parser.parse_args()
    start = time.time()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        return fail("input: cannot read %s (%s)" % (args.design, error))
    for source in design["files"]:
        if not os.path.isfile(source):
            return fail("input: cannot read " + source)

    # eqcheck refuses links and inputs in its own folder
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for name in os.listdir(folder):
        if re.fullmatch(r"(run\d+\.log|report\d+\.json|report\.json|gates\.tsv|eqcheck\.log)", name):
            os.remove(os.path.join(folder, name))
    library_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), LIBRARY_FOLDER)
    cell_library = os.path.join(library_folder, CELL_LIBRARY)
    macro_libraries = [os.path.join(library_folder, name) for name in MACRO_LIBRARIES]

    # generic gates of the RTL, then the same as JSON
    dump = os.path.join(inputs, "design.gates.v")
    command = ["gatesyn", os.path.join(os.path.dirname(os.path.abspath(__file__)), "gate_enables.tcl"),
               dump, design["top"], " ".join(args.parameter), " ".join(design.get("inc", []))] + design["files"]
    if run(command, os.path.join(folder, "gatesyn.log")) != 0 or not os.path.isfile(dump):
        print(tail(os.path.join(folder, "gatesyn.log")), end="")
        return fail("input: synthesis could not read the design of " + args.design)
    command = ["gatesyn", "json", "--generic", "--threads", "4", "--lib", cell_library, "--top", design["top"],
               "-o", os.path.join(folder, "netlist.json"), dump]
    for library in macro_libraries:
        command += ["--macro-lib", library]
    if run(command, os.path.join(folder, "json.log")) != 0:
        print(tail(os.path.join(folder, "json.log")), end="")
        return fail("input: synthesis could not write the gates as JSON")

    try:
        netlist = Netlist(os.path.join(folder, "netlist.json"), design["top"])
    except (OSError, ValueError, KeyError) as error:
        return fail("input: cannot read the gates as JSON (%s)" % error)
    gates = find_gates(netlist, args.test_enable)
    owners = {}
    for gate, entry in gates.items():
        for cell in entry["flops"] + entry["macros"]:
            owners[cell] = gate

    write_job(folder, design, [cell_library] + macro_libraries, args.test_enable, args.wall)
    neutral = set()
    changes = set()
    runs = 0
    while True:
        runs += 1
        if runs > MAX_RUNS:
            return fail("proof: still finding differences after %d runs" % MAX_RUNS)
        write_netlist(netlist, gates, os.path.join(inputs, "open.v"), False, neutral)
        write_netlist(netlist, gates, os.path.join(inputs, "gated.v"), True, neutral)
        log = os.path.join(folder, "run%d.log" % runs)
        status = run(["eqcheck", "--config", "job.yaml"], log, cwd=folder)
        try:
            with open(os.path.join(folder, "report.json")) as handle:
                report = json.load(handle)
            os.replace(os.path.join(folder, "report.json"), os.path.join(folder, "report%d.json" % runs))
        except (OSError, ValueError):
            print(tail(log), end="")
            return fail("proof: run %d wrote no readable report (exit %d)" % (runs, status))

        if status == 0 and report.get("verdict") == "EQUIVALENT":
            break
        reasons = report.get("reasons", [])
        if status != 2 or [reason.get("code") for reason in reasons] != ["points-left"]:
            return fail("proof: run %d ended %s (exit %d): %s" % (runs, report.get("verdict"), status, report.get("why")))
        reason = reasons[0]
        counts = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", reason.get("detail", ""))
        if not counts:
            return fail("proof: run %d: cannot parse '%s'" % (runs, reason.get("detail")))
        if int(counts.group(2)) != 0:
            return fail("proof: run %d left %s compare points undecided" % (runs, counts.group(2)))
        found = set()
        for item in reason.get("objects", []):
            kind, _, point = item.partition(" ")
            owner = point_owner(point, owners)
            if kind != "differs" or owner is None:
                return fail("proof: run %d: unexpected point '%s'" % (runs, item))
            found.add(owner)
        if not found - neutral:
            return fail("proof: run %d listed no new difference" % runs)
        changes |= found
        neutral |= found

    # the last run must be the strict claim with every register paired
    registers = report.get("registers", {})
    if report.get("mode", {}).get("strictness") != "strict" or registers.get("unpaired") != [0, 0]:
        return fail("proof: run %d is not a register by register claim: %s" % (runs, report.get("claim")))

    proved = 0
    with open(os.path.join(folder, "gates.tsv"), "w") as handle:
        handle.write("# generated by tools/gate_enables.py from %s\n" % args.design)
        for gate, entry in sorted(gates.items()):
            problems = "; ".join(entry["problems"]) or "-"
            macros = ",".join(sorted(entry["macros"])) or "-"
            handle.write("gate\t%s\t%d\t%s\t%s\n" % (gate, len(entry["flops"]), macros, problems))
            for cell in sorted(entry["flops"]):
                if cell in changes:
                    handle.write("changes\t%s\t%s\n" % (gate, register_name(cell)))
                elif not entry["problems"]:
                    proved += 1
            for cell in sorted(entry["macros"]):
                if cell in changes:
                    handle.write("access\t%s\t%s\n" % (gate, cell))
        handle.write("proof\t%d\t%d\t%.0f\n" % (runs, proved, time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
