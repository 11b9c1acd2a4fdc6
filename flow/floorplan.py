# ============================================================================
# floorplan.py
# Pre-place script fixing block RAMs and multipliers in bands
# ============================================================================
#
# Run by nextpnr-ecp5 through --pre-place, with `ctx` given. Each lane's block
# RAMs and multipliers are fixed in the lane's vertical band, and the crossing
# FIFOs of the front ends and of the transmitter at the edge of the die that
# their pins are on. All logic is left to the placer, which draws it to the
# blocks that it connects to.
#
# The script raises, and nextpnr stops, if a block has no site left where its
# rule puts it, if a lane block belongs to no unit of the rules, or if a copy
# of the reset's last stage would not load what the reset network carries.

import re

# First and last tile column of each band. Each band holds 13 multiplier
# sites and 13 block RAM sites in every row of them.
BANDS = [(0, 31), (32, 61), (62, 91), (92, 126)]

MULT_ROWS = [10, 34, 58]
EBR_ROWS = [22, 46, 70, 82]

# ---- Rules ----

# Cell name pattern, band, multiplier row, block RAM row (indices into the
# lists above) and where in the row: spread evenly, or packed from the left
# or the right edge. The edge rules come first, so that the lanes spread
# over the sites left to them. The capture memories of a lane's two streams
# sit in the bottom row of its band, between the lane that writes them and
# the host bus pins on the bottom edge.
RULES = [
    (r"^u_fe0\.",                              0, None, 2, "left"),
    (r"^u_fe1\.",                              0, None, 3, "left"),
    (r"^u_tx\.",                               3, None, 3, "right"),
]
for lane in range(4):
    memories = "|".join(str(lane * 4 + k) for k in range(4))
    RULES += [
        (rf"^g_lane\[{lane}\]\.u_lane\.branch\[0\]\.", lane, 0, 0, "spread"),
        (rf"^g_lane\[{lane}\]\.u_lane\.branch\[1\]\.", lane, 1, 1, "spread"),
        (rf"^g_lane\[{lane}\]\.u_lane\.u_control\.",   lane, 2, 2, "spread"),
        (rf"^g_lane\[{lane}\]\.u_monitor\.",            lane, 2, 2, "spread"),
        (rf"^u_capture\.g_memory\[({memories})\]\.",     lane, None, 3, "spread"),
    ]

LANE_CELL = re.compile(r"^g_lane\[\d\]\.")


def free_sites(bel_type):
    """Free sites of one type, by (band, row), each list sorted by column."""
    rows = MULT_ROWS if bel_type == "MULT18X18D" else EBR_ROWS
    sites = {}
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) != bel_type or not ctx.checkBelAvail(bel):
            continue
        loc = ctx.getBelLocation(bel)
        if loc.y not in rows:
            continue
        for band, (x0, x1) in enumerate(BANDS):
            if x0 <= loc.x <= x1:
                sites.setdefault((band, rows.index(loc.y)), []).append((loc.x, loc.z, bel))
    for key in sites:
        sites[key].sort(key=lambda site: (site[0], site[1]))
    return sites


def unplaced(bel_type):
    cells = []
    for name, cell in ctx.cells:
        if str(cell.type) == bel_type and cell.bel is None:
            cells.append((name, cell))
    cells.sort(key=lambda entry: entry[0])
    return cells


def place_type(bel_type):
    sites = free_sites(bel_type)
    cells = unplaced(bel_type)
    taken_cells = set()
    placed = 0
    for pattern, band, mult_row, ebr_row, where in RULES:
        row = mult_row if bel_type == "MULT18X18D" else ebr_row
        matching = [entry for entry in cells
                    if entry[0] not in taken_cells and re.match(pattern, entry[0])]
        if not matching:
            continue
        if row is None:
            raise RuntimeError(f"floorplan: {matching[0][0]} matches {pattern}, "
                               f"which has no {bel_type} row")
        spare = sites.get((band, row), [])
        if len(matching) > len(spare):
            raise RuntimeError(
                f"floorplan: {pattern} needs {len(matching)} {bel_type} sites in row {row} "
                f"of columns {BANDS[band][0]} to {BANDS[band][1]}, {len(spare)} are free")
        if where == "left":
            chosen = spare[:len(matching)]
        elif where == "right":
            chosen = spare[len(spare) - len(matching):]
        else:
            step = len(spare) / len(matching)
            chosen = [spare[int(k * step)] for k in range(len(matching))]
        for (name, cell), (_, _, bel) in zip(matching, chosen):
            ctx.bindBel(bel, cell, STRENGTH_USER)
            taken_cells.add(name)
            placed += 1
        chosen_ids = {id(site) for site in chosen}
        sites[(band, row)] = [site for site in spare if id(site) not in chosen_ids]
        print(f"floorplan: {len(matching):3d} {bel_type:10s} of {pattern} in row {row} "
              f"of columns {BANDS[band][0]} to {BANDS[band][1]}")
    for name, _ in cells:
        if name not in taken_cells and LANE_CELL.match(name):
            raise RuntimeError(f"floorplan: lane block {name} matches no rule")
    return placed


# ---- Reset networks ----

CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "CLKW", "CLKR", "CLK0", "CLK1", "CLK2", "CLK3",
               "SCLK", "ECLK", "CLKI", "ECLKI"}


# Copies of the reset's last stage, one for each lane's logic inputs
RESET_COPY = "u_resets.dp_rst_stage"
LANE_INDEX = re.compile(r"^g_lane\[(\d)\]\.")

# Constant one of the packer
HIGH = "$PACKER_VCC_NET"


def port_net(cell, port):
    try:
        net = cell.ports[port].net
    except KeyError:
        return None
    return None if net is None else net.name


def register_inputs(cell):
    """Settings and input nets of a register. SD only picks the data pin, so
    the data net is taken from the pin it picks."""
    settings = {}
    for item in cell.params:
        if str(item.first) != "SD":
            settings[str(item.first)] = str(item.second)
    select = str(cell.params["SD"]).strip() if "SD" in cell.params else "1"
    nets = {port: port_net(cell, port) for port in ("CLK", "LSR", "CE")}
    nets["data"] = port_net(cell, "M" if set(select) == {"0"} else "DI")
    return str(cell.type), settings, nets


def keep_logic_off_reset_networks():
    """Logic inputs of a reset carried on a primary clock network are moved
    off the network, those of lane n to copy n of the reset's last stage
    and the others to the net ahead of the DCCA.

    The global router reaches such an input through general wires that it
    locks, and router2 then finds other arcs into the same slice unroutable.
    Set and reset inputs stay on the network.

    A move keeps the logic only if the DCCA passes its input unchanged and
    each copy loads what the DCCA's source loads on the same edge, so both
    are checked first and the run stops if either fails."""
    nets = {}
    for name, net in ctx.nets:
        nets[name] = net
    buffers = []
    for name, cell in ctx.cells:
        if str(cell.type) == "DCCA":
            buffers.append((name, cell))
    for name, cell in buffers:
        source = cell.ports["CLKI"].net
        network = cell.ports["CLKO"].net
        if source is None or network is None:
            continue
        users = []
        for user in network.users:
            users.append((user.cell.name, str(user.port)))
        if any(port in CLOCK_PORTS for _, port in users):
            continue

        # Source and copies
        if port_net(cell, "CE") != HIGH:
            raise RuntimeError(f"floorplan: {name} has its enable on {port_net(cell, 'CE')}, "
                               f"not tied high")
        driver = source.driver.cell
        if driver is None or str(driver.type) != "TRELLIS_FF":
            raise RuntimeError(f"floorplan: {source.name} ahead of {name} is not driven by a register")
        reference = register_inputs(driver)
        checked = {source.name}

        moved = [(cell_name, port) for cell_name, port in users if port != "LSR"]
        targets = {}
        for cell_name, port in moved:
            target = source.name
            lane = LANE_INDEX.match(cell_name)
            if lane is not None:
                target = f"{RESET_COPY}[{lane.group(1)}]"
            if target not in checked:
                copy = nets.get(target)
                if copy is None or copy.driver.cell is None:
                    raise RuntimeError(f"floorplan: no net {target} for {cell_name}.{port}")
                if register_inputs(copy.driver.cell) != reference:
                    raise RuntimeError(f"floorplan: {copy.driver.cell.name} on {target} differs "
                                       f"from {driver.name} ahead of {name}")
                checked.add(target)
            ctx.disconnectPort(cell_name, port)
            ctx.connectPort(target, cell_name, port)
            targets[target] = targets.get(target, 0) + 1

        left = []
        for user in network.users:
            if str(user.port) != "LSR":
                left.append(f"{user.cell.name}.{user.port}")
        if left:
            raise RuntimeError(f"floorplan: {left[0]} is still on {network.name}")
        print(f"floorplan: {name} keeps {len(users) - len(moved)} set and reset inputs")
        for target, count in sorted(targets.items()):
            print(f"floorplan: {count:4d} logic inputs of the reset moved to {target}")
        print(f"floorplan: {len(checked) - 1} copies load the same inputs as {driver.name}")


# ---- Reset registers ----

# Net driven by a register, and the tile columns and rows that the register
# is kept in. Each copy of the datapath reset's last stage sits in the middle
# of its lane's band, and the link reset beside the transmitter, because the
# placer left them near their sources at the bottom of the die.
REGISTERS = [(f"{RESET_COPY}[{lane}]", BANDS[lane], (40, 55)) for lane in range(4)]
REGISTERS += [("tx_rst", (100, 126), (72, 94))]


def place_registers():
    nets = {}
    for name, net in ctx.nets:
        nets[name] = net
    for index, (name, (x0, x1), (y0, y1)) in enumerate(REGISTERS):
        net = nets.get(name)
        if net is None or net.driver.cell is None or str(net.driver.cell.type) != "TRELLIS_FF":
            raise RuntimeError(f"floorplan: no register drives {name}")
        region = f"register{index}"
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        ctx.constrainCellToRegion(net.driver.cell.name, region)
        print(f"floorplan: register of {name} kept in columns {x0} to {x1}, rows {y0} to {y1}")


# ---- Run ----

total = place_type("DP16KD") + place_type("MULT18X18D")
if total == 0:
    raise RuntimeError("floorplan: no block found, the cell names do not match")
print(f"floorplan: {total} blocks fixed")
keep_logic_off_reset_networks()
place_registers()
