#!/usr/bin/env python3
# ============================================================================
# check_setup_floor.py   Setup floor of a sign-off run's timing
# ============================================================================

# Usage: check_setup_floor.py RUN_FOLDER --mode func --corner slow --floor NS
#
# Reads the endpoint slacks that the sign-off run's timer wrote for one mode
# and corner (timing/MODE/CORNER*/sta.tsv). Every late check whose path does
# not start at an SRAM macro pin must keep the floor; a path that starts at a
# macro's output, a read into its first register, must keep 0. Endpoints of
# macro reads under the floor are listed, since a metal-only change cannot
# touch them and the integration notes name them.

import argparse
import glob
import os
import sys


def fail(message):
    print("check_setup_floor: FAIL %s" % message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--floor", type=float, required=True)
    parser.add_argument("--list", type=int, default=20, help="paths listed under the floor")
    arguments = parser.parse_args()

    folders = sorted(glob.glob(os.path.join(arguments.run, "timing", arguments.mode, arguments.corner + "_*")))
    if len(folders) != 1:
        fail("%d timing folders of %s at %s in %s" % (len(folders), arguments.mode, arguments.corner, arguments.run))
    facts = os.path.join(folders[0], "sta.tsv")
    if not os.path.isfile(facts):
        fail("no %s" % facts)

    macro_pins = set()
    slacks = []
    worst_reported = None
    with open(facts) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro_pin":
                if len(fields) != 2:
                    fail("%s:%d: unparsed macro pin line" % (facts, number))
                macro_pins.add(fields[1])
            elif fields[0] == "slack" and len(fields) > 1 and fields[1] == "max":
                if len(fields) != 7:
                    fail("%s:%d: unparsed slack line" % (facts, number))
                try:
                    slack = float(fields[4])
                except ValueError:
                    fail("%s:%d: slack %s is not a number" % (facts, number, fields[4]))
                slacks.append((slack, fields[2], fields[5], fields[6]))
            elif fields[0] == "worst" and len(fields) == 3 and fields[1] == "max":
                worst_reported = float(fields[2])

    if not slacks:
        fail("no late checks in %s" % facts)
    if not macro_pins:
        fail("no SRAM macro pins in %s" % facts)
    if worst_reported is None:
        fail("no worst late slack in %s" % facts)

    reads = sorted(item for item in slacks if item[3] in macro_pins)
    others = sorted(item for item in slacks if item[3] not in macro_pins)
    if abs(min(slacks)[0] - worst_reported) > 1e-6:
        fail("the worst slack read, %.6f ns, is not the run's worst, %.6f ns" % (min(slacks)[0], worst_reported))

    print("check_setup_floor: %s, %d late checks, %d from SRAM pins, floor %.3f ns"
          % (facts, len(slacks), len(reads), arguments.floor))
    failed = 0

    below = [item for item in others if item[0] < arguments.floor]
    if others:
        slack, role, end, start = others[0]
        print("check_setup_floor: worst path not from an SRAM %.3f ns (%s, %s -> %s)" % (slack, role, start, end))
    for slack, role, end, start in below[:arguments.list]:
        print("  under the floor %8.3f ns  %-10s %s -> %s" % (slack, role, start, end))
    if below:
        failed = 1
        print("check_setup_floor: FAIL %d paths not from an SRAM below %.3f ns" % (len(below), arguments.floor))
    else:
        print("check_setup_floor: PASS every path not from an SRAM keeps %.3f ns" % arguments.floor)

    if reads:
        slack, role, end, start = reads[0]
        print("check_setup_floor: worst SRAM read %.3f ns (%s -> %s)" % (slack, start, end))
        closed = [item for item in reads if item[0] < arguments.floor]
        print("check_setup_floor: %d SRAM reads under %.3f ns, closed to a metal-only change"
              % (len(closed), arguments.floor))
        for slack, role, end, start in closed[:arguments.list]:
            print("  SRAM read %8.3f ns  %s -> %s" % (slack, start, end))
        if reads[0][0] < 0:
            failed = 1
            print("check_setup_floor: FAIL an SRAM read misses setup by %.3f ns" % -reads[0][0])
        else:
            print("check_setup_floor: PASS every SRAM read keeps 0")

    print("check_setup_floor: %s" % ("FAIL" if failed else "PASS"))
    return failed


if __name__ == "__main__":
    sys.exit(main())
