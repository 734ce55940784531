#!/usr/bin/env python3
import argparse
import json
import re
import sys


def pattern(text):
    return re.compile("".join("[^.]*" if char == "*" else re.escape(char) for char in text) + r"(\[\d+\])?")


def read_list(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in ("load", "derived"):
                raise ValueError("%s line %d: expected 'load GATE' or 'derived REGISTER'" % (path, number))
            entries.append({"line": number, "kind": words[0], "text": words[1], "match": pattern(words[1]), "used": 0})
    return entries


def read_result(path):
    gates = {}
    proof = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "gate" and len(fields) == 5:
                gates[fields[1]] = {"registers": int(fields[2]), "changes": [], "access": [],
                                    "macros": [] if fields[3] == "-" else fields[3].split(","),
                                    "problem": None if fields[4] == "-" else fields[4]}
            elif fields[0] in ("changes", "access") and len(fields) == 3 and fields[1] in gates:
                gates[fields[1]][fields[0]].append(fields[2])
            elif fields[0] == "proof" and len(fields) == 4:
                proof = [int(field) for field in fields[1:]]
            else:
                raise ValueError("%s line %d: cannot parse '%s'" % (path, number, line.strip()))
    if proof is None:
        raise ValueError(path + ": no proof line, the result is incomplete")
    return gates, proof


def instantiations(design, module):
    found = []
    expression = re.compile(r"\b" + module + r"\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(")
    for source in design["files"]:
        with open(source) as handle:
            found += [(source, name) for name in expression.findall(handle.read())]
    return found


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def short_names(registers, scope):
    words = {}
    for register in registers:
        name = register[len(scope):] if register.startswith(scope) else register
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        word, index = (match.group(1), int(match.group(2))) if match else (name, None)
        words.setdefault(word, []).append(index)
    parts = []
    for word, indexes in words.items():
        if indexes == [None]:
            parts.append(word)
        elif None not in indexes and max(indexes) - min(indexes) + 1 == len(indexes) == len(set(indexes)):
            parts.append("%s[%d:%d]" % (word, max(indexes), min(indexes)))
        else:
            parts.append("%s (%d bits)" % (word, len(indexes)))
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("result")
    parser.add_argument("listed")
    parser.add_argument("design")
    parser.add_argument("--module", default="fip_clock_gate")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        entries = read_list(args.listed)
        gates, proof = read_result(args.result)
        sources = instantiations(design, args.module)
    except (OSError, ValueError, KeyError) as error:
        print("FAIL  input: cannot read: %s" % error)
        return 1

    rows = []
    failures = []
    totals = {verdict: [0, 0] for verdict in ("pass", "load", "macro")}
    derived_total = 0
    for gate, entry in sorted(gates.items(), key=lambda item: natural(item[0])):
        scope = gate.rsplit(".", 1)[0] + "." if "." in gate else ""
        registers = entry["registers"]
        derived = []
        for register in entry["changes"]:
            for listed in entries:
                if listed["kind"] == "derived" and listed["match"].fullmatch(register):
                    listed["used"] += 1
                    derived.append(register)
                    break
        changed = [register for register in entry["changes"] if register not in derived]
        loads = [listed for listed in entries if listed["kind"] == "load" and listed["match"].fullmatch(gate)]
        for listed in loads:
            listed["used"] += 1

        notes = []
        verdict = "pass"
        if entry["problem"]:
            verdict = "FAIL"
            notes.append(entry["problem"])
        if entry["macros"]:
            notes.append("clock of " + ", ".join(entry["macros"]))
            if entry["access"]:
                verdict = "FAIL"
                notes.append("accessed while the enable is low: " + ", ".join(entry["access"]))
            elif verdict != "FAIL":
                notes.append("every access opens the gate")
                verdict = "macro" if registers == 0 else verdict
        if loads:
            if entry["changes"]:
                verdict = "load" if verdict == "pass" else verdict
                notes.append("listed as a load gate, %d change while the enable is low" % len(entry["changes"]))
            else:
                verdict = "FAIL"
                notes.append("listed as a load gate, but every register holds while the enable is low")
        elif changed:
            verdict = "FAIL"
            notes.append("%d change while the enable is low: %s" % (len(changed), short_names(changed, scope)))
        if derived and not loads:
            notes.append("%d listed as derived: %s" % (len(derived), short_names(derived, scope)))
            derived_total += len(derived)
        if verdict == "FAIL":
            failures.append(gate)
        else:
            totals[verdict][0] += 1
            totals[verdict][1] += registers
        rows.append((verdict, gate, registers, "; ".join(notes)))

    for listed in entries:
        if not listed["used"]:
            what = "no gate" if listed["kind"] == "load" else "no register that changes"
            rows.append(("FAIL", "list line %d" % listed["line"], "-", "%s %s matches %s" % (listed["kind"], listed["text"], what)))
            failures.append(listed["text"])
    for source, name in sources:
        if not any(gate == name or gate.endswith("." + name) for gate in gates):
            rows.append(("FAIL", "%s %s" % (source, name), "-", "no gate of this instance in the netlist"))
            failures.append(name)

    width = max(len(row[1]) for row in rows) if rows else 0
    for verdict, gate, registers, note in rows:
        print("%-6s%-*s  %5s  %s" % (verdict, width, gate, registers, note))
    total = sum(entry["registers"] for entry in gates.values())
    print("gates: %d from %d instantiations of %s, %d registers" % (len(gates), len(sources), args.module, total))
    print("pass: %d gates, %d registers, %d of them listed as derived" % (*totals["pass"], derived_total))
    print("load: %d gates, %d registers" % tuple(totals["load"]))
    print("macro: %d gates" % totals["macro"][0])
    print("proof: %d runs, %d registers hold while the enable is low, %d s" % tuple(proof))
    print("%d passed, %d failed" % (len(rows) - len(failures), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
