"""Put the wires of the changed nets into the edited layout.

Usage: splice.py EDITED ROUTED NETS OUT

EDITED is the DEF of the edited layout, whose changed nets have no wires.
ROUTED is the DEF of the session that routed them, and NETS lists them. The
other nets keep their entries from EDITED, so their wires stay as they were.
"""
import re
import sys

edited_path, routed_path, nets_path, out_path = sys.argv[1:5]
changed = set(open(nets_path).read().split())


def entries(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index("\n", start + 1) + 1:end + 1]
    found = {}
    for match in re.finditer(r"^\s*- (\S+) .*?;\n", body, re.S | re.M):
        found[match.group(1).replace("\\", "")] = match.group(0)
    return start, end, body, found


edited = open(edited_path).read()
routed = open(routed_path).read()
start, end, body, edited_entries = entries(edited)
routed_entries = entries(routed)[3]

missing = [name for name in changed if name not in edited_entries or name not in routed_entries]
if missing:
    sys.exit("splice: nets missing from a layout: " + " ".join(sorted(missing)))
for name in changed:
    if "+ ROUTED" not in routed_entries[name]:
        sys.exit("splice: net %s has no wires in %s" % (name, routed_path))

spliced = body
for name in sorted(changed):
    spliced = spliced.replace(edited_entries[name], routed_entries[name], 1)
head = edited[:edited.index("\n", start + 1) + 1]
with open(out_path, "w") as stream:
    stream.write(head + spliced + edited[end + 1:])
print("splice: %d nets take their new wires" % len(changed))
