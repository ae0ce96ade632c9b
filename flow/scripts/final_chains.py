# ============================================================================
# final_chains.py
# Chain definition with the routed database's cells
# ============================================================================

# Usage: openroad -python -exit final_chains.py DATABASE CHAINS OUTPUT
#
# Timing repair after the tree resizes some scan flops, so the definition
# written with the tree names cells that are gone. Each element gets the
# cell of its instance in the routed database. Order, pins and lengths are
# left as they are, for the chain check to trace.

import json
import sys

import odb

database_path, chains_path, output_path = sys.argv[1:4]

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()

with open(chains_path, encoding="utf-8") as handle:
    definition = json.load(handle)

resized = 0
for chain in definition["chains"]:
    for element in chain["elements"]:
        inst = block.findInst(element["instance"])
        if inst is None:
            sys.exit(f"final_chains: {element['instance']} of {chain['name']} "
                     f"is not in {database_path}")
        cell = inst.getMaster().getName()
        if cell != element["cell"]:
            element["cell"] = cell
            resized += 1

definition["generator"] += ", flow/scripts/final_chains.py"
with open(output_path, "w", encoding="utf-8") as handle:
    json.dump(definition, handle, indent=1)
    handle.write("\n")
print(f"final_chains: {resized} elements take the routed cell, {output_path} written")
