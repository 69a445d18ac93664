# ============================================================================
# dump_dsp_blocks.py
# Write the routed lines and clock of every multiplier
# ============================================================================

import os
import re

out_path = os.environ.get("DSP_BLOCKS_OUT", "dsp_blocks.tsv")
LINE_PORTS = [f"{line}{number}" for line in ("CLK", "CE", "RST") for number in range(4)]

rows = []
for name, cell in ctx.cells:
    if cell.type not in ("MULT18X18D", "ALU54B"):
        continue
    loc = ctx.getBelLocation(cell.bel)
    nets = {}
    for port, info in cell.ports:
        nets[port] = info.net.name if info.net is not None else "-"

    # A line is written as the net routed to its pin, which is what the
    # silicon sees, and a connected pin without that route is marked.
    routed = {}
    for port in LINE_PORTS:
        bound = ctx.getBoundWireNet(ctx.getBelPinWire(cell.bel, port))
        routed[port] = bound.name if bound is not None else "-"
        if nets.get(port, "-") not in ("-", routed[port]):
            routed[port] = f"{nets[port]}@unrouted"

    params = {}
    for key, value in cell.params:
        params[key] = str(value).strip()

    # the clock ports that the registers in use select, and their nets
    ports = sorted({value for key, value in params.items()
                    if re.fullmatch(r"REG_\w+_CLK", key) and value != "NONE"})
    clocks = sorted({nets.get(port, "-") for port in ports})
    rows.append((loc.x - loc.z, loc.y, loc.z, name, cell.type, "+".join(clocks) or "-", "+".join(ports) or "-",
                 [routed[port] for port in LINE_PORTS]))

with open(out_path, "w") as out:
    out.write("\t".join(["block_x", "block_y", "z", "cell", "type", "clock", "clock_port"] + [port.lower() for port in LINE_PORTS]) + "\n")
    for block_x, block_y, z, name, cell_type, clock, port, lines in sorted(rows):
        out.write("\t".join([str(block_x), str(block_y), str(z), name, cell_type, clock, port] + lines) + "\n")
print(f"dump_dsp_blocks: {len(rows)} DSP cells in {len({row[:2] for row in rows})} blocks written to {out_path}")
