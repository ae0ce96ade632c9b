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
# guides.txt, changed.txt). routed.def, drc.rpt and routed_nets.txt are
# written there.
#
# A held wire can stand where a changed net must go, and the router then
# keeps a few violations that it cannot clear (17 from the sixth iteration on
# the tile of run 33). A round that ends with violations releases the held
# nets that they name, and the next round, in a new session, routes those
# too. Every round lists what it released in released.txt.

import os
import re
import sys
import time

import odb
from openroad import Design, Tech


def fail(message):
    print("held_route: FAIL, " + message)
    sys.exit(1)


directory = os.environ["LBS_ECO_HELD"]
tech = Tech()
for lef in [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.path.join(directory, "repaired.def"))
block = design.getBlock()

changed = set(line.strip() for line in open(os.path.join(directory, "changed.txt")) if line.strip())
if not changed:
    fail("no changed net listed")
released_file = os.path.join(directory, "released.txt")
round_number = int(os.environ.get("LBS_HELD_ROUND", "1"))
if round_number == 1 and os.path.exists(released_file):
    os.remove(released_file)
if os.path.exists(released_file):
    changed |= set(line.strip() for line in open(released_file) if line.strip())
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    fail("%d changed nets not in the DEF, such as %s" % (len(missing), missing[:3]))

# A released net is routed again from its guides, without its old wires
for name in changed:
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)

# Held nets
start = time.time()
held = 0
shapes = 0
for net in list(block.getNets()):
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getName() in changed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print("held_route: %d nets held as %d special shapes, %d changed nets to route, %.0f s"
      % (held, shapes, len(changed), time.time() - start))

# Guides of the changed nets
guides = os.path.join(directory, "guides_changed.txt")
kept = 0
with open(guides, "w") as output:
    keep = False
    for line in open(os.path.join(directory, "guides.txt")):
        text = line.strip()
        if text and text not in "()" and len(text.split()) == 1:
            keep = text in changed
            kept += keep
        if keep:
            output.write(line)
if kept != len(changed):
    fail("guides found for %d of %d changed nets" % (kept, len(changed)))
design.evalTclString("read_guides " + guides)

# Route
arguments = ["-output_drc", os.path.join(directory, "drc.rpt"), "-verbose", "1"]
for variable, flag in (("dbProcessNode", "-db_process_node"), ("OR_SEED", "-or_seed"),
                       ("OR_K", "-or_k"), ("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                       ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer"),
                       ("DISABLE_VIA_GEN", "-disable_via_gen"),
                       ("REPAIR_PDN_VIA_LAYER", "-repair_pdn_vias")):
    if os.environ.get(variable):
        arguments += [flag, os.environ[variable]]
arguments += ["-droute_end_iter", os.environ.get("LBS_HELD_ITERATIONS", "8")]
design.evalTclString("set_thread_count %s" % os.environ.get("NUM_CORES", "4"))
design.evalTclString("set_routing_layers -signal %s-%s"
                     % (os.environ["MIN_ROUTING_LAYER"], os.environ["MAX_ROUTING_LAYER"]))
start = time.time()
design.evalTclString("detailed_route " + " ".join(arguments))
violations = design.evalTclString("drt::detailed_route_num_drvs").strip()
report = open(os.path.join(directory, "drc.rpt")).read()
markers = report.count("violation type:")
print("held_route: round %d, %s violations, %d markers after %.0f min"
      % (round_number, violations, markers, (time.time() - start) / 60))

# Held nets in the way, for the next round
if violations != "0" or markers != 0:
    named = set(name.replace("\\", "") for name in re.findall(r"net:(\S+)", report))
    release = sorted(net.getName() for net in block.getNets()
                     if net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")
                     and net.getName() not in changed and net.getName().replace("\\", "") in named)
    if not release or round_number >= int(os.environ.get("LBS_HELD_ROUNDS", "3")):
        fail("%s routing violations left after round %d, %d held nets named in drc.rpt"
             % (violations, round_number, len(release)))
    with open(released_file, "a") as output:
        output.write("\n".join(release) + "\n")
    print("held_route: round %d releases %d held nets, such as %s" % (round_number, len(release), release[:3]))
    # The next round replaces this session, whose memory it would otherwise keep
    environment = dict(os.environ, LBS_HELD_ROUND=str(round_number + 1))
    command = [os.environ["OPENROAD_EXE"], "-exit", "-no_init", "-no_splash", "-threads",
               os.environ.get("NUM_CORES", "4"), "-python", os.path.abspath(__file__)]
    sys.stdout.flush()
    os.execve(command[0], command, environment)

unrouted = [name for name in changed if block.findNet(name).getWire() is None
            and block.findNet(name).getITermCount() + block.findNet(name).getBTermCount() > 1]
if unrouted:
    fail("%d nets left without a wire, such as %s" % (len(unrouted), unrouted[:3]))
with open(os.path.join(directory, "routed_nets.txt"), "w") as output:
    output.write("\n".join(sorted(changed)) + "\n")
design.evalTclString("write_def " + os.path.join(directory, "routed.def"))
