# ============================================================================
# compare_pins.py
# LEF pins, Liberty pins and netlist ports of one view set
# ============================================================================

# Usage: openroad -python -exit compare_pins.py TECH_LEF CELL LEF NETLIST LIBERTY...
#
# The LEF is read by OpenROAD. Supply pins (VDD, VSS) belong in the LEF,
# may stand in a Liberty view as pins without timing, and stay out of the
# netlist.

import re
import sys

import odb

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

tech_path, cell, lef_path, netlist_path, *liberty_paths = sys.argv[1:]
if not liberty_paths:
    sys.exit("compare_pins: FAIL, no Liberty view named")


def stop(message):
    print(f"compare_pins: FAIL, {message}")
    sys.exit(1)


def lef_pins(path):
    database = odb.dbDatabase.create()
    odb.read_lef(database, tech_path)
    if database.getTech() is None:
        stop(f"no technology read from {tech_path}")
    if odb.read_lef(database, path) is None:
        stop(f"{path} could not be read")
    master = database.findMaster(cell)
    if master is None:
        stop(f"{path} has no macro {cell}")
    pins = {}
    for mterm in master.getMTerms():
        pins[mterm.getName()] = (mterm.getIoType().lower(), mterm.getSigType())
    return pins


def netlist_ports(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    module = re.search(r"^module\s+%s\b(.*?)^endmodule" % cell, text, re.S | re.M)
    if not module:
        stop(f"no module {cell} in {path}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(module.group(1)):
        for port in names.split(","):
            port = port.strip()
            if not high:
                ports[port] = direction
                continue
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{port}[{bit}]"] = direction
    if not ports:
        stop(f"module {cell} in {path} declares no ports")
    return ports


def liberty_pins(path):
    """Pins of the cell with their direction and whether they carry timing."""
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    pins = {}
    depth = 0
    cell_depth = None
    current = None
    pin_depth = None
    for line in lines:
        if cell_depth is None:
            if re.match(r'^\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), line):
                cell_depth = depth
        elif current is None:
            match = re.match(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
            if match:
                current = match.group(1)
                pin_depth = depth
                pins[current] = [None, False]
        else:
            match = re.match(r"^\s*direction\s*:\s*(\w+)\s*;", line)
            if match and depth == pin_depth + 1 and pins[current][0] is None:
                pins[current][0] = match.group(1)
            if re.match(r"^\s*timing\s*\(", line):
                pins[current][1] = True
        depth += line.count("{") - line.count("}")
        if current is not None and depth <= pin_depth:
            current = None
        if cell_depth is not None and depth <= cell_depth and pins:
            break
    if cell_depth is None:
        stop(f"{path} has no cell {cell}")
    if not pins:
        stop(f"cell {cell} in {path} has no pins")
    for pin, (direction, _) in pins.items():
        if direction is None:
            stop(f"pin {pin} in {path} has no direction")
    return pins


findings = []

# ----------------------------------------------------------------------------
# LEF against netlist
# ----------------------------------------------------------------------------

lef = lef_pins(lef_path)
netlist = netlist_ports(netlist_path)

for port, direction in sorted(netlist.items()):
    if port not in lef:
        findings.append(f"netlist port {port} has no LEF pin")
    elif lef[port][0] != direction:
        findings.append(f"{port} is {lef[port][0]} in the LEF and {direction} in the netlist")
for pin, (direction, use) in sorted(lef.items()):
    if pin in SUPPLIES:
        if use != SUPPLIES[pin]:
            findings.append(f"LEF supply pin {pin} has use {use}")
    elif pin not in netlist:
        findings.append(f"LEF pin {pin} is no netlist port")
for supply in SUPPLIES:
    if supply not in lef:
        findings.append(f"the LEF has no supply pin {supply}")

# ----------------------------------------------------------------------------
# Each Liberty view against netlist
# ----------------------------------------------------------------------------

for path in liberty_paths:
    liberty = liberty_pins(path)
    for port, direction in sorted(netlist.items()):
        if port not in liberty:
            findings.append(f"netlist port {port} has no pin in {path}")
        elif liberty[port][0] != direction:
            findings.append(f"{port} is {liberty[port][0]} in {path} and {direction} in the netlist")
    for pin, (direction, timed) in sorted(liberty.items()):
        if pin in SUPPLIES:
            if timed:
                findings.append(f"supply pin {pin} has timing in {path}")
        elif pin not in netlist:
            findings.append(f"pin {pin} of {path} is no netlist port")
    supplies = sorted(pin for pin in liberty if pin in SUPPLIES)
    print(f"compare_pins: {path}: {len(liberty)} pins, supplies {supplies or 'none'}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

signals = len([pin for pin in lef if pin not in SUPPLIES])
print(f"compare_pins: {cell}: {len(netlist)} netlist ports, {signals} LEF signal pins, "
      f"{len(liberty_paths)} Liberty views")
for message in findings[:30]:
    print(f"compare_pins: {message}")
if len(findings) > 30:
    print(f"compare_pins: and {len(findings) - 30} more")
if findings:
    print(f"compare_pins: FAIL, {len(findings)} findings")
    sys.exit(1)
print("compare_pins: PASS")
