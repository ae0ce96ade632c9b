# ============================================================================
# check_chains.py
# Scan chains traced in the stitched database
# ============================================================================
"""Usage: openroad -python -exit check_chains.py LEVEL DATABASE CHAINS
                 [BLOCK_DATABASE BLOCK_CHAINS] [HANDOFF]

Traces every chain from its scan_in port through the netlist of DATABASE
and compares it with the chain definition CHAINS. For lbs_top the tile's
stitched database and definition follow, since the tiles enter the top as
abstracts. A scan hand-off file of LEVEL may come last. Exits with 1 when
any check fails or an input cannot be read.
"""

import json
import os
import re
import sys

import odb

CHAIN_COUNT = {"lbs_tile": 12, "lbs_top": 48}
BLOCK_MASTER = "lbs_tile"
SCAN_ENABLE = "scan_en"
LENGTH_SPREAD = 0.02
# Part lengths (top segments, tile chains) may differ by one flop
PART_SPREAD = 1
# A lockup latch takes its clock from the flop that launches into it, and
# legalization moves it at most a few rows from where it was inserted
LOCKUP_DISTANCE_UM = 5.0
SHOWN = 10

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND2x")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
PLAIN_LATCH = re.compile(r"^(DLL|DHL)")

failed = []
current = {"level": ""}


def report(title, problems, passed):
    title = f"{current['level']} {title}"
    for problem in problems[:SHOWN]:
        print(f"FAIL: {problem}")
    if len(problems) > SHOWN:
        print(f"FAIL: ... and {len(problems) - SHOWN} more on {title}")
    if problems:
        failed.append(title)
    else:
        print(f"pass: {passed}")


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL: database {path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"FAIL: {path} holds no design")
    return database, chip.getBlock()


def read_chains(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: chain definition {path} cannot be read: {error}")


def master(iterm):
    return iterm.getInst().getMaster().getName()


def center(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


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


clock_roots = {}


def clock_root(net):
    """Port or cell pin at the root of a clock branch"""
    key = (net.getBlock().getName(), net.getId()) if net else None
    if key not in clock_roots:
        clock_roots[key] = trace_clock(net)
    return clock_roots[key]


def trace_clock(net):
    for _ in range(1000):
        source = driver(net) if net else None
        if source is None:
            return "open"
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        name = master(source)
        inst = source.getInst()
        if BUFFER.match(name) or INVERTER.match(name):
            net = inst.findITerm("A").getNet()
        elif CLOCK_GATE.match(name):
            net = inst.findITerm("CLK").getNet()
        elif (AND_GATE.match(name) and inst.findITerm("A").getNet() is not None
              and inst.findITerm("A").getNet() == inst.findITerm("B").getNet()):
            # Leaf gate of the top's clock H-tree, both inputs on one branch
            net = inst.findITerm("A").getNet()
        else:
            return f"{inst.getName()}/{source.getMTerm().getName()}"
    return "loop"


def enable_source(net, memo):
    """Port that drives a scan enable pin, and the parity of the way there"""
    path = []
    inversions = 0
    result = (None, 0)
    while net is not None:
        if net.getId() in memo:
            port, parity = memo[net.getId()]
            result = (port, (parity + inversions) % 2)
            break
        path.append((net.getId(), inversions))
        source = driver(net)
        if source is None:
            break
        if isinstance(source, odb.dbBTerm):
            result = (source.getName(), inversions % 2)
            break
        name = master(source)
        if INVERTER.match(name):
            inversions += 1
        elif not BUFFER.match(name):
            break
        net = source.getInst().findITerm("A").getNet()
    for net_id, before in path:
        memo[net_id] = (result[0], (result[1] - before) % 2)
    return result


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


def scan_sinks(net):
    """Scan inputs that a net reaches through buffers and inverters"""
    sinks = []
    queue = [(net, 0)]
    visited = set()
    while queue:
        current, parity = queue.pop()
        if current is None or current.getId() in visited:
            continue
        visited.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                sinks.append(("port", bterm, bterm.getName(), parity))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            name = master(iterm)
            pin = iterm.getMTerm().getName()
            inst = iterm.getInst()
            if SCAN_FLOP.match(name) and pin == "SI":
                sinks.append(("flop", inst, pin, parity))
            elif PLAIN_LATCH.match(name) and pin == "D":
                sinks.append(("lockup", inst, pin, parity))
            elif inst.getMaster().isBlock() and pin.startswith("scan_in["):
                sinks.append(("block", inst, pin, parity))
            elif (BUFFER.match(name) or INVERTER.match(name)) and pin == "A":
                step = 1 if INVERTER.match(name) else 0
                queue.append((inst.findITerm("Y").getNet(), parity ^ step))
            elif test_mode_gate(inst, pin):
                queue.append((inst.findITerm("Y").getNet(), parity))
    return sinks


def trace_level(block, chain_count, block_chains):
    """Chains of one level, each a dict with its elements in shift order"""
    chains = []
    seen = {}
    problems = []
    fail = problems.append
    for index in range(chain_count):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in is None:
            chains.append(None)
            continue
        net = scan_in.getNet()
        elements = []
        inversion = 0
        end = None
        while end is None:
            sinks = scan_sinks(net) if net else []
            if len(sinks) != 1:
                last = elements[-1]["instance"] if elements else f"scan_in[{index}]"
                what = "ends" if not sinks else f"forks to {len(sinks)} scan inputs"
                fail(f"chain {index} {what} after {last}")
                end = "broken"
                break
            kind, target, pin, parity = sinks[0]
            inversion ^= parity
            if kind == "port":
                end = target.getName()
                break
            name = target.getName()
            key = f"{name}/{pin}" if kind == "block" else name
            if key in seen and seen[key] == index:
                fail(f"chain {index} loops back to {key}")
                end = "broken"
                break
            if key in seen:
                fail(f"{key} is reached by chains {seen[key]} and {index}")
                end = "broken"
                break
            seen[key] = index
            element = {"kind": kind, "instance": name,
                       "cell": target.getMaster().getName(), "pin": pin,
                       "center": center(target.getBBox())}
            if kind == "block":
                inner = block_chains.get((target.getMaster().getName(), pin))
                if inner is None:
                    fail(f"no traced chain of {target.getMaster().getName()} starts at {pin}")
                    end = "broken"
                    break
                element.update(branch=f"block {name}", length=inner["length"],
                               inversion=inner["inversion"], out_pin=inner["scan_out"],
                               chain=inner["name"])
                inversion ^= inner["inversion"]
                net = target.findITerm(inner["scan_out"]).getNet()
            else:
                element["branch"] = clock_root(target.findITerm("CLK").getNet())
                output = "QN" if kind == "flop" else "Q"
                if kind == "flop":
                    inversion ^= 1
                    element["enable"] = target.findITerm("SE").getNet()
                net = target.findITerm(output).getNet()
            elements.append(element)
        length = sum(1 if e["kind"] == "flop" else e.get("length", 0) for e in elements)
        chains.append({"name": f"chain{index}", "scan_in": f"scan_in[{index}]",
                       "scan_out": end, "elements": elements, "length": length,
                       "inversion": inversion,
                       "segment": sum(1 for e in elements if e["kind"] == "flop"),
                       "lockups": sum(1 for e in elements if e["kind"] == "lockup")})
    return chains, seen, problems


# ----------------------------------------------------------------------------
# Checks of one level
# ----------------------------------------------------------------------------

def check_level(level, block, definition, block_chains, handoff=None):
    chain_count = CHAIN_COUNT[level]
    dbu = block.getDbUnitsPerMicron()
    current["level"] = level
    print(f"{level}:")

    report("design", [f"database holds {block.getName()}, not {level}"]
           if block.getName() != level else [], f"database holds {level}")
    ports = [b.getName() for b in block.getBTerms()]
    extra = [p for p in ports if re.match(r"^scan_(in|out)\[(\d+)\]$", p)
             and int(re.findall(r"\d+", p)[0]) >= chain_count]
    missing = [f"{side}[{index}]" for side in ("scan_in", "scan_out")
               for index in range(chain_count) if f"{side}[{index}]" not in ports]
    report("chain ports", [f"port {p} missing" for p in missing] +
           [f"port {p} beyond {chain_count} chains" for p in extra],
           f"{chain_count} scan_in and {chain_count} scan_out ports")

    chains, seen, problems = trace_level(block, chain_count, block_chains)
    traced = [c for c in chains if c is not None]
    report("chain tracing", problems, "every chain traced without a fork or a loop")

    # Port to port
    problems = [f"{c['name']} leaves at {c['scan_out']}, not scan_out[{i}]"
                for i, c in enumerate(chains) if c and c["scan_out"] != f"scan_out[{i}]"]
    report("chain ends", problems, f"{len(traced)} chains traced port to port")

    # Every scan flop on one chain, and no other latch
    problems = []
    flops = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if SCAN_FLOP.match(name):
            flops += 1
            if inst.getName() not in seen:
                problems.append(f"scan flop {inst.getName()} is on no chain")
        elif PLAIN_LATCH.match(name) and inst.getName() not in seen:
            problems.append(f"latch {inst.getName()} is on no chain")
    report("chain membership", problems, f"{flops} scan flops, each on exactly one chain")

    # Scan enable
    memo = {}
    problems = []
    for chain in traced:
        for element in chain["elements"]:
            if element["kind"] != "flop":
                continue
            port, parity = enable_source(element["enable"], memo)
            if port != SCAN_ENABLE or parity != 0:
                problems.append(f"SE of {element['instance']} comes from {port} "
                                f"with {'odd' if parity else 'even'} parity")
    report("scan enable", problems, f"every SE driven by {SCAN_ENABLE}, not inverted")

    # Shift clock. A branch may start at the clock port or at a cell output
    # such as the clock mux, never at another port or at an open net.
    problems = []
    shift_clock = definition.get("shift", {}).get("clock")
    for chain in traced:
        for element in chain["elements"]:
            branch = element["branch"]
            if element["kind"] == "block" or "/" in branch:
                continue
            if branch != shift_clock:
                problems.append(f"{element['instance']} is clocked from {branch}, "
                                f"not the shift clock {shift_clock}")
    report("shift clock", problems,
           f"every chain element clocked from {shift_clock} or a clock cell output")

    # Lockup latches at each change of clock branch, and only there
    problems = []
    distances = []
    captures = []
    branches = {}
    for chain in traced:
        previous = None
        latches = []
        for element in chain["elements"]:
            if element["kind"] == "lockup":
                latches.append(element)
                continue
            branches[element["branch"]] = branches.get(element["branch"], 0) + 1
            where = f"{chain['name']} before {element['instance']}"
            if previous is None:
                if latches:
                    problems.append(f"{where}: lockup latch after the scan_in port")
            elif previous["branch"] == element["branch"]:
                if latches:
                    problems.append(f"{where}: {len(latches)} lockup latches on one branch")
            elif len(latches) != 1:
                problems.append(f"{where}: {len(latches)} lockup latches between "
                                f"{previous['branch']} and {element['branch']}")
            else:
                latch = latches[0]
                if not LOCKUP.match(latch["cell"]):
                    problems.append(f"{where}: {latch['cell']} is no low-transparent latch")
                if latch["branch"] != previous["branch"]:
                    problems.append(f"{where}: {latch['instance']} is clocked from "
                                    f"{latch['branch']}, not {previous['branch']}")
                distance = (abs(latch["center"][0] - previous["center"][0]) +
                            abs(latch["center"][1] - previous["center"][1])) / dbu
                distances.append(distance)
                if distance > LOCKUP_DISTANCE_UM:
                    problems.append(f"{where}: {latch['instance']} lies {distance:.1f} um "
                                    f"from {previous['instance']}, over {LOCKUP_DISTANCE_UM}")
                if element["kind"] == "flop":
                    captures.append((abs(latch["center"][0] - element["center"][0]) +
                                     abs(latch["center"][1] - element["center"][1])) / dbu)
            previous = element
            latches = []
        if latches:
            problems.append(f"{chain['name']}: lockup latch before {chain['scan_out']}")
    lockups = sum(c["lockups"] for c in traced)
    furthest = max(distances) if distances else 0.0
    report("lockup latches", problems,
           f"{lockups} lockup latches, at every change of clock branch and nowhere else, "
           f"at most {furthest:.1f} um from their launching flops")
    for branch, count in sorted(branches.items()):
        print(f"info: {count:>6} scan elements on branch {branch}")
    if captures:
        print(f"info: lockup latches lie at most {max(captures):.1f} um from "
              f"the flop they feed")

    # Balance
    problems = []
    if len(traced) == chain_count:
        lengths = [c["length"] for c in traced]
        spread = (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else 1.0
        if spread > LENGTH_SPREAD:
            problems.append(f"lengths {min(lengths)} to {max(lengths)} differ by "
                            f"{100 * spread:.2f}%, over {100 * LENGTH_SPREAD:.0f}%")
        segments = [c["segment"] for c in traced]
        if max(segments) - min(segments) > PART_SPREAD:
            problems.append(f"{level} segments of {min(segments)} to {max(segments)} flops")
        inner = [e["length"] for c in traced for e in c["elements"] if e["kind"] == "block"]
        if inner and max(inner) - min(inner) > PART_SPREAD:
            problems.append(f"block chains of {min(inner)} to {max(inner)} flops")
        report("chain balance", problems,
               f"lengths {min(lengths)} to {max(lengths)} ({100 * spread:.2f}%), "
               f"{level} segments {min(segments)} to {max(segments)}"
               + (f", block chains {min(inner)} to {max(inner)}" if inner else ""))
    else:
        report("chain balance", [f"{len(traced)} of {chain_count} chains traced"], "")

    # Chain definition against the netlist
    problems = []
    for key in ("generator", "design", "shift", "chain_count", "chains"):
        if key not in definition:
            problems.append(f"definition has no '{key}'")
    if not problems:
        if definition["design"] != level:
            problems.append(f"definition is of {definition['design']}")
        shift = definition["shift"]
        if shift.get("scan_enable") != SCAN_ENABLE or shift.get("scan_enable_value") != 1:
            problems.append(f"definition gives scan enable {shift.get('scan_enable')}")
        if not block.findBTerm(str(shift.get("clock"))):
            problems.append(f"shift clock {shift.get('clock')} is no port")
        if definition["chain_count"] != chain_count or len(definition["chains"]) != chain_count:
            problems.append(f"definition has {len(definition['chains'])} chains, "
                            f"{chain_count} required")
        by_name = {c["name"]: c for c in traced}
        for written in definition["chains"]:
            actual = by_name.get(written.get("name"))
            if actual is None:
                problems.append(f"definition chain {written.get('name')} was not traced")
                continue
            for key in ("scan_in", "scan_out", "length", "inversion", "lockups"):
                if written.get(key) != actual[key]:
                    problems.append(f"{actual['name']} {key} is {actual[key]}, "
                                    f"definition says {written.get(key)}")
            elements = written.get("elements", [])
            if len(elements) != len(actual["elements"]):
                problems.append(f"{actual['name']} has {len(actual['elements'])} elements, "
                                f"definition lists {len(elements)}")
            for position, (got, listed) in enumerate(zip(actual["elements"], elements)):
                keys = ["kind", "instance", "cell", "pin"]
                if got["kind"] == "block":
                    keys += ["out_pin", "chain", "length", "inversion"]
                else:
                    keys += ["clock"]
                    got = dict(got, clock=got["branch"])
                wrong = [k for k in keys if got.get(k) != listed.get(k)]
                if wrong:
                    problems.append(f"{actual['name']} element {position} ({got['instance']}) "
                                    f"differs in {', '.join(wrong)}")
                    break
    report("chain definition", problems, "definition matches the traced chains")

    if handoff is not None:
        check_handoff(level, traced, block_chains, definition, handoff)

    return {(level, c["scan_in"]): c for c in traced if c["scan_out"] != "broken"}


# ----------------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------------

def escape(name):
    """Hand-off names escape a / inside a flat name, as DEF does"""
    return re.sub(r"(?<!\\)/", r"\\/", name)


def flat_cells(chain, block_chains):
    cells = []
    for element in chain["elements"]:
        if element["kind"] != "block":
            cells.append((element["kind"], escape(element["instance"]), element["cell"]))
            continue
        inner = block_chains.get((BLOCK_MASTER, element["pin"]), {"elements": []})
        prefix = escape(element["instance"]) + "/"
        cells += [(inside["kind"], prefix + escape(inside["instance"]), inside["cell"])
                  for inside in inner["elements"]]
    return cells


def check_handoff(level, traced, block_chains, definition, path):
    problems = []
    data = read_chains(path)
    for key in ("format", "design", "shift_clock", "modes", "chain_count", "chains"):
        if key not in data:
            problems.append(f"hand-off file has no '{key}'")
    if not problems:
        if data["format"] != "scan hand-off 1" or data["design"] != level:
            problems.append(f"hand-off file is '{data['format']}' of {data['design']}")
        shift = definition.get("shift", {})
        enable = shift.get("scan_enable_value")
        wanted = {"shift": {"test_mode": 1, SCAN_ENABLE: enable},
                  "capture": {"test_mode": 1, SCAN_ENABLE: 1 - enable if enable in (0, 1) else None}}
        for mode, pins in wanted.items():
            given = data["modes"].get(mode, {}).get("pins")
            if given != pins:
                problems.append(f"hand-off gives {given} in {mode}, the definition {pins}")
        if data["shift_clock"].get("port") != shift.get("clock"):
            problems.append(f"hand-off shift clock {data['shift_clock'].get('port')}, "
                            f"definition {shift.get('clock')}")
        if data["chain_count"] != len(traced) or len(data["chains"]) != len(traced):
            problems.append(f"hand-off lists {len(data['chains'])} chains, {len(traced)} traced")
        for chain, written in zip(traced, data["chains"]):
            cells = flat_cells(chain, block_chains)
            listed = [(c.get("kind"), c.get("instance"), c.get("cell"))
                      for c in written.get("cells", [])]
            flops = sum(1 for cell in cells if cell[0] == "flop")
            lockups = sum(1 for cell in cells if cell[0] == "lockup")
            for key, actual in (("name", chain["name"]), ("scan_in", chain["scan_in"]),
                                ("scan_out", chain["scan_out"]), ("length", flops),
                                ("inversion", chain["inversion"]), ("lockups", lockups)):
                if written.get(key) != actual:
                    problems.append(f"{chain['name']} {key} is {actual}, "
                                    f"hand-off says {written.get(key)}")
            if flops != chain["length"]:
                problems.append(f"{chain['name']} has {chain['length']} flops by the "
                                f"definitions, {flops} cell by cell")
            if len(listed) != len(cells):
                problems.append(f"{chain['name']} has {len(cells)} cells, "
                                f"hand-off lists {len(listed)}")
            for position, (got, given) in enumerate(zip(cells, listed)):
                if got != given:
                    problems.append(f"{chain['name']} cell {position} is {got[1]} ({got[2]}), "
                                    f"hand-off lists {given[1]} ({given[2]})")
                    break
    report("hand-off file", problems,
           f"hand-off file {path} lists every traced chain cell by cell")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    arguments = sys.argv[1:]
    if not arguments or arguments[0] not in CHAIN_COUNT:
        sys.exit(__doc__)
    level, database_path, chains_path = arguments[:3]
    expected = (5, 6) if level == "lbs_top" else (3, 4)
    if len(arguments) not in expected:
        sys.exit("FAIL: lbs_top needs the tile's database and chain definition"
                 if level == "lbs_top" else __doc__)
    handoff = arguments[expected[0]] if len(arguments) == expected[1] else None
    for path in arguments[1:]:
        if not os.path.isfile(path):
            sys.exit(f"FAIL: input {path} not found")

    block_chains = {}
    keep = []
    if level == "lbs_top":
        database, block = load(arguments[3])
        keep.append(database)
        block_chains = check_level(BLOCK_MASTER, block, read_chains(arguments[4]), {})
    database, block = load(database_path)
    keep.append(database)
    check_level(level, block, read_chains(chains_path), block_chains, handoff)

    if failed:
        print(f"SCAN CHAINS FAIL ({len(failed)} checks: {', '.join(failed)})")
        sys.exit(1)
    print("SCAN CHAINS PASS")


main()
