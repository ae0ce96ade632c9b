# ============================================================================
# check_abstract.py
# Top LEF read back against netlist and pin plan
# ============================================================================

# Usage: openroad -python -exit check_abstract.py TECH_LEF LEF NETLIST

import re
import sys

import odb

CELL = "lbs_top"
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"

tech_path, lef_path, netlist_path = sys.argv[1:4]
failures = []


def fail(message):
    failures.append(message)


def netlist_ports(path):
    """Bit names and directions of the cell's ports in a Verilog netlist."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    module = re.search(r"^module\s+%s\b(.*?)^endmodule" % CELL, text, re.S | re.M)
    if not module:
        sys.exit(f"check_abstract: FAIL, no module {CELL} in {path}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, _, high, low, names in declaration.findall(module.group(1)):
        for port in names.split(","):
            port = port.strip()
            if not high:
                ports[port] = direction.upper()
                continue
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{port}[{bit}]"] = direction.upper()
    if not ports:
        sys.exit(f"check_abstract: FAIL, module {CELL} in {path} declares no ports")
    return ports


def plan(pin):
    """Edge and layer of a signal pin in the pin plan."""
    if pin.startswith("ing"):
        return "north", "M5"
    if pin.startswith("egr"):
        return "south", "M5"
    return "west", "M4"


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

database = odb.dbDatabase.create()
odb.read_lef(database, tech_path)
if database.getTech() is None:
    sys.exit(f"check_abstract: FAIL, no technology read from {tech_path}")
if odb.read_lef(database, lef_path) is None:
    sys.exit(f"check_abstract: FAIL, {lef_path} could not be read")
master = database.findMaster(CELL)
if master is None:
    sys.exit(f"check_abstract: FAIL, {lef_path} has no macro {CELL}")
if master.getType() != "BLOCK":
    fail(f"class {master.getType()}, expected BLOCK")

dbu = database.getTech().getDbUnitsPerMicron()
width = master.getWidth()
height = master.getHeight()

# ----------------------------------------------------------------------------
# Pins against the netlist
# ----------------------------------------------------------------------------

ports = netlist_ports(netlist_path)
pins = {}
for mterm in master.getMTerms():
    shapes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    pins[mterm.getName()] = (mterm.getIoType(), mterm.getSigType(), shapes)

for port, direction in sorted(ports.items()):
    if port not in pins:
        fail(f"netlist port {port} has no LEF pin")
    elif pins[port][0] != direction:
        fail(f"pin {port} is {pins[port][0]} in the LEF and {direction} in the netlist")
for pin, (direction, use, shapes) in sorted(pins.items()):
    if pin in SUPPLIES:
        continue
    if pin not in ports:
        fail(f"LEF pin {pin} is no port of the netlist")
    if use not in ("SIGNAL", "CLOCK"):
        fail(f"pin {pin} has use {use}")

# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------

# Each stream's pins stand over or under its own tile, so the groups of
# tiles 0 to 3 follow each other from west to east
spans = {}
for pin, (direction, use, shapes) in sorted(pins.items()):
    if pin in SUPPLIES:
        continue
    edge, layer = plan(pin)
    if len(shapes) != 1:
        fail(f"pin {pin} has {len(shapes)} shapes, expected 1")
        continue
    box = shapes[0]
    if box.getTechLayer().getName() != layer:
        fail(f"pin {pin} is on {box.getTechLayer().getName()}, the plan puts it on {layer}")
    touches = {"north": box.yMax() == height, "south": box.yMin() == 0, "west": box.xMin() == 0}
    if not touches[edge]:
        fail(f"pin {pin} does not touch the {edge} edge")
    if box.xMin() < 0 or box.yMin() < 0 or box.xMax() > width or box.yMax() > height:
        fail(f"pin {pin} reaches outside the outline")
    group = re.match(r"(ing|egr)(\d)_", pin)
    if group:
        low, high = spans.get(group.groups(), (box.xMin(), box.xMax()))
        spans[group.groups()] = (min(low, box.xMin()), max(high, box.xMax()))

for stream in ("ing", "egr"):
    for tile in range(4):
        if (stream, str(tile)) not in spans:
            fail(f"no {stream}{tile}_* pins")
    for tile in range(3):
        west = spans.get((stream, str(tile)))
        east = spans.get((stream, str(tile + 1)))
        if west and east and west[1] >= east[0]:
            fail(f"{stream}{tile}_* pins reach past those of {stream}{tile + 1}_*")

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

straps = {}
for supply, use in SUPPLIES.items():
    if supply not in pins:
        fail(f"no supply pin {supply}")
        continue
    direction, pin_use, shapes = pins[supply]
    if pin_use != use or direction != "INOUT":
        fail(f"supply pin {supply} is {direction} {pin_use}, expected INOUT {use}")
    layers = sorted({box.getTechLayer().getName() for box in shapes})
    if layers != [SUPPLY_LAYER]:
        fail(f"supply pin {supply} has shapes on {layers}, expected {SUPPLY_LAYER} only")
    # Straps run north-south over at least nine tenths of the outline
    straps[supply] = sum(1 for box in shapes
                         if box.yMax() - box.yMin() >= 0.9 * height
                         and box.xMax() - box.xMin() < box.yMax() - box.yMin())
    if straps[supply] == 0 or straps[supply] != len(shapes):
        fail(f"supply pin {supply}: {straps[supply]} of {len(shapes)} shapes are north-south straps")

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

covered = {}
for box in master.getObstructions():
    layer = box.getTechLayer().getName()
    whole = box.xMin() <= 0 and box.yMin() <= 0 and box.xMax() >= width and box.yMax() >= height
    covered[layer] = covered.get(layer, False) or whole
if sorted(covered) != sorted(OBSTRUCTED):
    fail(f"obstructions on {sorted(covered)}, expected {OBSTRUCTED}")
for layer in OBSTRUCTED:
    if not covered.get(layer):
        fail(f"{layer} is not obstructed over the whole outline")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

signals = len([pin for pin in pins if pin not in SUPPLIES])
print(f"check_abstract: {lef_path}: {width / dbu:.3f} x {height / dbu:.3f} um, "
      f"{signals} signal pins against {len(ports)} netlist ports, "
      f"VDD {straps.get('VDD', 0)} and VSS {straps.get('VSS', 0)} straps, "
      f"obstructed {', '.join(sorted(covered))}")
for message in failures[:40]:
    print(f"check_abstract: {message}")
if len(failures) > 40:
    print(f"check_abstract: and {len(failures) - 40} more")
if failures:
    print(f"check_abstract: FAIL, {len(failures)} findings")
    sys.exit(1)
print("check_abstract: PASS")
