#!/usr/bin/env python3
"""Writes the design list of the ECO's patched copy.

Usage: design.py COPY_FOLDER

The copy holds the RTL, the bench and design.json of the base with the ECO's
patches applied (the bench patch may add runs to design.json). Its
design.json is rewritten in place with every RTL and bench file and the
reference model taken from the copy; the specification, the clocks, the
resets and the macros stay the base's.
"""
import json
import os
import sys

(copy_folder,) = sys.argv[1:]
out_path = os.path.join(copy_folder, "design.json")
design = json.load(open(out_path))


def in_copy(path):
    copied = os.path.join(copy_folder, path)
    if not os.path.isfile(copied):
        sys.exit("design.py: %s is not in the copy %s" % (path, copy_folder))
    return copied


design["files"] = [in_copy(path) for path in design["files"]]
design["bench"]["files"] = [in_copy(path) for path in design["bench"]["files"]]
design["model"] = in_copy(design["model"])
with open(out_path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
