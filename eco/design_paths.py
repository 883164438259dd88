#!/usr/bin/env python3
# ============================================================================
# design_paths.py   Design description of a patched copy of the sources
# ============================================================================

import json
import sys

source, folder = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))

# RTL, bench and model come from the patched copy. The bench reads its case
# files from the project's root, and the documents describe both versions.
design["files"] = ["%s/%s" % (folder, path) for path in design["files"]]
design["bench"]["files"] = ["%s/%s" % (folder, path) for path in design["bench"]["files"]]
design["model"] = "%s/%s" % (folder, design["model"])

json.dump(design, sys.stdout, indent=2)
print()
