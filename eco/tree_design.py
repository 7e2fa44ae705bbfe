# ==============================================================================
# tree_design.py    Point the tree's design.json at the tree's files
# ==============================================================================

import json
import sys

# sign-off reads the paths of design.json from the project's root, so every
# file of the patched tree is named with the tree's folder in front.
tree = sys.argv[1].rstrip("/")
path = tree + "/design.json"
with open(path) as handle:
    design = json.load(handle)


def moved(name):
    return name if name.startswith("/") else tree + "/" + name


for key in ("files", "inc"):
    design[key] = [moved(name) for name in design[key]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(name) for name in design["bench"][key]]
for key in ("spec", "model"):
    if design[key]:
        design[key] = moved(design[key])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
