#!/usr/bin/env python3
"""Second revision's sources: a copy of the project's RTL, bench, models and
interface with the change applied, and a design description that names them."""

import json
import os
import shutil
import subprocess
import sys

patch, out = sys.argv[1], sys.argv[2]

# Copy the first revision's sources
shutil.rmtree(out, ignore_errors=True)
os.makedirs(out)
for folder in ("rtl", "tb", "models", "doc"):
    shutil.copytree(folder, os.path.join(out, folder))
shutil.copy("design.json", out)
print(f"eco-source: copied rtl, tb, models, doc and design.json to {out}")

# Apply the change
# Keep no backup copies where a hunk applies at an offset, so that the copy
# holds only the sources
subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch", "-d", out, "-i", os.path.abspath(patch)],
               check=True)
print(f"eco-source: applied {patch}")

# Name the copied files from the project's root, as the tools run there
design_path = os.path.join(out, "design.json")
with open(design_path) as handle:
    design = json.load(handle)
design["files"] = [os.path.join(out, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(out, name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [os.path.join(out, name) for name in design["bench"]["inc"]]
design["spec"] = os.path.join(out, design["spec"])
design["model"] = os.path.join(out, design["model"])
with open(design_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco-source: {design_path} names {len(design['files'])} RTL files")
