#!/usr/bin/env python3
# Deliberate fault for make check_lef_pins_fault: the first rectangle of one
# pin moves north in a copy of the LEF view.
import sys
from decimal import Decimal

source, target, pin, step = sys.argv[1], sys.argv[2], sys.argv[3], Decimal(sys.argv[4])
lines = open(source).read().split("\n")
start = next((number for number, line in enumerate(lines) if line.split() == ["PIN", pin]), None)
if start is None:
    sys.exit(f"move_pin: no pin {pin} in {source}")
rect = next(number for number in range(start, len(lines)) if lines[number].split()[:1] == ["RECT"])
words = lines[rect].split()
moved = words[:2] + [str(Decimal(words[2]) + step), words[3], str(Decimal(words[4]) + step), ";"]
indent = lines[rect][: len(lines[rect]) - len(lines[rect].lstrip())]
lines[rect] = indent + " ".join(moved)
open(target, "w").write("\n".join(lines))
print(f"moved {pin} from {' '.join(words[1:5])} to {' '.join(moved[1:5])}")
