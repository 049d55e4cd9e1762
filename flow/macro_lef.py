#!/usr/bin/env python3
# The kit's fakeregfile abstracts draw each signal pin as a 24 nm square at
# the west edge and start the M4 supply stripes 24 nm east of it, which
# breaks the deck's 44 nm least length and 40 nm end-to-end spacing on M4.
# The block's copy keeps size, pin names and pitch, lengthens the signal pins
# to 48 nm and starts the stripes at the M4 obstruction.

import re
import sys

PIN_LENGTH = 0.048
STRIPE_START = 0.100


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    lines = text.splitlines()

    out = []
    pin = None
    changed_pins = 0
    changed_stripes = 0
    for line in lines:
        start = re.match(r"\s*PIN\s+(\S+)", line)
        if start:
            pin = start.group(1)
        elif re.match(r"\s*END\s+", line) and pin is not None and line.split()[1:2] == [pin]:
            pin = None

        rect = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$", line)
        if rect and pin is not None:
            x0, y0, x1, y1 = (float(value) for value in rect.group(2, 3, 4, 5))
            if pin in ("VDD", "VSS"):
                if x0 < STRIPE_START:
                    x0 = STRIPE_START
                    changed_stripes += 1
            elif x0 == 0.0 and x1 - x0 < PIN_LENGTH:
                x1 = PIN_LENGTH
                changed_pins += 1
            line = "%s%.3f %.3f %.3f %.3f%s" % (rect.group(1), x0, y0, x1, y1, rect.group(6))
        out.append(line)

    if changed_pins == 0 or changed_stripes == 0:
        sys.exit("%s: no pin or stripe of the expected form" % source)
    with open(target, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("%s: %d pins lengthened, %d stripes shortened" % (target, changed_pins, changed_stripes))


if __name__ == "__main__":
    main()
