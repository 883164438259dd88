#!/usr/bin/env python3
# ============================================================================
# compare_constraints.py   A speed grade's constraint files against the shared
# ============================================================================

# Usage: compare_constraints.py --period NS --max-delay NS SHARED:GRADE...
#
# Each grade file may differ from the shared file that it stands in for only
# in comments, in the core clock's period, which must equal --period, and in
# the value of a set_max_delay, which must not exceed --max-delay. Every
# set_max_delay of a grade file is held to that bound, changed or not.

import argparse
import difflib
import re
import sys

PERIOD = re.compile(r"^(create_clock -name core_clk -period )(\S+)( .*)$")
MAX_DELAY = re.compile(r"^(set_max_delay )(\S+)( .*)$")


def statements(path):
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text and not text.startswith("#"):
                lines.append((number, text))
    return lines


def allowed_change(shared, grade, period, bound):
    for pattern in (PERIOD, MAX_DELAY):
        old, new = pattern.match(shared), pattern.match(grade)
        if old and new and old.group(1) == new.group(1) and old.group(3) == new.group(3):
            try:
                value = float(new.group(2))
            except ValueError:
                return "value %s is not a number" % new.group(2)
            if pattern is PERIOD and abs(value - period) > 1e-9:
                return "period %s, expected %.3f" % (new.group(2), period)
            if pattern is MAX_DELAY and value > bound + 1e-9:
                return "bound %s above %.1f ns" % (new.group(2), bound)
            return None
    return "change outside the period and the bounds"


def compare(shared_path, grade_path, period, bound):
    faults = []
    shared = statements(shared_path)
    grade = statements(grade_path)
    matcher = difflib.SequenceMatcher(a=[text for _, text in shared], b=[text for _, text in grade], autojunk=False)
    changed = 0
    for tag, a_start, a_end, b_start, b_end in matcher.get_opcodes():
        if tag == "equal":
            continue
        if tag == "replace" and a_end - a_start == b_end - b_start:
            for (_, old), (number, new) in zip(shared[a_start:a_end], grade[b_start:b_end]):
                reason = allowed_change(old, new, period, bound)
                if reason:
                    faults.append("%s:%d: %s: %s" % (grade_path, number, reason, new))
                changed += 1
            continue
        for number, text in shared[a_start:a_end]:
            faults.append("%s:%d: line missing from %s: %s" % (shared_path, number, grade_path, text))
        for number, text in grade[b_start:b_end]:
            faults.append("%s:%d: line not in %s: %s" % (grade_path, number, shared_path, text))

    for number, text in grade:
        match = MAX_DELAY.match(text)
        if match:
            try:
                over = float(match.group(2)) > bound + 1e-9
            except ValueError:
                over = True
            if over:
                faults.append("%s:%d: bound above %.1f ns: %s" % (grade_path, number, bound, text))
    return faults, changed, len(grade)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--max-delay", type=float, required=True)
    parser.add_argument("pairs", nargs="+", metavar="SHARED:GRADE")
    arguments = parser.parse_args()

    failed = 0
    for pair in arguments.pairs:
        if pair.count(":") != 1:
            sys.exit("compare_constraints: %s is not SHARED:GRADE" % pair)
        shared_path, grade_path = pair.split(":")
        faults, changed, total = compare(shared_path, grade_path, arguments.period, arguments.max_delay)
        for fault in dict.fromkeys(faults):
            print("compare_constraints: FAIL %s" % fault)
        if faults:
            failed += 1
        else:
            print("compare_constraints: PASS %s against %s (%d of %d statements changed)"
                  % (grade_path, shared_path, changed, total))
    print("compare_constraints: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
