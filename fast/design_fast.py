#!/usr/bin/env python3
# ============================================================================
# design_fast.py   Design description of the 135 MHz grade (release 2.3)
# ============================================================================

# The 2.2 description with the core clock's period and target set to the
# grade's period and the flow's function-mode constraints set to its own
# files, so that the sign-off run times and benches the layout at 135 MHz.
# The sources, bench and model stay those of the 2.2 copy.
#
# Usage: design_fast.py SOURCE_JSON PERIOD_NS SDC_FILE...

import json
import sys

if len(sys.argv) < 4:
    sys.exit("usage: design_fast.py SOURCE_JSON PERIOD_NS SDC_FILE...")

source, period, sdc_files = sys.argv[1], float(sys.argv[2]), sys.argv[3:]
design = json.load(open(source))

found = False
for clock in design["clocks"]:
    if clock["port"] == "core_clk":
        clock["period_ns"] = period
        clock["target_ns"] = period
        found = True
if not found:
    sys.exit("design_fast: %s has no core_clk" % source)

design["flow"]["sdc"] = sdc_files

json.dump(design, sys.stdout, indent=2)
print()
