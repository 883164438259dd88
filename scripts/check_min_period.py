#!/usr/bin/env python3
# ============================================================================
# check_min_period.py   A clock's minimum period in Liberty timing views
# ============================================================================

# Usage: check_min_period.py --clock NAME --max NS LIBERTY...
#
# Finds the minimum_period arcs related to the clock pin in each view and
# holds the largest to the bound. A view without such an arc fails.

import argparse
import re
import sys

ARC = re.compile(r'related_pin\s*:\s*"([^"]+)"\s*;\s*timing_type\s*:\s*minimum_period\s*;(.*?)\}\s*\}', re.S)
VALUE = re.compile(r'values\("([^"]+)"\)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", required=True)
    parser.add_argument("--max", type=float, required=True)
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()

    failed = 0
    for view in arguments.views:
        text = open(view).read()
        periods = []
        for clock, body in ARC.findall(text):
            if clock == arguments.clock:
                periods.extend(float(value) for value in VALUE.findall(body))
        if not periods:
            print("check_min_period: FAIL %s has no minimum_period arc of %s" % (view, arguments.clock))
            failed = 1
            continue
        period = max(periods)
        verdict = "PASS" if period <= arguments.max else "FAIL"
        if verdict == "FAIL":
            failed = 1
        print("check_min_period: %s %s %s minimum period %.3f ns, at most %.3f ns"
              % (verdict, view, arguments.clock, period, arguments.max))
    print("check_min_period: %s" % ("FAIL" if failed else "PASS"))
    return failed


if __name__ == "__main__":
    sys.exit(main())
