#!/usr/bin/env python3
# ============================================================================
# signoff_verdict.py   A sign-off run passes only on its SIGNOFF PASS line
# ============================================================================

"""Reads the log of a sign-off run and the run's exit status. The run
passes only when it exited 0 and its last line is a SIGNOFF PASS verdict:
an OPEN verdict (every failure on the pending list) and a PARTIAL one also
exit 0, and fail here. Usage: signoff_verdict.py LOG STATUS"""

import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    log, status = sys.argv[1], int(sys.argv[2])
    try:
        lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
    except OSError as error:
        print(f"signoff_verdict: FAIL no log ({error})")
        sys.exit(1)
    last = lines[-1] if lines else ""
    if status == 0 and last.startswith("SIGNOFF PASS"):
        print(f"signoff_verdict: PASS {last}")
        sys.exit(0)
    reason = last if last.startswith("SIGNOFF ") else f"no verdict line (last line: {last[:80]!r})"
    print(f"signoff_verdict: FAIL exit {status}, {reason}")
    sys.exit(1)


if __name__ == "__main__":
    main()
