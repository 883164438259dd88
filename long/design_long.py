#!/usr/bin/env python3
# ============================================================================
# design_long.py   Design description of the long-code derivative (release 3.0)
# ============================================================================

# Reads the description that eco/design_paths.py wrote for the patched copy
# and adds the version 4 wrapper of the 1024-word fold banks, its macro, the
# copy's case files and the bench runs of version 4. Each ENTRY is a +test
# value of comma-separated runs, and it replaces the entry of its first run,
# so that the version 4 runs join a version 3 entry within the twelve.
#
# Usage: design_long.py PATHS_JSON FOLDER [ENTRY...]

import json
import sys

WRAPPER = "rtl/sqm_sram_1p1024.v"
MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

if len(sys.argv) < 3:
    sys.exit("usage: design_long.py PATHS_JSON FOLDER [ENTRY...]")

source, folder, entries = sys.argv[1], sys.argv[2].rstrip("/"), sys.argv[3:]
design = json.load(open(source))

wrapper = "%s/%s" % (folder, WRAPPER)
if wrapper not in design["files"]:
    # The top comes last, so the new wrapper goes in ahead of it
    design["files"].insert(len(design["files"]) - 1, wrapper)

if MACRO not in design["macros"]:
    design["macros"].append(MACRO)

# The version 4 bench reads the case files of the copy, whose version 3
# files are those of tests/cases
design["bench"]["data"] = ["%s/tests/cases" % folder]

plusargs = design["bench"]["plusargs"]
for entry in entries:
    first = entry.split(",")[0]

    # The power check takes its activity from the workload entry, which
    # must therefore hold the workload alone
    if first == "workload" and entry != first:
        sys.exit("design_long.py: the workload entry takes no further runs")

    if "+test=%s" % first in plusargs:
        plusargs[plusargs.index("+test=%s" % first)] = "+test=%s" % entry
    elif "+test=%s" % entry not in plusargs:
        plusargs.append("+test=%s" % entry)

json.dump(design, sys.stdout, indent=2)
print()
