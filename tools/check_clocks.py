#!/usr/bin/env python3
# ============================================================================
# check_clocks.py
# Every clock of the netlist constrained at its specified frequency
# ============================================================================
#
# Each net that reaches a clock pin is traced back through clock buffers,
# dividers and PLLs to a top-level port or to a fabric driver. The port (or a
# net on the way) must carry a FREQUENCY constraint in the LPF, and every
# constraint must equal the figure of the specification's clock table.

import argparse
import json
import re
import sys

CLOCK_PINS = {
    "TRELLIS_FF":      ["CLK"],
    "TRELLIS_DPR16X4": ["WCK"],
    "DP16KD":          ["CLKA", "CLKB"],
    "PDPW16KD":        ["CLKW", "CLKR"],
    "MULT18X18D":      ["CLK0", "CLK1", "CLK2", "CLK3"],
    "ALU54B":          ["CLK0", "CLK1", "CLK2", "CLK3"],
    "IDDRX1F":         ["SCLK"],
    "ODDRX1F":         ["SCLK"],
    "IDDRX2F":         ["SCLK", "ECLK"],
    "ODDRX2F":         ["SCLK", "ECLK"],
    "EHXPLLL":         ["CLKI"],
    "CLKDIVF":         ["CLKI"],
    "ECLKSYNCB":       ["ECLKI"],
    "DCCA":            ["CLKI"],
}

# Output pin -> input pins of the cells that pass or derive a clock. A cell
# with two clock inputs is traced through the first one that is connected.
CLOCK_PATHS = {
    ("DCCA", "CLKO"):           ["CLKI"],
    ("ECLKSYNCB", "ECLKO"):     ["ECLKI"],
    ("ECLKBRIDGECS", "ECSOUT"): ["CLK0", "CLK1"],
    ("CLKDIVF", "CDIVX"):       ["CLKI"],
    ("EHXPLLL", "CLKOP"):       ["CLKI"],
    ("EHXPLLL", "CLKOS"):       ["CLKI"],
    ("EHXPLLL", "CLKOS2"):      ["CLKI"],
    ("EHXPLLL", "CLKOS3"):      ["CLKI"],
    ("EHXPLLL", "REFCLK"):      ["CLKI"],
}

# Paths that change the frequency. Every other path passes it unchanged.
DERIVING = {("CLKDIVF", "CDIVX"), ("EHXPLLL", "CLKOP"), ("EHXPLLL", "CLKOS"),
            ("EHXPLLL", "CLKOS2"), ("EHXPLLL", "CLKOS3")}

# Clock ports of hbs_top and their rows in the specification's clock table
PORT_CLOCKS = {
    "fe0_clk":  "fe0_eclk",
    "fe1_clk":  "fe1_eclk",
    "ref_clk":  "ref_clk",
    "host_clk": "host_clk",
}

FREQUENCY = re.compile(r"^FREQUENCY\s+(?P<kind>PORT|NET)\s+\"?(?P<name>[^\"\s]+)\"?\s+"
                       r"(?P<value>\d+(?:\.\d+)?)\s*MHZ$", re.IGNORECASE)
SPEC_ROW = re.compile(r"^(?P<clock>[a-z][a-z0-9_]*)\s+.*?\s(?P<value>\d+(?:\.\d+)?) MHz\s")


def spec_name(kind, name):
    """Row of the specification's clock table for an LPF constraint.

    A net inside the hierarchy is looked up by its path with the instance
    prefixes dropped, so that u_fe0.sclk is the row fe0_sclk.
    """
    if kind == "PORT":
        return PORT_CLOCKS.get(name)
    return "_".join(part.removeprefix("u_") for part in name.split("."))


def lpf_constraints(text):
    text = re.sub(r"#.*|//.*", "", text)
    constraints, faults = {}, []
    for statement in (part.strip() for part in text.split(";")):
        statement = " ".join(statement.split())
        if not statement.upper().startswith("FREQUENCY"):
            continue
        match = FREQUENCY.match(statement)
        if not match:
            faults.append(f"lpf: unparsed constraint {statement!r}")
            continue
        constraints[(match["kind"].upper(), match["name"])] = float(match["value"])
    return constraints, faults


def spec_clocks(text):
    """Frequencies of the specification's clock table."""
    lines = text.splitlines()
    try:
        start = next(index for index, line in enumerate(lines)
                     if line.strip() == "Clocks" and lines[index + 1].startswith("==="))
    except StopIteration:
        return {}
    clocks = {}
    for line in lines[start + 2:]:
        if clocks and re.match(r"^\S+$", line) and not line.startswith("="):
            break
        match = SPEC_ROW.match(line)
        if match:
            clocks[match["clock"]] = float(match["value"])
    return clocks


class Netlist:
    def __init__(self, data):
        tops = [name for name, module in data["modules"].items()
                if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise SystemExit(f"check_clocks: expected one top module, found {tops}")
        self.top = tops[0]
        module = data["modules"][self.top]
        self.drivers = {}
        self.sinks = []
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    self.drivers[bit] = ("port", name, None)
        for name, cell in module["cells"].items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        self.drivers[bit] = ("cell", name, (cell["type"], pin, cell))
            for pin in CLOCK_PINS.get(cell["type"], []):
                for bit in cell["connections"].get(pin, []):
                    if isinstance(bit, int):
                        self.sinks.append((bit, name, pin))
        self.names = {}
        # A DCCA whose output reaches no clock pin carries a high-fanout net
        # such as a reset on a primary clock network, so its input is no clock
        # pin. Chains of DCCAs are followed back from the clock pins.
        outputs = {name: cell["connections"].get("CLKO", [None])[0]
                   for name, cell in module["cells"].items() if cell["type"] == "DCCA"}
        clocking = {bit for bit, cell, _ in self.sinks if cell not in outputs}
        changed = True
        while changed:
            changed = False
            for cell, out in outputs.items():
                inputs = {bit for bit, sink, _ in self.sinks if sink == cell}
                if out in clocking and not inputs <= clocking:
                    clocking |= inputs
                    changed = True
        self.data_buffers = sorted(cell for cell, out in outputs.items() if out not in clocking)
        self.sinks = [sink for sink in self.sinks if sink[1] not in self.data_buffers]
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(name)

    def trace(self, bit):
        """Nets from a clock pin back to its source, the source, and whether a
        divider or PLL lies on the way."""
        chain, derived = [], False
        while True:
            chain.append(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                return chain, ("undriven", None), derived
            if driver[0] == "port":
                return chain, ("port", driver[1]), derived
            kind, pin, cell = driver[2]
            source_pins = CLOCK_PATHS.get((kind, pin))
            if source_pins is None:
                return chain, ("fabric", f"{driver[1]} ({kind}.{pin})"), derived
            derived |= (kind, pin) in DERIVING
            inputs = [cell["connections"].get(name, ["x"])[0] for name in source_pins]
            inputs = [value for value in inputs if isinstance(value, int)]
            if not inputs:
                return chain, ("constant", f"{driver[1]} ({kind}.{source_pins[0]})"), derived
            bit = inputs[0]

    def bits_of(self, name):
        return [bit for bit, names in self.names.items() if name in names]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--spec", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = Netlist(json.load(handle))
    with open(args.lpf) as handle:
        constraints, faults = lpf_constraints(handle.read())
    with open(args.spec) as handle:
        specified = spec_clocks(handle.read())
    if not specified:
        faults.append("spec: no clock table found under the Clocks heading")

    # ---- Constraints against the specification ----
    # A net without a row of its own passes when it is a buffered copy of a
    # clock port, constrained at that port's figure.
    for (kind, name), value in sorted(constraints.items()):
        clock = spec_name(kind, name)
        if clock not in specified and kind == "NET":
            bits = netlist.bits_of(name)
            if bits:
                _, source, derived = netlist.trace(bits[0])
                if source[0] == "port" and not derived:
                    clock = PORT_CLOCKS.get(source[1])
        if clock not in specified:
            faults.append(f"lpf: FREQUENCY {kind} {name} has no row in the specification's "
                          f"clock table")
        elif abs(specified[clock] - value) > 1e-6:
            faults.append(f"lpf: FREQUENCY {kind} {name} is {value:g} MHz, the specification "
                          f"gives {specified[clock]:g} MHz for {clock}")

    # ---- Every clock pin traced to a constrained source ----
    sources = {}
    for bit, cell, pin in netlist.sinks:
        chain, source, _ = netlist.trace(bit)
        names = [name for net in chain for name in sorted(netlist.names.get(net, []))]
        constrained = list(dict.fromkeys(name for name in names if ("NET", name) in constraints))
        if source[0] == "port" and ("PORT", source[1]) in constraints:
            constrained.append(source[1])
        key = (source, tuple(constrained))
        sources.setdefault(key, []).append(f"{cell}.{pin}")

    print(f"| {'Clock source':<44} | {'Constraint':<24} | {'Clock pins':>10} |")
    print(f"|{'-' * 46}|{'-' * 26}|{'-' * 12}|")
    for (source, constrained), pins in sorted(sources.items(), key=lambda item: str(item[0])):
        label = f"{source[0]} {source[1]}"
        if constrained:
            name = constrained[0]
            value = constraints.get(("PORT", name), constraints.get(("NET", name)))
            text = f"{name} {value:g} MHz"
        else:
            text = "none"
            faults.append(f"{label}: clocks {len(pins)} pins (e.g. {pins[0]}) and carries no "
                          f"FREQUENCY constraint")
        if source[0] in ("undriven", "constant"):
            faults.append(f"{label}: clock pin {pins[0]} has no driver")
        print(f"| {label:<44} | {text:<24} | {len(pins):>10} |")
    if not sources:
        faults.append("netlist: no clock pin found")
    for cell in netlist.data_buffers:
        print(f"check_clocks: {cell} reaches no clock pin and is taken as the global buffer "
              f"of a non-clock net")

    for port, clock in PORT_CLOCKS.items():
        if ("PORT", port) not in constraints and any(
                source == ("port", port) for source, _ in sources):
            faults.append(f"lpf: clock port {port} ({clock}) has no FREQUENCY PORT constraint")

    for fault in dict.fromkeys(faults):
        print(f"check_clocks: {fault}")
    print(f"check_clocks: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
