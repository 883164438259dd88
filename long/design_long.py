#!/usr/bin/env python3
# ============================================================================
# design_long.py   Design description of the long-code derivative (release 3.0)
# ============================================================================

# Reads the description that eco/design_paths.py wrote for the patched copy
# and adds the version 4 wrapper of the 1024-word fold banks, its macro and
# the bench runs of version 4 beside those of version 3.
#
# Usage: design_long.py PATHS_JSON FOLDER [TEST...]

import json
import sys

WRAPPER = "rtl/sqm_sram_1p1024.v"
MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

if len(sys.argv) < 3:
    sys.exit("usage: design_long.py PATHS_JSON FOLDER [TEST...]")

source, folder, tests = sys.argv[1], sys.argv[2].rstrip("/"), sys.argv[3:]
design = json.load(open(source))

wrapper = "%s/%s" % (folder, WRAPPER)
if wrapper not in design["files"]:
    # The top comes last, so the new wrapper goes in ahead of it
    design["files"].insert(len(design["files"]) - 1, wrapper)

if MACRO not in design["macros"]:
    design["macros"].append(MACRO)

plusargs = design["bench"]["plusargs"]
for test in tests:
    if "+test=%s" % test not in plusargs:
        plusargs.append("+test=%s" % test)

json.dump(design, sys.stdout, indent=2)
print()
