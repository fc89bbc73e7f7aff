#!/usr/bin/env python3
# ==============================================================================
# design_copy.py  Point a copied design.json at the copy's files
# ==============================================================================
# Usage: design_copy.py COPY_FOLDER
# The RTL, include, bench and model entries are rewritten as absolute paths into the
# copy. Every other field (clocks, resets, macros, specification) stays as
# copied, so the copy runs with the base's settings.

import json
import os
import sys

if len(sys.argv) != 2:
    sys.exit("usage: design_copy.py COPY_FOLDER")
copy_folder = os.path.abspath(sys.argv[1])
design_path = os.path.join(copy_folder, "design.json")

try:
    with open(design_path) as design_file:
        design = json.load(design_file)
except (OSError, ValueError) as error:
    sys.exit("design_copy.py: cannot read %s: %s" % (design_path, error))


def in_copy(path):
    copied = os.path.join(copy_folder, path)
    if os.path.isabs(path) or not os.path.exists(copied):
        sys.exit("design_copy.py: %s is not in the copy %s" % (path, copy_folder))
    return copied


try:
    design["files"] = [in_copy(path) for path in design["files"]]
    design["inc"] = [in_copy(path) for path in design.get("inc", [])]
    for field in ("files", "inc", "data"):
        design["bench"][field] = [in_copy(path) for path in design["bench"].get(field, [])]
    design["model"] = in_copy(design["model"])
except KeyError as error:
    sys.exit("design_copy.py: %s has no field %s" % (design_path, error))

with open(design_path + ".new", "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
os.replace(design_path + ".new", design_path)
