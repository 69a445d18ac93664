# ============================================================================
# dump_cells.py
# Write the site and settings of every hard cell
# ============================================================================

import json
import os

# Slices are left out. Every other cell is written with its site, its
# parameters and attributes as nextpnr holds them after routing, and the nets
# on its connected pins, one JSON object a line.
LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "TRELLIS_SLICE"}

out_path = os.environ.get("CELLS_OUT", "cells.jsonl")
count = 0
with open(out_path, "w") as out:
    for name, cell in ctx.cells:
        if cell.type in LOGIC or cell.bel is None:
            continue
        loc = ctx.getBelLocation(cell.bel)
        params = {}
        for key, value in cell.params:
            params[key] = str(value).strip()
        attrs = {}
        for key, value in cell.attrs:
            attrs[key] = str(value).strip()
        pins = {}
        for port, info in cell.ports:
            if info.net is not None:
                pins[port] = info.net.name
        out.write(json.dumps({"cell": name, "type": cell.type, "bel": str(cell.bel), "x": loc.x, "y": loc.y,
                              "z": loc.z, "params": params, "attrs": attrs, "pins": pins}, sort_keys=True) + "\n")
        count += 1
print(f"dump_cells: {count} hard cells written to {out_path}")
