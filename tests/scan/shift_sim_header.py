# ============================================================================
# shift_sim_header.py
# Shift bench parameters and cell probes from the hand-off
# ============================================================================
"""Usage: python3 shift_sim_header.py HANDOFF LEVEL ROOT OUTPUT

Writes the include file of shift_sim_check.v. Every scan cell of the
hand-off file is probed through its instance path below ROOT.
"""

import json
import re
import sys

FORMAT = "scan hand-off 1"
BENCH_CLOCK = "core_clk"
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def reference(root, instance, pin):
    """Verilog path of a cell pin. The hand-off escapes / [ ] inside a name,
    and the netlist writes such a name as an escaped identifier."""
    parts = [re.sub(r"\\(.)", r"\1", part) for part in re.split(r"(?<!\\)/", instance)]
    names = [part if IDENTIFIER.fullmatch(part) else f"\\{part} " for part in parts]
    return ".".join([root] + names + [pin])


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    path, level, root, output = sys.argv[1:5]
    with open(path, encoding="utf-8") as handle:
        data = json.load(handle)
    if data.get("format") != FORMAT or data.get("design") != level:
        sys.exit(f"{path} is no {FORMAT} file of {level}")
    if data["shift_clock"]["port"] != BENCH_CLOCK:
        sys.exit(f"shift clock {data['shift_clock']['port']} is not the bench's {BENCH_CLOCK}")
    chains = data["chains"]
    if data["chain_count"] != len(chains):
        sys.exit(f"chain_count {data['chain_count']} but {len(chains)} chains listed")
    shift = data["modes"]["shift"]["pins"]

    lines = [
        "// chains.vh",
        f"// Written by tests/scan/shift_sim_header.py from {path}",
        f"localparam DEFINED_CHAINS = {len(chains)};",
        f"localparam LONGEST = {max(chain['length'] for chain in chains)};",
        f"localparam real PERIOD = {data['shift_clock']['period_ps'] / 1000.0};",
        f"localparam SHIFT_TEST_MODE = 1'b{shift['test_mode']};",
        f"localparam SHIFT_SCAN_ENABLE = 1'b{shift['scan_en']};",
        "function integer chain_length(input integer chain);",
        "  case (chain)",
    ]
    lines += [f"    {index}: chain_length = {chain['length']};"
              for index, chain in enumerate(chains)]
    lines += ["    default: chain_length = 0;", "  endcase", "endfunction",
              "function chain_inversion(input integer chain);", "  case (chain)"]
    lines += [f"    {index}: chain_inversion = 1'b{chain['inversion']};"
              for index, chain in enumerate(chains)]
    lines += ["    default: chain_inversion = 1'b0;", "  endcase", "endfunction"]

    # Probes. Bit p - 1 of a flop vector is the flop at position p, and
    # entered_N holds the bits that went into chain N, the latest in bit 0.
    compares = []
    shifts = []
    for index, chain in enumerate(chains):
        flops = [cell for cell in chain["cells"] if cell["kind"] == "flop"]
        latches = [cell for cell in chain["cells"] if cell["kind"] == "lockup"]
        length = chain["length"]
        if length < 2 or [cell["position"] for cell in flops] != list(range(1, length + 1)):
            sys.exit(f"{chain['name']} lists {len(flops)} flops for a length of {length}")
        mask = "".join(str(cell["inversion"]) for cell in reversed(flops))
        probes = ",\n    ".join(reference(root, cell["instance"], cell["out_pin"])
                                for cell in reversed(flops))
        lines += [f"reg  [{length - 1}:0] entered_{index};",
                  f"wire [{length - 1}:0] flop_probe_{index} = {{\n    {probes}}};",
                  f"localparam [{length - 1}:0] FLOP_INVERSION_{index} = {length}'b{mask};"]
        compares.append(f"    check_cells({index}, 0, flop_probe_{index}, "
                        f"entered_{index} ^ FLOP_INVERSION_{index});")
        shifts.append(f"    entered_{index} = {{entered_{index}[{length - 2}:0], scan_in[{index}]}};")

        # A lockup latch is open in the low phase, when the bench compares,
        # so it shows the flop before it
        if latches:
            count = len(latches)
            probes = ", ".join(reference(root, cell["instance"], cell["out_pin"])
                               for cell in reversed(latches))
            expected = ", ".join(f"entered_{index}[{cell['position'] - 1}]"
                                 for cell in reversed(latches))
            mask = "".join(str(cell["inversion"]) for cell in reversed(latches))
            lines += [f"wire [{count - 1}:0] latch_probe_{index} = {{{probes}}};",
                      f"wire [{count - 1}:0] latch_expected_{index} = "
                      f"{{{expected}}} ^ {count}'b{mask};"]
            compares.append(f"    check_cells({index}, 1, latch_probe_{index}, "
                            f"latch_expected_{index});")

    lines += ["task compare_cells;", "  begin"] + compares + ["  end", "endtask",
              "task shift_model;", "  begin"] + shifts + ["  end", "endtask"]
    with open(output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


main()
