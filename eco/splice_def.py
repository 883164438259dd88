#!/usr/bin/env python3
# ============================================================================
# splice_def.py   New wiring of the routed nets into the patched DEF
# ============================================================================

import re
import sys


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if re.match(r"^%s \d+ ;" % name, line))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END %s" % name))
    return start, end


def entries(lines, start, end):
    """Net entries of a NETS section by name, each a list of lines."""
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            found[current] = []
            order.append(current)
        found[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return found, order


patched_path, routed_path, output_path = sys.argv[1:4]
patched = open(patched_path).read().split("\n")
routed = open(routed_path).read().split("\n")

# Vias: the routed DEF defines every via of the patched one and any new one
patched_vias = section(patched, "VIAS")
routed_vias = section(routed, "VIAS")

# The held nets are special in the routed DEF, and only the touched nets
# and those left free keep their wiring among its regular nets
patched_nets = section(patched, "NETS")
routed_nets = section(routed, "NETS")
old, order = entries(patched, *patched_nets)
new, _ = entries(routed, *routed_nets)
held, _ = entries(routed, *section(routed, "SPECIALNETS"))
for name in held:
    new.pop(name, None)

replaced = 0
changed = 0
body = []
for name in order:
    if name in new:
        replaced += 1
        if new[name] != old[name]:
            changed += 1
        body.extend(new[name])
    else:
        body.extend(old[name])
missing = sorted(set(new) - set(old))
if missing:
    raise SystemExit("splice_def: %d routed nets are not in the patched DEF, first %s" % (len(missing), missing[0]))

output = (patched[:patched_vias[0]] + routed[routed_vias[0]:routed_vias[1]] +
          patched[patched_vias[1]:patched_nets[0] + 1] + body + patched[patched_nets[1]:])
open(output_path, "w").write("\n".join(output))
print("splice_def: %d nets held, %d taken from the routed DEF, %d of them with new wiring" % (len(held), replaced, changed))
