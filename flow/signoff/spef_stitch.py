#!/usr/bin/env python3
# ============================================================================
# spef_stitch.py
# One flat SPEF from the top's and the tile's
# ============================================================================
import argparse
import os
import re
import sys
import time

# Header lines both files must share
SHARED_HEADER = ("*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
                 "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")

# Stands for a tile's instance path until each copy is written. A control
# character cannot occur in a SPEF name.
PLACE = "\x00"

# A failed run leaves no output behind, whole or partial
partial_path = None


def fail(message):
    print(f"spef_stitch: FAIL, {message}", file=sys.stderr)
    if partial_path and os.path.exists(partial_path):
        os.remove(partial_path)
    sys.exit(1)


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


class Spef:
    def __init__(self, path):
        self.path = path
        try:
            self.handle = open(path, encoding="utf-8")
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        self.line_number = 0
        self.header = {}
        self.names = {}
        self.ports = {}
        self.pending = None

        # Header, name map and ports
        section = "header"
        for line in self.lines():
            if line.startswith("*D_NET "):
                self.pending = line
                break
            if line in ("*NAME_MAP", "*PORTS"):
                section = line
                continue
            fields = line.split()
            if section == "header" and line.startswith("*"):
                key, _, value = line.partition(" ")
                self.header[key] = value.strip()
            elif section == "*NAME_MAP" and len(fields) == 2 and fields[0][1:].isdigit():
                self.names[fields[0]] = fields[1]
            elif section == "*PORTS" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                self.ports[fields[0]] = fields[1]
            else:
                self.unreadable(line)
        if self.pending is None:
            fail(f"{path} holds no *D_NET")
        for key in SHARED_HEADER + ("*DESIGN",):
            if key not in self.header:
                fail(f"{path} has no {key} line")
        self.design = self.header["*DESIGN"].strip('"')
        self.divider = self.header["*DIVIDER"]
        self.delimiter = self.header["*DELIMITER"]

    def lines(self):
        try:
            for line in self.handle:
                self.line_number += 1
                line = line.strip()
                if line:
                    yield line
        except UnicodeDecodeError:
            fail(f"{self.path} line {self.line_number + 1} is not text")

    def unreadable(self, line):
        fail(f"{self.path} line {self.line_number} is unreadable: '{line[:120]}'")

    def name(self, token):
        if token in self.names:
            return self.names[token]
        if token.startswith("*"):
            fail(f"{self.path} line {self.line_number}: {token} is not in the name map")
        return token

    # Nets with their names as written
    def nets(self):
        line = self.pending
        lines = self.lines()
        while line is not None:
            fields = line.split()
            if len(fields) != 3 or fields[0] != "*D_NET" or number(fields[2]) is None:
                self.unreadable(line)
            name, total = fields[1], fields[2]
            connections, capacitors, resistors = [], [], []
            section = None
            line = None
            for line in lines:
                if line in ("*CONN", "*CAP", "*RES"):
                    section = line
                    continue
                if line == "*END":
                    break
                fields = line.split()
                if section == "*CONN":
                    if len(fields) < 3 or fields[0] not in ("*I", "*P") or fields[2] not in ("I", "O", "B"):
                        self.unreadable(line)
                    connections.append(fields)
                elif section == "*CAP":
                    if len(fields) not in (3, 4) or not fields[0].isdigit() or number(fields[-1]) is None:
                        self.unreadable(line)
                    capacitors.append(fields[1:])
                elif section == "*RES":
                    if len(fields) != 4 or not fields[0].isdigit() or number(fields[3]) is None:
                        self.unreadable(line)
                    resistors.append(fields[1:])
                else:
                    self.unreadable(line)
            else:
                fail(f"{self.path} ends inside net {self.name(name)}")
            yield self.name(name), total, connections, capacitors, resistors
            line = next(lines, None)
        self.handle.close()


def placed(rows, instance):
    return [[field.replace(PLACE, instance) for field in fields] for fields in rows]


def net_text(name, total, connections, capacitors, resistors):
    lines = [f"*D_NET {name} {total}", "*CONN"]
    lines += [" ".join(fields) for fields in connections]
    lines.append("*CAP")
    lines += [f"{index} {' '.join(fields)}" for index, fields in enumerate(capacitors, 1)]
    lines.append("*RES")
    lines += [f"{index} {' '.join(fields)}" for index, fields in enumerate(resistors, 1)]
    lines += ["*END", "", ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="One flat SPEF from the top's and the tile's")
parser.add_argument("--top", required=True, help="SPEF of the top, tiles as cells")
parser.add_argument("--tile", required=True, help="SPEF of the tile")
parser.add_argument("--tile-netlist", required=True, help="netlist of the tile")
parser.add_argument("output", help="folder for <top design>.spef")
options = parser.parse_args()

started = time.monotonic()
if not os.path.isdir(options.output):
    fail(f"no folder {options.output}")

top = Spef(options.top)
tile = Spef(options.tile)
for key in SHARED_HEADER:
    if top.header[key] != tile.header[key]:
        fail(f"{key} is '{top.header[key]}' in {top.path} and '{tile.header[key]}' in {tile.path}")
divider, delimiter = top.divider, top.delimiter

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

# Tile names get the instance path in front, and a tile port becomes the
# instance's pin, as the top writes it. Every node is renamed the same way
# wherever it appears, so coupling capacitances keep their node on the other
# net and stay coupled.
def tile_node(token):
    head, separator, tail = token.partition(delimiter)
    if separator or token.startswith("*"):
        return PLACE + divider + tile.name(head) + separator + tail
    if token not in tile.ports:
        fail(f"{tile.path} line {tile.line_number}: node {token} is neither a port nor a pin")
    return PLACE + delimiter + token


tile_text = []
port_nets = {}
for name, total, connections, capacitors, resistors in tile.nets():
    ports = [fields for fields in connections if fields[0] == "*P"]

    # Node names
    for fields in connections:
        fields[1] = tile_node(fields[1])
    for fields in capacitors:
        fields[0] = tile_node(fields[0])
        if len(fields) == 3:
            fields[1] = tile_node(fields[1])
    for fields in resistors:
        fields[0] = tile_node(fields[0])
        fields[1] = tile_node(fields[1])

    # Nets inside the tile
    if not ports:
        tile_text.append(net_text(PLACE + divider + name, total, connections, capacitors, resistors))
        continue

    # A net on two ports would join two top nets through the tile
    if len(ports) > 1:
        port_list = ", ".join(fields[1].split(delimiter, 1)[1] for fields in ports)
        fail(f"tile net {name} reaches ports {port_list}; feedthroughs are not stitched")
    port = ports[0][1].split(delimiter, 1)[1]
    if port in port_nets:
        fail(f"tile port {port} is on two nets")
    inside = [fields for fields in connections if fields[0] != "*P"]
    port_nets[port] = (PLACE + divider + name, total, ports[0][2], inside, capacitors, resistors)
tile_text = "".join(tile_text)

# ----------------------------------------------------------------------------
# Unused tile ports
# ----------------------------------------------------------------------------

# A tile port that no cell inside uses has no net in the tile's SPEF. The
# netlist tells it from a net that is missing.
try:
    with open(options.tile_netlist, encoding="utf-8") as handle:
        netlist = handle.read()
except (OSError, UnicodeDecodeError) as error:
    fail(f"cannot read {options.tile_netlist}: {error}")
module = re.search(rf"\bmodule\s+{re.escape(tile.design)}\b(.*?)\bendmodule\b", netlist, re.S)
if module is None:
    fail(f"{options.tile_netlist} has no module {tile.design}")
statements = module.group(1).split(";")[1:]
uses = ";".join(statement for statement in statements
                if not re.match(r"\s*(input|output|inout|wire)\b", statement))
unused = set()
for port in set(tile.ports) - set(port_nets):
    # A bus counts as used when any of its bits is
    base = re.escape(port.split("[")[0])
    if re.search(rf"(?<![\w$\\]){base}(?![\w$])", uses) is None:
        unused.add(port)

# ----------------------------------------------------------------------------
# Top, with the tile's part of each crossing net
# ----------------------------------------------------------------------------

output_path = os.path.join(options.output, f"{top.design}.spef")
partial_path = output_path + ".partial"
handle = open(partial_path, "w", encoding="utf-8")

# Header and ports
header = dict(top.header)
header["*DATE"] = time.strftime('"%H:%M:%S %A %B %d, %Y"')
header["*PROGRAM"] = '"spef_stitch.py"'
for key in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION") + SHARED_HEADER:
    if key in header:
        handle.write(f"{key} {header[key]}\n")
handle.write("\n*PORTS\n")
handle.write("".join(f"{port} {direction}\n" for port, direction in top.ports.items()))
handle.write("\n")


def top_node(token):
    head, separator, tail = token.partition(delimiter)
    return top.name(head) + separator + tail


tiles = {}
joined = set()
crossing = 0
for name, total, connections, capacitors, resistors in top.nets():

    # Node names
    for fields in connections:
        fields[1] = top_node(fields[1])
    for fields in capacitors:
        fields[0] = top_node(fields[0])
        if len(fields) == 3:
            fields[1] = top_node(fields[1])
    for fields in resistors:
        fields[0] = top_node(fields[0])
        fields[1] = top_node(fields[1])

    # Tile pins
    kept = []
    stitched = False
    for fields in connections:
        if fields[-2:] != ["*D", tile.design]:
            kept.append(fields)
            continue
        instance, _, port = fields[1].partition(delimiter)
        tiles.setdefault(instance, set()).add(port)
        if port not in tile.ports:
            fail(f"top net {name} reaches {instance}{delimiter}{port}, which is not a port of {tile.design}")
        if port not in port_nets:
            if port not in unused:
                fail(f"top net {name} reaches {instance}{delimiter}{port}, which has no net in {tile.path}")
            kept.append(fields)
            continue
        inside_name, inside_total, direction, inside, inside_capacitors, inside_resistors = port_nets[port]
        if direction != fields[2]:
            fail(f"{instance}{delimiter}{port} is '{fields[2]}' in {top.path} and '{direction}' in {tile.path}")

        # The tile pin and the tile's port are one node, now inside the net
        kept += placed(inside, instance)
        capacitors += placed(inside_capacitors, instance)
        resistors += placed(inside_resistors, instance)
        total = f"{float(total) + float(inside_total):.6g}"
        joined.add((instance, port))
        stitched = True
        crossing += 1

    # The pin node gets a grounded capacitance from each file
    if stitched:
        grounded = {}
        coupled = []
        for fields in capacitors:
            if len(fields) == 2:
                grounded[fields[0]] = grounded.get(fields[0], 0.0) + float(fields[1])
            else:
                coupled.append(fields)
        capacitors = [[node, f"{value:.6g}"] for node, value in grounded.items()] + coupled
    handle.write(net_text(name, total, kept, capacitors, resistors))

# Ports of both files
if not tiles:
    fail(f"{top.path} has no instance of {tile.design}")
reached = set().union(*tiles.values())
for port in sorted(set(tile.ports) - reached):
    fail(f"tile port {port} is in {tile.path} but on no tile pin of {top.path}")

# ----------------------------------------------------------------------------
# Tile copies
# ----------------------------------------------------------------------------

# A port net whose pin the top leaves open is written as the tile's own net
open_pins = 0
for instance in sorted(tiles):
    handle.write(tile_text.replace(PLACE, instance))
    for port, (inside_name, inside_total, direction, inside, inside_capacitors, inside_resistors) \
            in sorted(port_nets.items()):
        if (instance, port) in joined:
            continue
        pin = ["*I", f"{instance}{delimiter}{port}", direction, "*D", tile.design]
        text = net_text(inside_name, inside_total, [pin] + inside, inside_capacitors, inside_resistors)
        handle.write(text.replace(PLACE, instance))
        open_pins += 1
handle.close()
os.replace(partial_path, output_path)

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

print(f"spef_stitch: {output_path}: tiles {', '.join(sorted(tiles))}, {crossing} crossing nets joined, "
      f"{open_pins} tile port nets open at the top, "
      f"{len(unused)} unused tile ports ({', '.join(sorted(unused)) or 'none'}), "
      f"{time.monotonic() - started:.0f} s")
