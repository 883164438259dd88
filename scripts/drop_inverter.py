#!/usr/bin/env python3
# ============================================================================
# drop_inverter.py   Scan path with one inverter of a pair bypassed
# ============================================================================

import re
import sys

source, output, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("END NETS")
section = text[start:end]

# Net entries with their pins, and the nets on each pin
entries = {}
for match in re.finditer(r"^    - (\S+) (.*?)(?=^    - |\Z)", section, re.M | re.S):
    entries[match.group(1)] = match.group(0)
pins_of = {name: re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0]) for name, body in entries.items()}
net_of = {}
for name, pins in pins_of.items():
    for instance, pin in pins:
        net_of[(instance, pin)] = name
components = dict(re.findall(r"^    - (\S+) (\S+)", text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")], re.M))

# From the scan input through its port buffer to the first inverter pair
net = "scan_in[%d]" % chain
for step in range(8):
    loads = [(instance, pin) for instance, pin in pins_of[net] if instance != "PIN"]
    inverters = [instance for instance, pin in loads if pin == "A" and components.get(instance, "").startswith("sg13g2_inv_")]
    if inverters:
        first = inverters[0]
        middle = net_of[(first, "Y")]
        second = [instance for instance, pin in pins_of[middle] if pin == "A" and components[instance].startswith("sg13g2_inv_")]
        if second:
            break
    buffers = [instance for instance, pin in loads if pin == "A" and components.get(instance, "").startswith("sg13g2_buf_")]
    if not buffers:
        raise SystemExit("drop_inverter: no inverter pair on scan_in[%d]" % chain)
    net = net_of[(buffers[0], "X")]
else:
    raise SystemExit("drop_inverter: no inverter pair on scan_in[%d]" % chain)

# The second inverter's loads move onto the first inverter's output
second = second[0]
after = net_of[(second, "Y")]
moved = [pin for pin in pins_of[after] if pin != (second, "Y")]
middle_entry = entries[middle].replace("( %s A ) " % second, "", 1)
head, tail = middle_entry.split(" ;", 1) if "+" not in middle_entry else middle_entry.split("+", 1)
addition = "".join("( %s %s ) " % pin for pin in moved)
middle_entry = (head + addition + ("+" + tail if "+" in entries[middle] else " ;" + tail))
after_entry = entries[after]
for pin in moved:
    after_entry = after_entry.replace("( %s %s ) " % pin, "", 1)
section = section.replace(entries[middle], middle_entry).replace(entries[after], after_entry)
open(output, "w").write(text[:start] + section + text[end:])
print("drop_inverter: %s bypassed on scan_in[%d], %d loads moved from %s to %s" % (second, chain, len(moved), after, middle))
