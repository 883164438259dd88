#!/usr/bin/env python3
# ============================================================================
# untie_spare.py   Layout copy with one cell pin taken off its net
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("instance")
parser.add_argument("pin")
parser.add_argument("--to", help="net that the pin joins instead of none")
args = parser.parse_args()

text = open(args.source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]

pin = re.compile(r" \( %s %s \)" % (re.escape(args.instance), re.escape(args.pin)))
found = len(pin.findall(nets))
if found != 1:
    sys.exit("untie_spare: %s %s is on %d nets" % (args.instance, args.pin, found))
nets = pin.sub("", nets)

if args.to:
    entry = re.compile(r"(\n\s*- %s)( )" % re.escape(args.to))
    if not entry.search(nets):
        sys.exit("untie_spare: no net %s" % args.to)
    nets = entry.sub(r"\1 ( %s %s )\2" % (args.instance, args.pin), nets, count=1)

open(args.output, "w").write(text[:start] + nets + text[end:])
print("untie_spare: %s %s taken off its net%s" % (args.instance, args.pin, " for " + args.to if args.to else ""))
