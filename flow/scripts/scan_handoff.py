# ============================================================================
# scan_handoff.py
# Scan hand-off file traced from the routed database
# ============================================================================
"""Usage: openroad -python -exit scan_handoff.py LEVEL DATABASE CONSTRAINTS OUTPUT
                 [BLOCK_DATABASE]

Writes OUTPUT.json and OUTPUT.txt. For lbs_top the tile's routed database
follows, and the tile chains are listed cell by cell under their instance.
"""

import json
import os
import re
import subprocess
import sys

import odb

CHAIN_COUNT = {"lbs_tile": 12, "lbs_top": 48}
BLOCK_MASTER = "lbs_tile"
SHIFT_CLOCK = "core_clk"
FORMAT = "scan hand-off 1"
GENERATOR = "flow/scripts/scan_handoff.py"

# Pins that the tester holds in each scan mode. The constraints must agree
# wherever they set a case value. They leave scan_en free in capture, so
# its network is timed there, and the value comes from this table.
MODES = {
    "shift":   {"test_mode": 1, "scan_en": 1},
    "capture": {"test_mode": 1, "scan_en": 0},
}

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND2x")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")


# Names follow DEF with the divider /, so a / inside a flat name is escaped
# as \/ like the brackets
def escape(name):
    return re.sub(r"(?<!\\)/", r"\\/", name)


def fail(message):
    sys.exit(f"scan_handoff: {message}")


def load(path):
    if not os.path.isfile(path):
        fail(f"database {path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return database, chip.getBlock()


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC runs in a bare Tcl interpreter, once for each scan mode. Object
# queries return their pattern and every other command does nothing, so
# only the clocks and case values on ports are collected.
SDC_READER = r"""
set ::env(SIGNOFF_MODE) [lindex $argv 1]
set ::cases {}
set ::clocks {}
proc unknown { args } { return "" }
rename source tcl_source
proc source { args } { return "" }
foreach query {get_ports get_pins get_clocks get_cells get_nets} {
  proc $query { args } { return [lindex $args end] }
}
proc set_case_analysis { value objects } {
  foreach object $objects { lappend ::cases [list $object $value] }
}
proc create_clock { args } {
  set options [dict create -name "" -period ""]
  set objects [lindex $args end]
  foreach {key value} [lrange $args 0 end-1] { dict set options $key $value }
  foreach object $objects {
    lappend ::clocks [list [dict get $options -name] $object [dict get $options -period] "" ""]
  }
}
proc create_generated_clock { args } {
  set options [dict create -name "" -source "" -divide_by 1]
  set objects [lindex $args end]
  foreach {key value} [lrange $args 0 end-1] { dict set options $key $value }
  foreach object $objects {
    lappend ::clocks [list [dict get $options -name] $object "" \
                        [dict get $options -source] [dict get $options -divide_by]]
  }
}
tcl_source [lindex $argv 0]
foreach entry $::cases { puts "case\t[join $entry \t]" }
foreach entry $::clocks { puts "clock\t[join $entry \t]" }
"""


def read_constraints(path, mode):
    if not os.path.isfile(path):
        fail(f"constraints {path} not found")
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", path, mode], input=SDC_READER,
                                capture_output=True, text=True, check=False)
    except OSError as error:
        fail(f"tclsh cannot run: {error}")
    if result.returncode != 0:
        fail(f"{path} cannot be read in {mode} mode: {result.stderr.strip()}")
    cases = {}
    clocks = []
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "case" and len(fields) == 3:
            cases[fields[1]] = int(fields[2])
        elif fields[0] == "clock" and len(fields) == 6:
            name, source, period, master, divide = fields[1:]
            clock = {"name": name, "source": source}
            if period:
                clock["period_ps"] = float(period)
            else:
                clock.update(master_source=master, divide_by=int(divide))
            clocks.append(clock)
        else:
            fail(f"unexpected line from the constraints reader: {line}")
    return cases, clocks


def scan_modes(path):
    modes = {}
    clocks = None
    for mode, pins in MODES.items():
        cases, mode_clocks = read_constraints(path, mode)
        for pin, value in pins.items():
            if pin in cases and cases[pin] != value:
                fail(f"{path} holds {pin} at {cases[pin]} in {mode}, the protocol at {value}")
        modes[mode] = {"pins": dict(pins),
                       "case_analysis": {pin: cases[pin] for pin in pins if pin in cases}}
        if mode == "shift":
            clocks = mode_clocks
    return modes, clocks


def clock_of(root, clocks):
    """Constraint clock defined on the port or pin at a branch root"""
    for clock in clocks:
        if clock["source"] == root:
            return clock["name"]
    fail(f"clock branch root {root} carries no clock of the constraints")
    return None


# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def clock_root(net, memo):
    """Port or cell pin at the root of a clock branch, through buffers,
    inverters and clock gates"""
    if net is None:
        return "open"
    key = net.getId()
    if key not in memo:
        root = "loop"
        current = net
        for _ in range(1000):
            source = driver(current)
            if source is None:
                root = "open"
                break
            if isinstance(source, odb.dbBTerm):
                root = source.getName()
                break
            inst = source.getInst()
            name = inst.getMaster().getName()
            if BUFFER.match(name) or INVERTER.match(name):
                current = inst.findITerm("A").getNet()
            elif CLOCK_GATE.match(name):
                current = inst.findITerm("CLK").getNet()
            elif (AND_GATE.match(name) and inst.findITerm("A").getNet() is not None
                  and inst.findITerm("A").getNet() == inst.findITerm("B").getNet()):
                # Leaf gate of the top's clock H-tree, both inputs on one branch
                current = inst.findITerm("A").getNet()
            else:
                root = f"{escape(inst.getName())}/{source.getMTerm().getName()}"
                break
            if current is None:
                root = "open"
                break
        memo[key] = root
    return memo[key]


def test_mode_gate(inst, pin):
    """An AND gate whose other input comes from test_mode through buffers
    passes the chain in the scan modes, where test_mode is 1"""
    if not AND_GATE.match(inst.getMaster().getName()) or pin not in ("A", "B"):
        return False
    net = inst.findITerm("B" if pin == "A" else "A").getNet()
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getName() == "test_mode" for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not BUFFER.match(drivers[0].getInst().getMaster().getName()):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def next_scan_input(net):
    """Scan input that a net reaches through buffers and inverters, with the
    parity of the way there"""
    found = []
    queue = [(net, 0)]
    visited = set()
    while queue:
        current, parity = queue.pop()
        if current is None or current.getId() in visited:
            continue
        visited.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm, bterm.getName(), parity))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if SCAN_FLOP.match(name) and pin == "SI":
                found.append(("flop", inst, pin, parity))
            elif LOCKUP.match(name) and pin == "D":
                found.append(("lockup", inst, pin, parity))
            elif inst.getMaster().isBlock() and pin.startswith("scan_in["):
                found.append(("block", inst, pin, parity))
            elif (BUFFER.match(name) or INVERTER.match(name)) and pin == "A":
                step = 1 if INVERTER.match(name) else 0
                queue.append((inst.findITerm("Y").getNet(), parity ^ step))
            elif test_mode_gate(inst, pin):
                queue.append((inst.findITerm("Y").getNet(), parity))
    return found


def trace_chain(block, scan_in, memo):
    """Elements of one chain in shift order, ending at its output port"""
    bterm = block.findBTerm(scan_in)
    if bterm is None:
        fail(f"{block.getName()} has no port {scan_in}")
    net = bterm.getNet()
    elements = []
    while True:
        sinks = next_scan_input(net) if net is not None else []
        if len(sinks) != 1:
            last = elements[-1]["instance"] if elements else scan_in
            fail(f"{block.getName()} chain from {scan_in} "
                 f"{'ends' if not sinks else 'forks'} after {last}")
        kind, target, pin, parity = sinks[0]
        if kind == "port":
            return elements, target.getName(), parity
        if len(elements) > 100000:
            fail(f"{block.getName()} chain from {scan_in} does not end")
        element = {"kind": kind, "inst": target, "instance": escape(target.getName()),
                   "cell": target.getMaster().getName(), "in_pin": pin, "parity": parity}
        if kind == "block":
            elements.append(element)
            out_pin = pin.replace("scan_in[", "scan_out[")
            element["out_pin"] = out_pin
            net = target.findITerm(out_pin).getNet()
            continue
        clock_net = target.findITerm("CLK").getNet()
        element["clock_net"] = escape(clock_net.getName()) if clock_net else "open"
        element["root"] = clock_root(clock_net, memo)
        element["out_pin"] = "QN" if kind == "flop" else "Q"
        elements.append(element)
        net = target.findITerm(element["out_pin"]).getNet()


def location(inst, dbu):
    box = inst.getBBox()
    return [round((box.xMin() + box.xMax()) / 2 / dbu, 3),
            round((box.yMin() + box.yMax()) / 2 / dbu, 3)]


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def flatten(level, block, block_chains, dbu, memo):
    """Chains of the level with every tile chain listed cell by cell"""
    chains = []
    for index in range(CHAIN_COUNT[level]):
        scan_in = f"scan_in[{index}]"
        elements, scan_out, parity = trace_chain(block, scan_in, memo)
        if scan_out != f"scan_out[{index}]":
            fail(f"{level} chain from {scan_in} leaves at {scan_out}")
        cells = []
        inversion = 0
        for element in elements:
            inversion ^= element["parity"]
            if element["kind"] != "block":
                inversion ^= 1 if element["kind"] == "flop" else 0
                cells.append(dict(element, inversion=inversion, block="",
                                  location=location(element["inst"], dbu)))
                continue
            tile = element["inst"]
            inner = block_chains.get(element["in_pin"])
            if inner is None or inner["scan_out"] != element["out_pin"]:
                fail(f"no tile chain runs from {element['in_pin']} to {element['out_pin']}")
            tile_root = clock_root(tile.findITerm("core_clk").getNet(), memo)
            transform = tile.getTransform()
            prefix = tile.getName() + "/"
            for cell in inner["cells"]:
                point = odb.Point(int(round(cell["location"][0] * dbu)),
                                  int(round(cell["location"][1] * dbu)))
                transform.apply(point)
                cells.append(dict(cell, instance=prefix + cell["instance"],
                                  clock_net=prefix + cell["clock_net"],
                                  root=tile_root if cell["root"] == SHIFT_CLOCK
                                  else prefix + cell["root"],
                                  inversion=cell["inversion"] ^ inversion,
                                  block=tile.getName(),
                                  location=[round(point.getX() / dbu, 3),
                                            round(point.getY() / dbu, 3)]))
            inversion ^= inner["inversion"]
        inversion ^= parity
        chains.append({"name": f"chain{index}", "scan_in": scan_in, "scan_out": scan_out,
                       "cells": cells, "inversion": inversion})
    return chains


def describe(level, chain, clocks):
    """Positions, segments and lockup latches of one chain"""
    position = 0
    segments = []
    lockups = []
    segment = None
    for cell in chain["cells"]:
        if cell["kind"] == "lockup":
            if position == 0:
                fail(f"{chain['name']} has a lockup latch before its first flop")
            cell["position"] = position
            lockups.append(cell)
            segment = None
            continue
        position += 1
        cell["position"] = position
        partition = cell["block"] or level
        if segment is None or segment["root"] != cell["root"] or segment["partition"] != partition:
            if segment is not None:
                fail(f"{chain['name']} changes clock branch at position {position} "
                     f"without a lockup latch")
            segment = {"partition": partition, "root": cell["root"],
                       "clock": clock_of(cell["root"], clocks),
                       "first": position, "last": position, "leaves": []}
            segments.append(segment)
        segment["last"] = position
        if cell["clock_net"] not in segment["leaves"]:
            segment["leaves"].append(cell["clock_net"])
    chain["length"] = position
    chain["segments"] = segments
    chain["lockup_latches"] = lockups


def open_level(level, path):
    database, block = load(path)
    if block.getName() != level:
        fail(f"{path} holds {block.getName()}, not {level}")
    return database, block


def handoff(level, database_path, constraints_path, block_database_path):
    modes, clocks = scan_modes(constraints_path)
    memo = {}

    # Blocks and nets are freed with their database
    keep = []
    block_chains = {}
    if level == "lbs_top":
        if block_database_path is None:
            fail("lbs_top needs the tile's routed database")
        database, block = open_level(BLOCK_MASTER, block_database_path)
        keep.append(database)
        dbu = block.getDbUnitsPerMicron()
        for chain in flatten(BLOCK_MASTER, block, {}, dbu, {}):
            block_chains[chain["scan_in"]] = chain
    database, block = open_level(level, database_path)
    keep.append(database)
    dbu = block.getDbUnitsPerMicron()
    chains = flatten(level, block, block_chains, dbu, memo)
    for chain in chains:
        describe(level, chain, clocks)
    shift_clock = [c for c in clocks if c["source"] == SHIFT_CLOCK]
    if not shift_clock:
        fail(f"{constraints_path} defines no clock on {SHIFT_CLOCK} in shift mode")
    sources = [database_path] + ([block_database_path] if block_database_path else [])
    return {
        "generated": f"Generated by {GENERATOR} from {', '.join(sources)} and "
                     f"{constraints_path}. Do not edit.",
        "generator": GENERATOR,
        "format": FORMAT,
        "design": level,
        "databases": sources,
        "names": "DEF style, with / between the tile instance and its cell, and / [ ] "
                 "inside a name escaped by a backslash",
        "shift_clock": {"port": SHIFT_CLOCK, "clock": shift_clock[0]["name"],
                        "period_ps": shift_clock[0]["period_ps"]},
        "modes": modes,
        "clocks": clocks,
        "chain_count": len(chains),
        "chains": chains,
    }


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

CELL_KEYS = ("position", "kind", "instance", "cell", "in_pin", "out_pin", "inversion",
             "clock_net", "location")


def write_json(data, path):
    lines = ["{"]
    for key, value in data.items():
        if key != "chains":
            lines.append(f"  {json.dumps(key)}: {json.dumps(value)},")
    lines.append('  "chains": [')
    for index, chain in enumerate(data["chains"]):
        head = {key: chain[key] for key in ("name", "scan_in", "scan_out", "length",
                                            "inversion")}
        head["lockups"] = len(chain["lockup_latches"])
        head["segments"] = chain["segments"]
        head["lockup_latches"] = [
            {"instance": cell["instance"], "cell": cell["cell"], "after_position": cell["position"],
             "clock_net": cell["clock_net"], "location": cell["location"]}
            for cell in chain["lockup_latches"]]
        body = ",\n".join("      " + json.dumps({key: cell[key] for key in CELL_KEYS})
                          for cell in chain["cells"])
        text = json.dumps(dict(head, cells=[])).replace('"cells": []',
                                                         '"cells": [\n' + body + '\n    ]')
        lines.append("    " + text + ("," if index < len(data["chains"]) - 1 else ""))
    lines += ["  ]", "}"]
    with open(path + ".tmp", "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".tmp", path)


def write_text(data, path):
    rule = "=" * 100
    lines = [f"# {data['generated']}",
             f"# {data['format']}, {data['design']}",
             "",
             rule, "Scan protocol", rule, ""]
    clock = data["shift_clock"]
    lines.append(f"Shift clock   {clock['port']} (clock {clock['clock']}, "
                 f"period {clock['period_ps'] / 1000:g} ns)")
    lines.append("")
    lines.append(f"{'Pin':<12} {'Shift':>6} {'Capture':>8}")
    for pin in MODES["shift"]:
        lines.append(f"{pin:<12} {data['modes']['shift']['pins'][pin]:>6} "
                     f"{data['modes']['capture']['pins'][pin]:>8}")
    lines += ["", rule, "Chains", rule, ""]
    lines.append(f"{'Chain':<8} {'Scan in':<13} {'Scan out':<13} {'Length':>6} "
                 f"{'Inversion':>9} {'Lockups':>7}  Segments (positions, clock, leaves)")
    for chain in data["chains"]:
        parts = [f"{s['first']}-{s['last']} {s['partition']} {s['clock']} {len(s['leaves'])}"
                 for s in chain["segments"]]
        lines.append(f"{chain['name']:<8} {chain['scan_in']:<13} {chain['scan_out']:<13} "
                     f"{chain['length']:>6} {chain['inversion']:>9} "
                     f"{len(chain['lockup_latches']):>7}  {'; '.join(parts)}")
    lines += ["", rule, "Lockup latches", rule, ""]
    lines.append(f"{'Chain':<8} {'After':>6} {'Instance':<32} {'Cell':<20} "
                 f"{'x (um)':>9} {'y (um)':>9}  Clock net")
    for chain in data["chains"]:
        for cell in chain["lockup_latches"]:
            lines.append(f"{chain['name']:<8} {cell['position']:>6} {cell['instance']:<32} "
                         f"{cell['cell']:<20} {cell['location'][0]:>9.3f} "
                         f"{cell['location'][1]:>9.3f}  {cell['clock_net']}")
    for chain in data["chains"]:
        lines += ["", rule,
                  f"{chain['name']}: {chain['scan_in']} to {chain['scan_out']}, "
                  f"{chain['length']} flops", rule, ""]
        lines.append(f"{'Pos':>5} {'Kind':<6} {'Inv':>3} {'Cell':<20} {'x (um)':>9} "
                     f"{'y (um)':>9}  {'Clock net':<36} Instance")
        for cell in chain["cells"]:
            lines.append(f"{cell['position']:>5} {cell['kind']:<6} {cell['inversion']:>3} "
                         f"{cell['cell']:<20} {cell['location'][0]:>9.3f} "
                         f"{cell['location'][1]:>9.3f}  {cell['clock_net']:<36} "
                         f"{cell['instance']}")
    with open(path + ".tmp", "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".tmp", path)


def main():
    arguments = sys.argv[1:]
    if len(arguments) not in (4, 5) or arguments[0] not in CHAIN_COUNT:
        sys.exit(__doc__)
    level, database_path, constraints_path, output = arguments[:4]
    block_database_path = arguments[4] if len(arguments) == 5 else None
    data = handoff(level, database_path, constraints_path, block_database_path)
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    write_json(data, output + ".json")
    write_text(data, output + ".txt")
    lengths = [chain["length"] for chain in data["chains"]]
    lockups = sum(len(chain["lockup_latches"]) for chain in data["chains"])
    print(f"scan_handoff: {level}, {len(lengths)} chains of {min(lengths)} to {max(lengths)} "
          f"flops, {lockups} lockup latches, {output}.json and .txt written")


main()
