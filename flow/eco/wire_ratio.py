#!/usr/bin/env python3
# ============================================================================
# wire_ratio.py
# Extracted over estimated wire RC of one netlist
# ============================================================================
"""Usage: wire_ratio.py ESTIMATE.spef EXTRACTED.spef

Prints the median ratio, extracted over estimated, of each net's total
capacitance (ground and coupling, no pins) and summed resistance, for
signal and clock nets apart, over the nets whose estimate holds 5 fF or
more. A SPEF gives no net type, so clock nets are told by their names.
"""

import re
import statistics
import sys

UNITS = {"FF": 1.0, "PF": 1000.0, "OHM": 0.001, "KOHM": 1.0}
CLOCK = re.compile(r"(^|/)(clknet_|lbs_trunk_)|_clock$|clock_split|_pad\d*$")
MIN_ESTIMATE_FF = 5.0
MIN_NETS = 100


def fail(message):
    sys.exit("wire_ratio.py: FAIL, " + message)


def parse(path):
    """Net name -> [capacitance in fF, resistance in kOhm]"""
    names = {}
    nets = {}
    cap_unit = None
    res_unit = None
    current = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                cap_unit = UNITS[line.split()[2].upper()] * float(line.split()[1])
                continue
            if line.startswith("*R_UNIT"):
                res_unit = UNITS[line.split()[2].upper()] * float(line.split()[1])
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                if cap_unit is None or res_unit is None:
                    fail("%s has no C_UNIT or R_UNIT line ahead of its nets" % path)
                fields = line.split()
                current = [float(fields[2]) * cap_unit, 0.0]
                nets[names.get(fields[1], fields[1].replace("\\", ""))] = current
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                section = None
                current = None
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) == 4:
                    current[1] += float(fields[3]) * res_unit
                elif fields:
                    fail("unread resistor line in %s: %s" % (path, line.strip()))
    if not nets:
        fail("no net in %s" % path)
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    estimate = parse(sys.argv[1])
    extracted = parse(sys.argv[2])
    classes = {"signal": [], "clock": []}
    for name, (cap, res) in estimate.items():
        if cap < MIN_ESTIMATE_FF or name not in extracted or res <= 0.0:
            continue
        cap2, res2 = extracted[name]
        classes["clock" if CLOCK.search(name) else "signal"].append((cap2 / cap, res2 / res))
    for kind in ("signal", "clock"):
        rows = classes[kind]
        if len(rows) < MIN_NETS:
            fail("%d %s nets of %g fF or more in both files, fewer than %d"
                 % (len(rows), kind, MIN_ESTIMATE_FF, MIN_NETS))
        for index, quantity in ((0, "capacitance"), (1, "resistance")):
            ratio = statistics.median(row[index] for row in rows)
            if not 0.2 <= ratio <= 5.0:
                fail("%s %s ratio %.2f outside 0.2 to 5" % (kind, quantity, ratio))
            print("%s_%s %.3f %d" % (kind, quantity, ratio, len(rows)))


if __name__ == "__main__":
    main()
