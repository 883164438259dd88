#!/usr/bin/env python3
# ============================================================================
# move_spare.py   Layout copy with one spare cell moved beside a macro
# ============================================================================

"""Writes a copy of a placed DEF in which one cell stands DISTANCE um beyond
the pin edge of a macro (its bottom in R0 and MY, its top in MX and R180),
in the middle of the macro's width: a bad input for the spare-cell items
of the floorplan check. Usage: move_spare.py DEF OUT CELL MACRO DISTANCE LEF"""

import re
import sys

source, output, cell, macro, distance = sys.argv[1:6]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]

placed = re.search(r"^    - (%s\.\S*u_macro) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)" % re.escape(macro),
                   components, re.M)
if not placed:
    sys.exit(f"move_spare: no macro {macro} in {source}")
master, x, y, orient = placed.group(2), int(placed.group(3)), int(placed.group(4)), placed.group(5)

# The macro's size from its LEF
lef = open(sys.argv[6]).read()
size = re.search(r"MACRO %s\b.*?SIZE ([0-9.]+) BY ([0-9.]+)" % re.escape(master), lef, re.S)
if not size:
    sys.exit(f"move_spare: no size of {master}")
width, height = (round(float(v) * units) for v in size.groups())
step = round(float(distance) * units)
new_x = x + width // 2
new_y = y - step if orient in ("N", "FN") else y + height + step

pattern = re.compile(r"^(    - %s \S+ \+ PLACED \( )-?\d+ -?\d+( \) \S+)" % re.escape(cell), re.M)
if not pattern.search(text):
    sys.exit(f"move_spare: no placed cell {cell} in {source}")
text = pattern.sub(lambda m: f"{m.group(1)}{new_x} {new_y}{m.group(2)}", text, count=1)
open(output, "w").write(text)
print(f"move_spare: {cell} moved to ({new_x / units:.2f}, {new_y / units:.2f}), {distance} um beyond the pin edge of {macro}")
