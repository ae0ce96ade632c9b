#!/usr/bin/env python3
# ============================================================================
# stamp.py
# Content stamp of one flow stage's inputs
# ============================================================================
"""Usage: stamp.py STAMP_FILE [ITEM ...]

Each ITEM is a file, FILE:SECTION for one ruled section of a make file,
or =TEXT for a setting. The sha256 over all items is written to STAMP_FILE
only when it differs from the stored one, so make sees a new date exactly
when the content of a stage's inputs has changed.
"""

import hashlib
import os
import re
import sys

RULE = re.compile(r"^#\s*-{20,}\s*$")


def section_text(path, name):
    lines = open(path, encoding="utf-8").read().splitlines()
    kept = []
    found = False
    inside = False
    index = 0
    while index < len(lines):
        # A ruled title is a rule, a comment line with the name, and a rule
        if (RULE.match(lines[index]) and index + 2 < len(lines)
                and RULE.match(lines[index + 2])):
            title = lines[index + 1].lstrip("#").strip()
            inside = title == name
            found = found or inside
            index += 3
            continue
        if inside:
            kept.append(lines[index])
        index += 1
    if not found:
        sys.exit(f"stamp.py: no section '{name}' in {path}")
    return "\n".join(kept).encode()


def item_digest(item):
    if item.startswith("="):
        return hashlib.sha256(item.encode()).hexdigest()
    path, _, section = item.partition(":")
    if not os.path.isfile(path):
        sys.exit(f"stamp.py: missing input {path}")
    if section:
        data = section_text(path, section)
    else:
        data = open(path, "rb").read()
    return hashlib.sha256(data).hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    stamp_file = sys.argv[1]
    lines = [f"{item_digest(item)}  {item[:120]}" for item in sys.argv[2:]]
    body = "\n".join(lines) + "\n"
    total = hashlib.sha256(body.encode()).hexdigest()
    text = f"{total}\n{body}"

    old = ""
    if os.path.exists(stamp_file):
        old = open(stamp_file, encoding="utf-8").read()
    if old.split("\n", 1)[0] == total:
        return
    os.makedirs(os.path.dirname(stamp_file) or ".", exist_ok=True)
    with open(stamp_file + ".tmp", "w", encoding="utf-8") as handle:
        handle.write(text)
    os.replace(stamp_file + ".tmp", stamp_file)
    print(f"stamp: {os.path.basename(stamp_file)} changed")


if __name__ == "__main__":
    main()
