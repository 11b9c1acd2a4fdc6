#!/usr/bin/env python3
# ============================================================================
# host_budget.py
# Host bus pin budgets from a routed design
# ============================================================================

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

PERIOD_NS = 10.0

# Host figures, all assumed until the host's data sheet gives them
HOST_VALID_MAX = 4.0    # H7, output valid after the host's falling edge
HOST_HOLD_MIN  = 1.0    # H7, output held after the host's falling edge
HOST_SETUP     = 3.0    # H8
HOST_HOLD      = 1.0    # H8
FLIGHT         = 0.5    # H9, each way

# The global buffer and the primary clock tree down to each tile's branch
# have no delay in nextpnr and none in the Project Trellis timing database,
# so their min and max are assumed (T1).
TREE = (0.0, 1.5)

CLOCK_PIN     = "host_clk"
CONTROL_PINS  = ["host_cs_n", "host_adv_n", "host_oe_n", "host_we_n"]
AD_PINS       = [f"host_ad[{bit}]" for bit in range(16)]
WAIT_PIN      = "host_wait"
IO_STANDARD   = "LVCMOS33"
IO_LOGIC      = ("IOLOGIC", "SIOLOGIC")
CONSTANT_NETS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")
BRANCH_WIRE   = re.compile(r"/G_HPBX\d{4}$")

DEVICE = "--85k --package CABGA554 --speed 8"
NEXTPNR_TIMEOUT_S = 1800


# ============================================================================
# ---- Inside nextpnr ----
# ============================================================================
#
# nextpnr runs this file with --run on the routed design, and ctx is then
# defined. The Python iterators of this nextpnr misbehave inside
# comprehensions, so every walk over cells, ports and users is a plain loop.

class ReadError(Exception):
    pass


def collect(ctx):
    """Routed delays of the bus clock and of every bus I/O register, in ns."""

    def ns(value):
        return round(ctx.getDelayNS(value), 4)

    def params(cell):
        values = {}
        for item in cell.params:
            values[str(item.first)] = str(item.second).strip()
        return values

    def port_net(cell, name):
        for port_name, port in cell.ports:
            if port_name == name:
                return port.net
        return None

    def users(net):
        found = []
        for user in net.users:
            found.append(user)
        return found

    def walk(net, user):
        # Follow the bound pips from the sink back to a wire without one.
        wire = ctx.getBelPinWire(user.cell.bel, user.port)
        low = high = 0
        pips = 0
        while True:
            if wire not in net.wires:
                raise ReadError(f"{net.name}: {user.cell.name}.{user.port} is not routed")
            pip = net.wires[wire].pip
            if pip is None:
                return wire, [ns(low), ns(high)]
            delay = ctx.getPipDelay(pip)
            low += delay.minDelay()
            high += delay.maxDelay()
            wire = ctx.getPipSrcWire(pip)
            pips += 1
            if pips > 5000:
                raise ReadError(f"{net.name}: route to {user.cell.name}.{user.port} does not end")

    def route(net, user):
        wire, delay = walk(net, user)
        driver = net.driver
        if wire != ctx.getBelPinWire(driver.cell.bel, driver.port):
            raise ReadError(f"{net.name}: route to {user.cell.name}.{user.port} "
                            f"does not start at its driver")
        if abs(ns(ctx.getNetinfoRouteDelay(net, user)) - delay[1]) > 0.002:
            raise ReadError(f"{net.name}: walked route to {user.cell.name}.{user.port} "
                            f"disagrees with nextpnr")
        return delay

    def branch_route(net, user):
        # nextpnr binds the clock tree's branch wire in each tile without a
        # pip and gives the tree no delay, so only the tile's own pips count.
        wire, delay = walk(net, user)
        if not BRANCH_WIRE.search(wire):
            raise ReadError(f"{net.name}: route to {user.cell.name}.{user.port} "
                            f"starts at {wire}, not at a clock branch")
        return delay

    def user_of(net, cell_name, port):
        for user in users(net):
            if user.cell.name == cell_name and user.port == port:
                return user
        raise ReadError(f"{net.name}: {cell_name}.{port} is not on the net")

    # Pads by pin
    pads = {}
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_IO":
            net = port_net(cell, "B")
            if net is not None:
                pads[str(net.name)] = cell

    def pad(pin):
        if pin not in pads:
            raise ReadError(f"{pin}: no I/O buffer")
        return pads[pin]

    # Clock path, pin to global buffer
    clock_pad = pad(CLOCK_PIN)
    pad_net = port_net(clock_pad, "O")
    if pad_net is None:
        raise ReadError(f"{CLOCK_PIN}: buffer output unconnected")
    buffers = []
    for user in users(pad_net):
        if user.cell.type == "DCCA" and user.port == "CLKI":
            buffers.append(user)
    if len(buffers) != 1:
        raise ReadError(f"{CLOCK_PIN}: {len(buffers)} global buffers on {pad_net.name}, one expected")
    buffer = buffers[0].cell
    clock_net = port_net(buffer, "CLKO")
    if clock_net is None:
        raise ReadError(f"{buffer.name}: no output net")
    figures = {
        "clock": {"pin": CLOCK_PIN, "pad": clock_pad.bel, "buffer": buffer.bel,
                  "net": str(clock_net.name), "to_buffer": route(pad_net, buffers[0])},
        "inputs": {}, "outputs": {}, "fabric": [],
    }

    def clock_of(cell):
        net = port_net(cell, "CLK")
        if net is None or net.name != clock_net.name:
            raise ReadError(f"{cell.name}: not clocked from {clock_net.name}")
        return branch_route(clock_net, user_of(clock_net, cell.name, "CLK"))

    # Input registers, in the I/O cell or in the fabric beside the pin
    for pin in CONTROL_PINS + AD_PINS:
        cell = pad(pin)
        net = port_net(cell, "O")
        if net is None:
            raise ReadError(f"{pin}: buffer output unconnected")
        registers = []
        for user in users(net):
            kind = user.cell.type
            if kind in IO_LOGIC and user.port == "PADDI" and port_net(user.cell, "INFF") is not None:
                registers.append((user, "CLKIMUX"))
            elif kind == "TRELLIS_FF" and user.port in ("M", "DI"):
                registers.append((user, "CLKMUX"))
        if len(registers) != 1:
            raise ReadError(f"{pin}: {len(registers)} registers on the pin, one expected")
        user, mux = registers[0]
        figures["inputs"][pin] = {
            "cell": str(user.cell.name), "type": str(user.cell.type), "port": str(user.port),
            "edge": "falling" if params(user.cell).get(mux) == "INV" else "rising",
            "clock": clock_of(user.cell), "route": route(net, user)}

    # Output and enable registers in the I/O cells
    def output_register(pin, pad_port, register_port, data_port):
        cell = pad(pin)
        net = port_net(cell, pad_port)
        if net is None or net.driver.cell is None:
            raise ReadError(f"{pin}: {pad_port} undriven")
        source = net.driver.cell
        if source.type not in IO_LOGIC or net.driver.port != register_port:
            raise ReadError(f"{pin}: {pad_port} not driven by an I/O register")
        data = port_net(source, data_port)
        if data is None:
            raise ReadError(f"{pin}: {source.name}.{data_port} unconnected")
        return {
            "cell": str(source.name), "type": str(source.type),
            "edge": "falling" if params(source).get("CLKOMUX") == "INV" else "rising",
            "clock": clock_of(source), "route": route(net, user_of(net, cell.name, pad_port)),
            "data_port": data_port, "data_net": str(data.name)}, source, data

    fabric_inputs = []
    for pin in [WAIT_PIN] + AD_PINS:
        entry, source, data = output_register(pin, "IOLDO", "IOLDO", "TXDATA0")
        figures["outputs"][pin] = {"data": entry}
        fabric_inputs.append((pin, "data", source, data, "TXDATA0"))
        if pin != WAIT_PIN:
            entry, source, data = output_register(pin, "IOLTO", "IOLTO", "TSDATA0")
            figures["outputs"][pin]["enable"] = entry
            fabric_inputs.append((pin, "enable", source, data, "TSDATA0"))

    # Fabric paths into the output registers, traced through LUTs to flip-flops
    def arrivals(net, sink, depth):
        driver = net.driver
        cell = driver.cell
        hop = route(net, sink)
        if cell is None:
            raise ReadError(f"{net.name}: undriven")
        if cell.type == "TRELLIS_FF" and driver.port == "Q":
            return [{"launch": str(cell.name),
                     "edge": "falling" if params(cell).get("CLKMUX") == "INV" else "rising",
                     "clock": clock_of(cell), "routes": [hop], "luts": 0}]
        if cell.type == "TRELLIS_COMB" and driver.port == "F" and depth < 4:
            found = []
            for pin_name in ("A", "B", "C", "D"):
                upstream = port_net(cell, pin_name)
                if upstream is None or upstream.driver.cell is None \
                        or upstream.driver.cell.type in ("GND", "VCC") \
                        or str(upstream.name) in CONSTANT_NETS:
                    continue
                for path in arrivals(upstream, user_of(upstream, cell.name, pin_name), depth + 1):
                    path["routes"].append(hop)
                    path["luts"] += 1
                    found.append(path)
            return found
        raise ReadError(f"{net.name}: driven by {cell.name}.{driver.port}, "
                        f"not a flip-flop or LUT of the bus clock")

    for pin, role, register, net, port in fabric_inputs:
        for path in arrivals(net, user_of(net, register.name, port), 0):
            path.update({"pin": pin, "role": role, "capture": str(register.name), "port": port})
            figures["fabric"].append(path)
    return figures


def run_inside_nextpnr(ctx):
    output = os.environ.get("HOST_BUDGET_FIGURES", "host_figures.json")
    try:
        result = collect(ctx)
    except ReadError as error:
        result = {"error": str(error)}
    except Exception as error:  # noqa: BLE001
        result = {"error": f"{type(error).__name__}: {error}"}
    with open(output, "w") as handle:
        json.dump(result, handle, indent=1)


# ============================================================================
# ---- Timing database ----
# ============================================================================
#
# nextpnr models neither the I/O buffers nor the I/O registers of the ECP5
# (it gives the registers a placeholder of 0.5 ns clock to output, 0.1 ns
# setup and no hold). Their figures are taken from the Project Trellis
# timing database of the same speed grade, in ps as min, typ and max.

def timing_database(path):
    with open(path) as handle:
        cells = json.load(handle)

    def entries(kind):
        if kind not in cells:
            raise ReadError(f"timing database: no {kind}")
        return cells[kind]

    def arc(kind, source, sink):
        for entry in entries(kind):
            if entry.get("type") == "IOPath" and entry["from_pin"] == source \
                    and entry["to_pin"] == sink:
                return [min(entry["rising"][0], entry["falling"][0]) / 1000.0,
                        max(entry["rising"][2], entry["falling"][2]) / 1000.0]
        raise ReadError(f"timing database: no {kind} {source} to {sink}")

    def check(kind, pin):
        for entry in entries(kind):
            if entry.get("type") == "SetupHold" and entry.get("pin") == pin:
                return entry["setup"][2] / 1000.0, entry["hold"][2] / 1000.0
        raise ReadError(f"timing database: no {kind} setup and hold on {pin}")

    pio = f"PIO:IOTYPE={IO_STANDARD}"
    return {
        "pad_in":      arc(pio, "PAD", "PADDI"),
        "pad_out":     arc(pio, "PADDO", "PAD"),
        "pad_enable":  arc(pio, "PADDT", "PAD"),
        "oreg":        arc("IOLOGIC:MODE=OREG", "CLK", "IOLDO"),
        "tsreg":       arc("IOLOGIC:MODE=TSREG", "CLK", "IOLTO"),
        "ireg_check":  check("IOLOGIC:MODE=IREG", "DI"),
        "oreg_check":  check("IOLOGIC:MODE=OREG", "TXDATA0"),
        "tsreg_check": check("IOLOGIC:MODE=TSREG", "TSDATA0"),
        "ff_m_check":  check("SLOGICB", "M0"),
        "ff_di_check": check("SLOGICB", "DI0"),
        "ff_q":        arc("SLOGICB", "CLK", "Q0"),
        "lut":         arc("SLOGICB", "A0", "F0"),
    }


def default_database(device):
    speed = re.search(r"--speed\s+(\d+)", device)
    tool = shutil.which("ecppack") or shutil.which("nextpnr-ecp5")
    if not speed or not tool:
        return None
    root = Path(tool).resolve().parent.parent / "share" / "trellis" / "database" / "ECP5" / "timing"
    return root / f"speed_{speed.group(1)}" / "cells.json"


# ============================================================================
# ---- Budgets ----
# ============================================================================

def budgets(figures, database):
    """Rows of (group, pin, check, requirement, figure, slack, tree) and faults.

    tree is -1 where a longer clock tree costs slack, +1 where it gives slack
    and 0 where it cancels.
    """
    rows, faults, spans = [], [], {}
    clock = figures["clock"]
    pad_in = database["pad_in"]

    def note(name, value, tree=False):
        # Routed figures are listed without the assumed tree.
        if tree:
            value = [value[0] - TREE[0], value[1] - TREE[1]]
        low, high = spans.get(name, (value[0], value[1]))
        spans[name] = (min(low, value[0]), max(high, value[1]))

    def clock_delay(register):
        # input buffer, route to the global buffer, tree (assumed), tile pips
        return [pad_in[0] + clock["to_buffer"][0] + TREE[0] + register["clock"][0],
                pad_in[1] + clock["to_buffer"][1] + TREE[1] + register["clock"][1]]

    # Inputs, launched at the host's falling edge, sampled at the next rising edge
    setup_base = PERIOD_NS / 2 - HOST_VALID_MAX
    hold_base = PERIOD_NS / 2 + HOST_HOLD_MIN
    for pin, register in sorted(figures["inputs"].items()):
        if register["edge"] != "rising":
            faults.append(f"{pin}: input register on the falling edge")
            continue
        t_clk = clock_delay(register)
        t_in = [pad_in[0] + register["route"][0], pad_in[1] + register["route"][1]]
        note("t_clk, input registers", t_clk, tree=True)
        note("t_in, in the I/O cells" if register["type"] in IO_LOGIC
             else f"t_in, {pin} in the fabric", t_in)
        if register["type"] in IO_LOGIC:
            setup, hold = database["ireg_check"]
        else:
            setup, hold = database["ff_m_check" if register["port"] == "M" else "ff_di_check"]
        skew = [t_clk[0] - t_in[1], t_clk[1] - t_in[0]]
        rows.append(("input", pin, "setup", f"t_clk - t_in > {setup - setup_base:.3f}",
                     skew[0], skew[0] - (setup - setup_base), +1))
        rows.append(("input", pin, "hold", f"t_clk - t_in < {hold_base - hold:.3f}",
                     skew[1], (hold_base - hold) - skew[1], -1))

    # Outputs. A rising-edge launch is sampled one cycle later. A falling-edge
    # launch is sampled one and a half cycles later, and half a cycle after
    # it the host still samples the value before, because WAIT and the beats
    # of a DMA burst change every cycle.
    for pin, registers in sorted(figures["outputs"].items()):
        for role, register in sorted(registers.items()):
            if pin != WAIT_PIN and register["edge"] != "falling":
                faults.append(f"{pin}: {role} register on the rising edge, falling expected")
                continue
            t_clk = clock_delay(register)
            cell, pad = ("oreg", "pad_out") if role == "data" else ("tsreg", "pad_enable")
            path = [t_clk[0] + database[cell][0] + register["route"][0] + database[pad][0],
                    t_clk[1] + database[cell][1] + register["route"][1] + database[pad][1]]
            name = "WAIT" if pin == WAIT_PIN else f"AD {role}"
            note(f"t_clk, {name} registers", t_clk, tree=True)
            note(f"t_clk + t_out, {name}", path, tree=True)
            if register["edge"] == "rising":
                latest = PERIOD_NS - 2 * FLIGHT - HOST_SETUP
                earliest = HOST_HOLD - 2 * FLIGHT
            else:
                latest = 1.5 * PERIOD_NS - 2 * FLIGHT - HOST_SETUP
                earliest = PERIOD_NS / 2 + HOST_HOLD - 2 * FLIGHT
            group = "wait" if pin == WAIT_PIN else ("read data" if role == "data" else "read drive")
            rows.append((group, pin, "setup", f"t_clk + t_out < {latest:.3f}",
                         path[1], latest - path[1], -1))
            if role == "data":
                rows.append((group, pin, "hold", f"t_clk + t_out > {earliest:.3f}",
                             path[0], path[0] - earliest, +1))

    # Fabric into the output registers, at the edges of the configuration.
    # nextpnr times every I/O register on the rising edge instead.
    for path in figures["fabric"]:
        capture = figures["outputs"][path["pin"]][path["role"]]
        setup = database["oreg_check" if path["role"] == "data" else "tsreg_check"][0]
        arrival = sum(hop[1] for hop in path["routes"]) + database["ff_q"][1] \
            + path["luts"] * database["lut"][1]
        allowed = PERIOD_NS if capture["edge"] == path["edge"] else PERIOD_NS / 2
        skew = capture["clock"][0] - path["clock"][1]
        rows.append(("fabric", path["pin"], path["role"],
                     f"{path['edge']} to {capture['edge']}, {allowed:.1f} ns",
                     arrival, allowed + skew - setup - arrival, 0))

    return rows, faults, spans


def tree_limits(rows):
    """Shortest and longest clock tree for which every row still passes."""
    shortest, longest = 0.0, float("inf")
    for *_, slack, tree in rows:
        if tree < 0:
            longest = min(longest, TREE[1] + slack)
        elif tree > 0:
            shortest = max(shortest, TREE[0] - slack)
    return shortest, longest


# ============================================================================
# ---- Main ----
# ============================================================================

def read_figures(args):
    if args.figures:
        with open(args.figures) as handle:
            return json.load(handle)
    if shutil.which("nextpnr-ecp5") is None:
        raise ReadError("nextpnr-ecp5 not found")
    if not Path(args.routed).is_file():
        raise ReadError(f"{args.routed}: no routed design")
    with tempfile.TemporaryDirectory() as folder:
        output = Path(args.write_figures or Path(folder) / "figures.json")
        output.unlink(missing_ok=True)
        command = ["nextpnr-ecp5", *shlex.split(args.device), "--json", args.routed,
                   "--no-place", "--no-route", "--run", str(Path(__file__).resolve())]
        try:
            result = subprocess.run(command, capture_output=True, text=True,
                                    env={**os.environ, "HOST_BUDGET_FIGURES": str(output)},
                                    timeout=NEXTPNR_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise ReadError(f"nextpnr timed out after {NEXTPNR_TIMEOUT_S} s") from None
        if not output.is_file():
            tail = "\n".join((result.stdout + result.stderr).splitlines()[-5:])
            raise ReadError(f"nextpnr wrote no figures (exit code {result.returncode})\n{tail}")
        with open(output) as handle:
            figures = json.load(handle)
        if result.returncode != 0 and "error" not in figures:
            figures["error"] = f"nextpnr exit code {result.returncode}"
        return figures


def main():
    global TREE
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", nargs="?", help="routed design from nextpnr --write")
    parser.add_argument("--figures", help="figures written by an earlier run, instead of nextpnr")
    parser.add_argument("--write-figures", help="keep the figures read from nextpnr here")
    parser.add_argument("--device", default=DEVICE, help="nextpnr device options")
    parser.add_argument("--timing-db", help="Project Trellis cells.json of the speed grade")
    parser.add_argument("--tree", nargs=2, type=float, metavar=("MIN", "MAX"),
                        help=f"clock tree delay in ns instead of the assumed {TREE[0]} to {TREE[1]}")
    parser.add_argument("--title", default="host bus budgets")
    args = parser.parse_args()
    if args.tree:
        TREE = tuple(args.tree)

    faults, rows, spans = [], [], {}
    print(args.title)
    print()
    try:
        if not args.routed and not args.figures:
            raise ReadError("give a routed design or --figures")
        database_path = args.timing_db or default_database(args.device)
        if database_path is None or not Path(database_path).is_file():
            raise ReadError(f"timing database not found ({database_path})")
        database = timing_database(database_path)
        figures = read_figures(args)
        if "error" in figures:
            raise ReadError(figures["error"])
        for key in ("clock", "inputs", "outputs", "fabric"):
            if key not in figures:
                raise ReadError(f"figures: no {key} section")
        expected_in = set(CONTROL_PINS + AD_PINS)
        expected_out = set([WAIT_PIN] + AD_PINS)
        if set(figures["inputs"]) != expected_in:
            raise ReadError(f"figures: inputs {sorted(expected_in ^ set(figures['inputs']))} "
                            f"missing or unexpected")
        if set(figures["outputs"]) != expected_out:
            raise ReadError(f"figures: outputs {sorted(expected_out ^ set(figures['outputs']))} "
                            f"missing or unexpected")
        if not figures["fabric"]:
            raise ReadError("figures: no fabric path into an output register")
        rows, faults, spans = budgets(figures, database)
    except ReadError as error:
        faults.append(f"figures cannot be read: {error}")
    except (KeyError, IndexError, TypeError, ValueError, OSError) as error:
        faults.append(f"figures cannot be read: {type(error).__name__} {error}")

    if spans:
        print(f"| {'Routed figure, without the tree':<36} | {'Min ns':>7} | {'Max ns':>7} |")
        print(f"|{'-' * 38}|{'-' * 9}|{'-' * 9}|")
        for name, (low, high) in spans.items():
            print(f"| {name:<36} | {low:>7.3f} | {high:>7.3f} |")
        print()

    # Worst pin of each check
    worst = {}
    for row in rows:
        key = (row[0], row[2])
        if key not in worst or row[5] < worst[key][5]:
            worst[key] = row
    if rows:
        print(f"| {'Path':<10} | {'Check':<7} | {'Worst pin':<12} | {'Requirement':<28} "
              f"| {'Figure ns':>9} | {'Slack ns':>8} | Result |")
        print(f"|{'-' * 12}|{'-' * 9}|{'-' * 14}|{'-' * 30}|{'-' * 11}|{'-' * 10}|--------|")
        for group, pin, check, requirement, figure, slack, _ in worst.values():
            verdict = "PASS" if slack >= 0 else "FAIL"
            print(f"| {group:<10} | {check:<7} | {pin:<12} | {requirement:<28} "
                  f"| {figure:>9.3f} | {slack:>8.3f} | {verdict:<6} |")
        for group, pin, check, _, _, slack, _ in rows:
            if slack < 0:
                faults.append(f"{group} {check} at {pin}: slack {slack:.3f} ns")
        shortest, longest = tree_limits(rows)
        print()
        print(f"Host figures H7 to H9 (A) and a clock tree of {TREE[0]:.1f} to {TREE[1]:.1f} ns (A).")
        if shortest <= longest and longest >= 0:
            print(f"Every check holds for a clock tree of {shortest:.3f} to {longest:.3f} ns.")
        else:
            print("No clock tree delay lets every check hold.")
        print("I/O buffers and registers from the Project Trellis timing database, "
              "routes from nextpnr.")
        print()
    for fault in faults:
        print(f"host_budget: {fault}")
    print(f"host_budget: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if "ctx" in globals():
    run_inside_nextpnr(globals()["ctx"])
elif __name__ == "__main__":
    sys.exit(main())
