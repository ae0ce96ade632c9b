#!/usr/bin/env python3
# ============================================================================
# manifest.py
# Manifest of the hand-off views of both levels
# ============================================================================

"""Usage: manifest.py BUILD OUTPUT

Lists every view of lbs_top and lbs_tile under BUILD with its corner, mode,
size and sha256, and fails if one is missing or empty.
"""

import hashlib
import os
import sys

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift", "capture", "bist"]

# Kind, level, corner, mode and file, relative to BUILD
VIEWS = [("gds", "lbs_top", "-", "-", "lbs_top/views/lbs_top.gds"),
         ("lef", "lbs_top", "-", "-", "lbs_top/views/lbs_top.lef"),
         ("verilog", "lbs_top", "-", "-", "lbs_top/views/lbs_top.v")]
VIEWS += [("liberty", "lbs_top", corner, "func", f"lbs_top/views/lbs_top_{corner}.lib")
          for corner in CORNERS]
VIEWS += [("sdc_ports", "lbs_top", corner, "func", f"lbs_top/views/lbs_top_{corner}_ports.sdc")
          for corner in CORNERS]
VIEWS += [("spef", "lbs_top", corner, "-", "lbs_top/views/lbs_top.spef") for corner in CORNERS]
VIEWS += [("sdc", "lbs_top", "-", mode, f"lbs_top/views/lbs_top_{mode}.sdc") for mode in MODES]
VIEWS += [("gds", "lbs_tile", "-", "-", "lbs_tile/views/lbs_tile.gds"),
          ("lef", "lbs_tile", "-", "-", "lbs_tile/views/lbs_tile.lef"),
          ("verilog", "lbs_tile", "-", "-", "lbs_tile/views/lbs_tile.v"),
          ("scan_chains", "lbs_tile", "-", "-", "lbs_tile/views/lbs_tile_chains.json")]
VIEWS += [("liberty", "lbs_tile", corner, "func", f"lbs_tile/views/lbs_tile_{corner}.lib")
          for corner in CORNERS]
VIEWS += [("insertion", "lbs_tile", corner, "func", f"lbs_tile/views/lbs_tile_{corner}_insertion.txt")
          for corner in CORNERS]
VIEWS += [("spef", "lbs_tile", corner, "-", "lbs_tile/views/lbs_tile.spef") for corner in CORNERS]
VIEWS += [("sdc", "lbs_tile", "-", mode, f"lbs_tile/views/lbs_tile_{mode}.sdc") for mode in MODES]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    build, output = sys.argv[1:3]

    missing = [name for *_, name in VIEWS
               if not os.path.isfile(os.path.join(build, name))
               or os.path.getsize(os.path.join(build, name)) == 0]
    if missing:
        sys.exit("manifest.py: FAIL, missing or empty: " + ", ".join(missing))

    digests = {}
    rows = []
    for kind, level, corner, mode, name in VIEWS:
        path = os.path.join(build, name)
        if name not in digests:
            digests[name] = digest(path)
        rows.append(f"{kind:<12} {level:<9} {corner:<8} {mode:<8} {os.path.getsize(path):>11}  "
                    f"{digests[name]}  {name}")

    header = [
        "# Written by flow/views/manifest.py, paths relative to the build folder",
        "# The platform has one set of extraction rules, so each level's one SPEF",
        "# serves every corner. The Liberty views and the port constraints are",
        "# written from the functional mode.",
        f"# {'view':<10} {'level':<9} {'corner':<8} {'mode':<8} {'bytes':>11}  "
        f"{'sha256':<64}  file",
    ]
    with open(output + ".tmp", "w", encoding="utf-8") as handle:
        handle.write("\n".join(header + rows) + "\n")
    os.replace(output + ".tmp", output)
    print(f"manifest.py: {len(rows)} views in {len(digests)} files, {output}")


if __name__ == "__main__":
    main()
