# ============================================================================
# dsp_clocks.py
# One clock per DSP block, free enables and resets tied
# ============================================================================

import re

# The four multipliers of a DSP block share its CLK, CE and RST lines, and
# nextpnr's timing takes every multiplier register on CLK0. The placer only
# keeps a block within four nets per line group, so it can put multipliers of
# two clocks in one block, and the renumbering after placement then moves one
# clock off CLK0. Before routing, the multipliers of the clock that costs less
# to move leave such a block for the nearest free site in a block of their own
# clock or an empty one, and the lines of every changed block are assigned
# again, with each register keeping the nets it selected.
LINES = ("CLK", "CE", "RST")
FIXED = int(STRENGTH_FIXED)


def stop(message):
    raise SystemExit(f"dsp_clocks: {message}")


# ---------------------------------------------------------------- multipliers and sites
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "MULT18X18D":
        loc = ctx.getBelLocation(bel)
        sites[(loc.x - loc.z, loc.y, loc.z)] = bel

cells = {}
for name, cell in ctx.cells:
    if cell.type == "ALU54B":
        stop(f"{name} is an ALU54B, which this script does not place")
    if cell.type == "MULT18X18D":
        cells[name] = cell
if not cells:
    stop("no MULT18X18D in the design")


def params_of(cell):
    found = {}
    for key, value in cell.params:
        found[key] = str(value).strip()
    return found


def nets_of(cell):
    found = {}
    for port, info in cell.ports:
        found[port] = info.net.name if info.net is not None else None
    return found


def selections(name):
    # {register: (clock net, enable net, reset net)} for every register in use
    params = params_of(cells[name])
    nets = nets_of(cells[name])
    for key, value in params.items():
        if re.fullmatch(r"(CLK|CE|RST)\dMUX", key) or (key == "HIGHSPEED_CLK" and value != "NONE"):
            stop(f"{name} sets {key} {value}, which this script does not carry over")
        if re.fullmatch(r"CLK\d_DIV", key) and value != "ENABLED":
            stop(f"{name} sets {key} {value}, which this script does not carry over")
    chosen = {}
    for key, value in params.items():
        match = re.fullmatch(r"REG_(\w+)_CLK", key)
        if not match or value == "NONE":
            continue
        register = match.group(1)
        picked = []
        for line in LINES:
            port = params.get(f"REG_{register}_{line}", f"{line}0")
            if not re.fullmatch(rf"{line}[0-3]", port):
                stop(f"{name} selects {port} for REG_{register}_{line}")
            picked.append(nets.get(port))
        chosen[register] = tuple(picked)
    return chosen


selected = {name: selections(name) for name in cells}


def clock_of(name):
    clocks = {picked[0] for picked in selected[name].values()}
    if len(clocks) > 1:
        stop(f"{name} has registers on {sorted(map(str, clocks))}")
    return clocks.pop() if clocks else None


clock = {name: clock_of(name) for name in cells}
site_of = {}
occupant = {}
for name, cell in cells.items():
    loc = ctx.getBelLocation(cell.bel)
    site_of[name] = (loc.x - loc.z, loc.y, loc.z)
    occupant[site_of[name]] = name


def members(block):
    return [occupant[site] for site in sorted(sites) if site[:2] == block and site in occupant]


def block_clocks(block):
    return {clock[name] for name in members(block)} - {None}


def fits(block, extra):
    # at most four nets on each group of lines, as the placer requires
    names = members(block) + [extra]
    for index in range(len(LINES)):
        if len({picked[index] for name in names for picked in selected[name].values()}) > 4:
            return False
    return True


# ---------------------------------------------------------------- cost of a site
# Sum of the distances to every cell that drives or loads the multiplier's
# data and product nets, in tiles
ends = {}
for name, cell in cells.items():
    points = []
    for port, info in cell.ports:
        net = info.net
        if net is None or re.fullmatch(r"(CLK|CE|RST)\d", port) or net.name.startswith("$PACKER_"):
            continue
        if net.driver.cell is not None and net.driver.cell.name != name:
            points.append(ctx.getBelLocation(net.driver.cell.bel))
        if str(info.type).endswith("PORT_OUT"):
            for user in net.users:
                if user.cell.bel is not None:
                    points.append(ctx.getBelLocation(user.cell.bel))
    ends[name] = [(point.x, point.y) for point in points]


def cost(name, site):
    bel_loc = ctx.getBelLocation(sites[site])
    return sum(abs(bel_loc.x - x) + abs(bel_loc.y - y) for x, y in ends[name])


# ---------------------------------------------------------------- split the mixed blocks
def plan_moves(movers, block):
    # Nearest free site in a block of the mover's clock or an empty one,
    # taken in turn; None when a mover has nowhere to go
    plan = []
    for name in sorted(movers, key=lambda name: (-len(ends[name]), name)):
        best = None
        for site in sorted(sites):
            if site in occupant or site[:2] == block:
                continue
            if not block_clocks(site[:2]) <= {clock[name]} or not fits(site[:2], name):
                continue
            extra = cost(name, site) - cost(name, site_of[name])
            if best is None or extra < best[0]:
                best = (extra, site)
        if best is None:
            undo(plan)
            return None
        plan.append((name, site_of[name], best[1], best[0]))
        move(name, best[1])
    return plan


def move(name, site):
    del occupant[site_of[name]]
    site_of[name] = site
    occupant[site] = name


def undo(plan):
    for name, source, _, _ in reversed(plan):
        move(name, source)


blocks = sorted({site[:2] for site in site_of.values()})
mixed = [block for block in blocks if len(block_clocks(block)) > 1]
moves = []
for block in mixed:
    options = []
    for kept in sorted(block_clocks(block)):
        movers = [name for name in members(block) if clock[name] not in (None, kept)]
        if any(int(cells[name].belStrength) >= FIXED for name in movers):
            continue
        plan = plan_moves(movers, block)
        if plan is not None:
            options.append((sum(step[3] for step in plan), kept, plan))
            undo(plan)
    if not options:
        stop(f"cannot split the DSP block at ({block[0]}, {block[1]}) on {', '.join(sorted(block_clocks(block)))}, "
             f"whose multipliers are fixed or find no free site")
    _, kept, plan = min(options)
    for name, _, target, _ in plan:
        move(name, target)
    moves += plan

# ---------------------------------------------------------------- bind and assign the lines
for name, source, target, _ in moves:
    ctx.unbindBel(sites[source])
for name, source, target, _ in moves:
    ctx.bindBel(sites[target], cells[name], cells[name].belStrength)

touched = sorted({site[:2] for _, source, target, _ in moves for site in (source, target)})
for block in touched:
    names = members(block)
    for index, line in enumerate(LINES):
        slots = []
        for name in names:
            for picked in selected[name].values():
                if picked[index] not in slots:
                    slots.append(picked[index])
        for name in names:
            for number in range(4):
                ctx.disconnectPort(name, f"{line}{number}")
                if number < len(slots) and slots[number] is not None:
                    ctx.connectPort(slots[number], name, f"{line}{number}")
            for register, picked in selected[name].items():
                cells[name].setParam(f"REG_{register}_{line}", f"{line}{slots.index(picked[index])}")

# ---------------------------------------------------------------- confirm
for block in touched:
    for name in members(block):
        if selections(name) != selected[name]:
            stop(f"{name} lost a register's clock, enable or reset in the reassignment")
        if not ctx.isBelLocationValid(sites[site_of[name]], False):
            stop(f"{name} is not at a valid site after the move")
    for port in (f"{line}{number}" for line in LINES for number in range(4)):
        nets = {nets_of(cells[name])[port] for name in members(block)} - {None}
        if len(nets) > 1:
            stop(f"line {port} of the DSP block at ({block[0]}, {block[1]}) carries {sorted(nets)}")

# ---------------------------------------------------------------- tie the free lines
# nextpnr keeps only the enable and reset nets that a register selection it
# knows takes, so the lines that the RTL ties high or low come out open, and
# an open line reads whatever the unconfigured routing gives it. The product
# register's enable and, at the odd sites, its reset selection are not in the
# bitstream. Every free CE line of a block is therefore tied to the VCC net
# and every free RST line to the GND net, so that any selection the silicon
# makes reads an enable high and a reset low.
CONSTANTS = {"CE": "$PACKER_VCC_NET", "RST": "$PACKER_GND_NET"}
net_names = set()
for net_name, _ in ctx.nets:
    net_names.add(net_name)
for constant in CONSTANTS.values():
    if constant not in net_names:
        stop(f"the design has no {constant} to tie the free DSP lines to")

tied = 0
for block in sorted({site[:2] for site in site_of.values()}):
    names = members(block)
    for line, constant in CONSTANTS.items():
        for number in range(4):
            port = f"{line}{number}"
            if any(nets_of(cells[name]).get(port) is not None for name in names):
                continue
            for name in names:
                ctx.connectPort(constant, name, port)
                tied += 1

for name, source, target, _ in moves:
    count = max(len(ends[name]), 1)
    print(f"dsp_clocks: moved {name} on {clock[name]} from ({source[0] + source[2]}, {source[1]}) "
          f"to ({target[0] + target[2]}, {target[1]}), mean distance to its {len(ends[name])} connections "
          f"{cost(name, source) / count:.1f} to {cost(name, target) / count:.1f} tiles")
print(f"dsp_clocks: {len(mixed)} DSP blocks held more than one clock, {len(moves)} multipliers moved, "
      f"{tied} free enable and reset inputs tied")
