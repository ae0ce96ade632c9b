# ============================================================================
# held_route.py
# Detailed route of the changed nets around held wires
# ============================================================================

# The detailed router routes every net that has guides again, and its
# new routes of nets that no repair touched cost 70 ps of setup on the
# routed tile (run 18) and on the top (run 25). Here, in a scratch session
# read from the repaired DEF, every unchanged signal net becomes a special
# net whose routed shapes are fixed special wires, so that the router
# routes the changed nets alone and around them. The routes are carried
# back into the repaired database by import_routes.py.
#
# LBS_ECO_HELD names the folder that eco_write_held filled (repaired.def,
# guides.txt, changed.txt, changed_cells.txt). Each round N writes
# round_N.def, routed_N.txt (the nets that it routed) and drc_N.rpt there,
# and the last one routed_nets.txt.
#
# A held wire can stand where a changed net must go. On run 33's tile the
# router kept 17 such violations from its sixth iteration on, most of them
# held M2 wires over the pins of new cells, so held nets with M1, V1 or M2
# shapes on a new or moved cell's pins are routed with the changed nets
# from the start. A round that still ends with violations hands the nets
# that they name to a next round, in a new session, which reads the last
# round's routes and holds every other net, the ones routed before included.

import os
import re
import sys
import time

import odb
from openroad import Design, Tech


def fail(message):
    print("held_route: FAIL, " + message)
    sys.exit(1)


def names_in(path):
    return set(line.strip() for line in open(path) if line.strip())


directory = os.environ["LBS_ECO_HELD"]
round_number = int(os.environ.get("LBS_HELD_ROUND", "1"))
if round_number == 1:
    for name in os.listdir(directory):
        if re.match(r"(round|routed|drc|reroute|guides)_\d+\.(def|txt|rpt)$", name) or name == "routed_nets.txt":
            os.remove(os.path.join(directory, name))

tech = Tech()
for lef in [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
source = "repaired.def" if round_number == 1 else "round_%d.def" % (round_number - 1)
design.readDef(os.path.join(directory, source))
block = design.getBlock()

changed = names_in(os.path.join(directory, "changed.txt"))
if not changed:
    fail("no changed net listed")
if round_number == 1:
    route_set = set(changed)
else:
    route_set = names_in(os.path.join(directory, "reroute_%d.txt" % round_number))
missing = [name for name in route_set if block.findNet(name) is None]
if missing:
    fail("%d nets to route not in the DEF, such as %s" % (len(missing), missing[:3]))


def signal(net):
    return not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")


# Nets that lost their wires without a change of pins
#
# The repair can leave a net of unchanged pins without its wire (four
# buffer-to-buffer nets on run 40's top), which no list names and which
# the sign-off then found without parasitics. Every signal net of two or
# more pins without a wire is routed in the first round.
if round_number == 1:
    wireless = set(net.getName() for net in block.getNets()
                   if signal(net) and net.getWire() is None and net.getName() not in route_set
                   and net.getITermCount() + net.getBTermCount() > 1)
    route_set |= wireless
    print("held_route: %d unchanged nets without a wire are routed too" % len(wireless))

# Every net routed again
#
# On the top, the held route had to release 17,405 held nets beside the
# changed ones and was clean only at the last of its 17 iterations (run
# 40). A route of every net from the kept guides converged with six
# iterations to spare and gave the same setup within 1 ps (run 41). With
# LBS_HELD_ALL set to 1 the first round holds no net and routes every
# signal net of two or more pins.
route_all = os.environ.get("LBS_HELD_ALL", "0") == "1"
if round_number == 1 and route_all:
    route_set |= set(net.getName() for net in block.getNets()
                     if signal(net) and net.getITermCount() + net.getBTermCount() > 1)
    print("held_route: every signal net is routed, %d nets" % len(route_set))


# Held nets over the pins of new or moved cells
if round_number == 1 and not route_all:
    cells = names_in(os.path.join(directory, "changed_cells.txt"))
    bucket_size = 2000
    pins = {}
    for name in cells:
        inst = block.findInst(name)
        if inst is None:
            fail("changed cell %s not in the DEF" % name)
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = iterm.getBBox()
            for x in range(box.xMin() // bucket_size, box.xMax() // bucket_size + 1):
                for y in range(box.yMin() // bucket_size, box.yMax() // bucket_size + 1):
                    pins.setdefault((x, y), []).append(box)
    layers = set(block.getTech().findLayer(name).getName() for name in ("M1", "V1", "M2"))
    margin = 40
    crossing = set()
    for net in block.getNets():
        if not signal(net) or net.getName() in route_set or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        paths.begin(net.getWire())
        found = False
        while not found and paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    if via.getBottomLayer().getName() not in layers:
                        continue
                elif shape.getTechLayer().getName() not in layers:
                    continue
                x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
                for x in range(x0 // bucket_size, x1 // bucket_size + 1):
                    for y in range(y0 // bucket_size, y1 // bucket_size + 1):
                        for box in pins.get((x, y), ()):
                            if (x0 <= box.xMax() + margin and x1 >= box.xMin() - margin
                                    and y0 <= box.yMax() + margin and y1 >= box.yMin() - margin):
                                found = True
                                break
                        if found:
                            break
                    if found:
                        break
                if found:
                    break
        if found:
            crossing.add(net.getName())
    route_set |= crossing
    print("held_route: %d held nets cross the pins of %d new or moved cells and are routed too"
          % (len(crossing), len(cells)))

# Held nets at the mouths of the channels between hardened blocks
#
# Over a block only its free layers are left, so the nets between the
# bands and the channels all pass the channels' mouths. On run 36's top,
# 290 of the first round's 309 violations lay within 10 um of one mouth
# (tile 1's north-east corner), nearly all between routed nets around held
# wires that left them no room. With LBS_HELD_MOUTH_MASTER naming the
# block's master, every held net with a shape within LBS_HELD_MOUTH_UM
# (10 um) of a mouth, across the channel and along the block edges, is
# routed with the changed nets from the start.
mouth_master = os.environ.get("LBS_HELD_MOUTH_MASTER", "")
if round_number == 1 and mouth_master and not route_all:
    units = block.getDbUnitsPerMicron()
    reach = int(float(os.environ.get("LBS_HELD_MOUTH_UM", "10")) * units)
    blocks = sorted((inst.getBBox() for inst in block.getInsts()
                     if inst.getMaster().getName() == mouth_master), key=lambda box: box.xMin())
    if len(blocks) < 2:
        fail("%d instances of %s, no channel between them" % (len(blocks), mouth_master))
    windows = []
    for left, right in zip(blocks, blocks[1:]):
        if left.yMax() <= right.yMin() or right.yMax() <= left.yMin():
            continue
        x0, x1 = left.xMax() - reach, right.xMin() + reach
        for edge in (max(left.yMax(), right.yMax()), min(left.yMin(), right.yMin())):
            windows.append((x0, edge - reach, x1, edge + reach))
    if not windows:
        fail("no channel mouth found between the %d instances of %s" % (len(blocks), mouth_master))
    at_mouths = set()
    for net in block.getNets():
        if not signal(net) or net.getName() in route_set or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        paths.begin(net.getWire())
        found = False
        while not found and paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if any(shape.xMax() >= x0 and shape.xMin() <= x1 and shape.yMax() >= y0 and shape.yMin() <= y1
                       for x0, y0, x1, y1 in windows):
                    found = True
                    break
        if found:
            at_mouths.add(net.getName())
    route_set |= at_mouths
    print("held_route: %d held nets pass %d channel mouths and are routed too" % (len(at_mouths), len(windows)))

# Nets of this round lose their old wires, held ones of an earlier round
# their special wires, and are routed from their guides
for name in route_set:
    net = block.findNet(name)
    if net.isSpecial():
        net.destroySWires()
        net.clearSpecial()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

# Held nets
# The repair sessions' extraction orders every wire into one path through
# its vias, and read back from the DEF such a path loses the end of its last
# segment, so the first round holds each net at the shapes of the routed
# database that the stage started from (LBS_ECO_ROUTED), which the import
# gives it again. Held at the DEF's shapes, run 43's tile came out with a
# short between two clock nets once the import had put the routed shapes
# back.
start = time.time()
held = 0
shapes = 0
routed_block = None
if round_number == 1 and not route_all:
    routed = odb.dbDatabase.create()
    odb.read_db(routed, os.environ["LBS_ECO_ROUTED"])
    routed_block = routed.getChip().getBlock()
scratch_tech = block.getTech()
for net in list(block.getNets()):
    if not signal(net) or net.getName() in route_set:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    held_wire = wire
    if routed_block is not None:
        routed_net = routed_block.findNet(net.getName())
        if routed_net is None or routed_net.getWire() is None:
            fail("held net %s has no wire in %s" % (net.getName(), os.environ["LBS_ECO_ROUTED"]))
        held_wire = routed_net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(held_wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                if shape.getTechVia() is not None:
                    via = scratch_tech.findVia(shape.getTechVia().getName())
                else:
                    via = block.findVia(shape.getVia().getName())
                if via is None:
                    fail("net %s: via of the routed database not in the DEF" % net.getName())
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                layer = scratch_tech.findLayer(shape.getTechLayer().getName())
                odb.dbSBox_create(swire, layer, shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
if routed_block is not None:
    odb.dbDatabase.destroy(routed)
print("held_route: round %d, %d nets held as %d special shapes, %d nets to route, %.0f s"
      % (round_number, held, shapes, len(route_set), time.time() - start))

# Guides of the nets to route
guides = os.path.join(directory, "guides_%d.txt" % round_number)
kept = 0
with open(guides, "w") as output:
    keep = False
    for line in open(os.path.join(directory, "guides.txt")):
        text = line.strip()
        if text and text not in "()" and len(text.split()) == 1:
            keep = text in route_set
            kept += keep
        if keep:
            output.write(line)
if kept != len(route_set):
    fail("guides found for %d of %d nets to route" % (kept, len(route_set)))
design.evalTclString("read_guides " + guides)

# Route
report_file = os.path.join(directory, "drc_%d.rpt" % round_number)
arguments = ["-output_drc", report_file, "-verbose", "1"]
for variable, flag in (("dbProcessNode", "-db_process_node"), ("OR_SEED", "-or_seed"),
                       ("OR_K", "-or_k"), ("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                       ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer"),
                       ("DISABLE_VIA_GEN", "-disable_via_gen"),
                       ("REPAIR_PDN_VIA_LAYER", "-repair_pdn_vias")):
    if os.environ.get(variable):
        arguments += [flag, os.environ[variable]]
# At most 16 iterations a round. With 8, the top's first round was still
# falling when it ended (506, 362, 309 violations in run 36), and a later
# round, which holds the wires of the earlier ones, ends worse than the
# round before it (runs 36 and 38); with 16, run 38's tile held one
# violation from the tenth iteration on, where 8 had left three.
arguments += ["-droute_end_iter", os.environ.get("LBS_HELD_ITERATIONS", "16")]
design.evalTclString("set_thread_count %s" % os.environ.get("NUM_CORES", "4"))
design.evalTclString("set_routing_layers -signal %s-%s"
                     % (os.environ["MIN_ROUTING_LAYER"], os.environ["MAX_ROUTING_LAYER"]))
start = time.time()
design.evalTclString("detailed_route " + " ".join(arguments))
violations = design.evalTclString("drt::detailed_route_num_drvs").strip()
report = open(report_file).read()
markers = report.count("violation type:")
print("held_route: round %d, %s violations, %d markers after %.0f min"
      % (round_number, violations, markers, (time.time() - start) / 60))

unrouted = [name for name in route_set if block.findNet(name).getWire() is None
            and block.findNet(name).getITermCount() + block.findNet(name).getBTermCount() > 1]
if unrouted:
    fail("%d nets left without a wire, such as %s" % (len(unrouted), unrouted[:3]))

# The held nets stay special in this round's DEF, so the next round holds
# them as they are, and each net's route is read from the last round that
# routed it
with open(os.path.join(directory, "routed_%d.txt" % round_number), "w") as output:
    output.write("\n".join(sorted(route_set)) + "\n")
design.evalTclString("write_def " + os.path.join(directory, "round_%d.def" % round_number))

# Nets named by the violations, for the next round
if violations != "0" or markers != 0:
    named = set(name.replace("\\", "") for name in re.findall(r"net:(\S+)", report))
    again = sorted(net.getName() for net in block.getNets()
                   if net.getSigType() not in ("POWER", "GROUND") and net.getName().replace("\\", "") in named)
    if not again or round_number >= int(os.environ.get("LBS_HELD_ROUNDS", "3")):
        fail("%s routing violations left after round %d, %d nets named in %s"
             % (violations, round_number, len(again), report_file))
    with open(os.path.join(directory, "reroute_%d.txt" % (round_number + 1)), "w") as output:
        output.write("\n".join(again) + "\n")
    print("held_route: round %d hands %d nets to the next, such as %s" % (round_number, len(again), again[:3]))

    # The next round replaces this session, whose memory it would otherwise keep
    environment = dict(os.environ, LBS_HELD_ROUND=str(round_number + 1))
    command = [os.environ["OPENROAD_EXE"], "-exit", "-no_init", "-no_splash", "-threads",
               os.environ.get("NUM_CORES", "4"), "-python", os.path.abspath(__file__)]
    sys.stdout.flush()
    os.execve(command[0], command, environment)

last_round = {}
for number in range(1, round_number + 1):
    for name in names_in(os.path.join(directory, "routed_%d.txt" % number)):
        last_round[name] = number
with open(os.path.join(directory, "routed_nets.txt"), "w") as output:
    output.write("".join("%s %d\n" % (name, last_round[name]) for name in sorted(last_round)))
