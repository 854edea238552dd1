# ----------------------------------------------------------------------------
# design_paths.py
# Design file of a patched copy, paths from the root
# ----------------------------------------------------------------------------

import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(paths):
    return [f"{prefix}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"][key])
json.dump(design, sys.stdout, indent=2)
print()
