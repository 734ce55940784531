"""Write the design description of the patched copy, with its paths.

Usage: source.py COPY OUT

COPY holds rtl/, tb/ and design.json after the patches of eco/. Files that
the patches leave unchanged are named in the checkout, so the locked bench
files are the checkout's own.
"""
import filecmp
import json
import os
import sys

copy, out = sys.argv[1], sys.argv[2]
with open(os.path.join(copy, "design.json")) as stream:
    design = json.load(stream)


def place(path):
    patched = os.path.join(copy, path)
    if not os.path.exists(path) or not filecmp.cmp(path, patched, shallow=False):
        return patched
    return path


design["files"] = [place(path) for path in design["files"]]
design["bench"]["files"] = [place(path) for path in design["bench"]["files"]]
with open(out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
