#!/usr/bin/env python3
# ============================================================================
# input_slew_limit.py
# Gives every input pin of a block's timing view a slew limit
# ============================================================================
"""Usage: input_slew_limit.py LIBERTY LIMIT_PS

write_timing_model writes a block's input pins with scalar setup and hold
constraints and no slew limit, so a level above reads a pin that a long
wire reaches at any slew as met: on run 29 the top drove 49 tile inputs
over 320 ps at SS (u_tile0/xa_in_data[239] at 1,470 ps), which neither the
top's timing nor its slew check saw, and flat timing read -331 ps there.
The input pins lead inside the block to standard cells, whose limit is
320 ps, so each input pin of the view gets that limit as max_transition.

The file is edited in place. It stops, and leaves the file as it was, if
the file has no input pin, if it already gives a max_transition, or if
the library is not in ps.
"""

import re
import sys


def fail(message):
    sys.stderr.write("input_slew_limit.py: %s\n" % message)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: input_slew_limit.py LIBERTY LIMIT_PS")
    path = sys.argv[1]
    try:
        limit = float(sys.argv[2])
    except ValueError:
        fail("limit '%s' is not a number" % sys.argv[2])
    if limit <= 0:
        fail("limit %s is not positive" % sys.argv[2])

    try:
        lines = open(path, encoding="utf-8").read().split("\n")
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))

    if not any(re.match(r'\s*time_unit\s*:\s*"1ps"\s*;', line) for line in lines):
        fail("%s gives no time_unit of 1ps" % path)

    for line in lines:
        if re.match(r"\s*max_transition\s*:", line):
            fail("%s already gives a max_transition: %s" % (path, line.strip()))

    pin_start = re.compile(r'^(\s*)pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*$')
    direction = re.compile(r'^(\s*)direction\s*:\s*(\w+)\s*;\s*$')
    output = []
    pin = None
    added = 0
    for line in lines:
        start = pin_start.match(line)
        if start:
            pin = start.group(2)
        output.append(line)
        found = direction.match(line)
        if found and pin is not None and found.group(2) == "input":
            output.append("%smax_transition : %s;" % (found.group(1), format(limit, "g")))
            added += 1
            pin = None
        elif found:
            pin = None
    if added == 0:
        fail("%s has no input pin" % path)

    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(output))
    print("input_slew_limit.py: %d input pins of %s limited to %s ps"
          % (added, path, format(limit, "g")))


if __name__ == "__main__":
    main()
