# ============================================================================
# import_routes.py
# Routes of the changed nets back into the repaired database
# ============================================================================

# Reads changed.txt, routed_nets.txt and each round's DEF from the folder
# LBS_ECO_HELD, the repaired database LBS_ECO_INPUT and the routed database
# that the stage started from, LBS_ECO_ROUTED, and writes LBS_ECO_OUTPUT.
# Every other net takes its wires from LBS_ECO_ROUTED.

import os
import re
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print("import_routes: FAIL, " + message)
    sys.exit(1)


def wire_shapes(wire):
    shapes = set()
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.add((via.getName(),) + tuple(shape.getViaXY()))
            else:
                shapes.add((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def read_routes(path, names):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        fail("no NETS section in " + path)
    routes = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        if name in names:
            at = entry.find("+ ROUTED")
            routes[name] = entry[at + len("+ ROUTED"):].rstrip().rstrip(";") if at >= 0 else ""
    return routes


# DEF routing statements: a layer, then points, vias and patches, and NEW
# before the next path. A point's '*' repeats the coordinate before it.
# A net with a non-default rule (the clock tree's) draws its paths at the
# rule's widths, except the TAPER paths at its pins, which keep the
# default width.
def encode(net, route):
    block = net.getBlock()
    tech = block.getTech()
    rule = net.getNonDefaultRule()
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    tokens = re.findall(r"\(|\)|[^\s()]+", route)
    index = 0
    x = y = None
    while index < len(tokens):
        if tokens[index] == "NEW":
            index += 1
        layer = tech.findLayer(tokens[index])
        if layer is None:
            fail("net %s: layer expected, read '%s'" % (net.getName(), tokens[index]))
        index += 1
        layer_rule = rule.getLayerRule(layer) if rule is not None else None
        if index < len(tokens) and tokens[index] == "TAPER":
            layer_rule = None
            index += 1
        elif index < len(tokens) and tokens[index] == "TAPERRULE":
            fail("net %s: TAPERRULE not read" % net.getName())
        if layer_rule is not None:
            encoder.newPath(layer, "ROUTED", layer_rule)
        else:
            encoder.newPath(layer, "ROUTED")
        while index < len(tokens) and tokens[index] != "NEW":
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                if len(values) == 3:
                    encoder.addPoint(x, y, int(values[2]))
                elif len(values) == 2:
                    encoder.addPoint(x, y)
                else:
                    fail("net %s: unread point %s" % (net.getName(), values))
                index = close + 1
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    fail("net %s: unread patch" % net.getName())
                encoder.addRect(*[int(value) for value in tokens[index + 2:index + 6]])
                index += 7
            elif tech.findVia(token) is not None:
                encoder.addTechVia(tech.findVia(token))
                index += 1
            elif block.findVia(token) is not None:
                encoder.addVia(block.findVia(token))
                index += 1
            else:
                fail("net %s: unread routing word '%s'" % (net.getName(), token))
    encoder.end()


directory = os.environ["LBS_ECO_HELD"]
source = os.environ["LBS_ECO_INPUT"]
target = os.environ["LBS_ECO_OUTPUT"]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# The changed nets and the held nets that the held route routed too, each
# with the last round that routed it
changed = set(line.strip() for line in open(os.path.join(directory, "changed.txt")) if line.strip())
last_round = {}
for line in open(os.path.join(directory, "routed_nets.txt")):
    fields = line.split()
    if len(fields) != 2 or not fields[1].isdigit():
        fail("unread line in routed_nets.txt: '%s'" % line.rstrip())
    last_round[fields[0]] = int(fields[1])
if not changed <= set(last_round):
    fail("%d changed nets missing from routed_nets.txt" % len(changed - set(last_round)))

# Vias that the router made in the scratch sessions
added_vias = 0
routes = {}
for number in sorted(set(last_round.values())):
    path = os.path.join(directory, "round_%d.def" % number)
    scratch = odb.dbDatabase.create()
    for lef in [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split():
        odb.read_lef(scratch, lef)
    odb.read_def(scratch.getTech(), path)
    for via in scratch.getChip().getBlock().getVias():
        if block.findVia(via.getName()) is None:
            odb.dbVia.copy(block, via)
            added_vias += 1
    odb.dbDatabase.destroy(scratch)
    names = set(name for name, last in last_round.items() if last == number)
    routes.update(read_routes(path, names))

held = sorted(net.getName() for net in block.getNets()
              if net.getWire() is not None and net.getName() not in last_round)
for name in sorted(last_round):
    net = block.findNet(name)
    if net is None:
        fail("routed net %s not in %s" % (name, source))
    if name in changed and net.getWire() is not None:
        fail("changed net %s still has a wire" % name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if routes.get(name):
        encode(net, routes[name])
    elif net.getITermCount() + net.getBTermCount() > 1:
        fail("net %s has no route in round_%d.def" % (name, last_round[name]))

# Every signal net of two or more pins leaves with a wire
unrouted = sorted(net.getName() for net in block.getNets()
                  if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")
                  and net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1)
if unrouted:
    fail("%d signal nets without a wire, such as %s" % (len(unrouted), unrouted[:4]))

# Held nets
# The repair sessions' extraction orders every wire into one path through
# its vias, which splits straight runs at their junctions: the sign-off's
# routing check then read 16,051 M2 minimum-area and 4,801 corner-spacing
# violations on run 43's tile, and its GDS lacked the ends of 13 M2 wires.
# The held nets take their wires again from the routed database, as the
# router wrote them, and each must give that database's shapes.
routed = odb.dbDatabase.create()
odb.read_db(routed, os.environ["LBS_ECO_ROUTED"])
routed_def = os.path.join(directory, "routed_input.def")
odb.write_def(routed.getChip().getBlock(), routed_def)
reference = {}
for name in held:
    net = routed.getChip().getBlock().findNet(name)
    if net is None or net.getWire() is None:
        fail("held net %s has no wire in %s" % (name, os.environ["LBS_ECO_ROUTED"]))
    reference[name] = wire_shapes(net.getWire())
odb.dbDatabase.destroy(routed)
held_routes = read_routes(routed_def, set(held))
for name in held:
    net = block.findNet(name)
    odb.dbWire_destroy(net.getWire())
    if not held_routes.get(name):
        fail("held net %s has no route in %s" % (name, routed_def))
    encode(net, held_routes[name])
    if wire_shapes(net.getWire()) != reference[name]:
        fail("held net %s: its shapes differ from the routed database's" % name)
os.remove(routed_def)
kept = len(held)
print("import_routes: %d changed and %d held nets routed in %d rounds, %d vias added, %d other nets with their routed wires"
      % (len(changed), len(last_round) - len(changed), max(last_round.values()), added_vias, kept))

design.evalTclString("filler_placement $::env(FILL_CELLS)")
design.evalTclString("source $::env(LBS_ROOT)/flow/common/supplies.tcl")
design.writeDb(target)
