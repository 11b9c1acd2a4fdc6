#!/usr/bin/env python3
# ============================================================================
# check_resets.py
# Floorplanned netlist equal to the packed one
# ============================================================================

import argparse
import json
import sys

# Pins that clock their cell. A DCCA whose output reaches none of them
# carries a reset.
CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "CLKW", "CLKR", "CLK0", "CLK1", "CLK2", "CLK3",
              "SCLK", "ECLK", "CLKI", "ECLKI"}
RESET_PIN = "LSR"
HIGH = "$PACKER_VCC_NET"


class Netlist:
    def __init__(self, data):
        modules = list(data["modules"].values())
        if len(modules) != 1:
            raise SystemExit(f"check_resets: expected one module, found {len(modules)}")
        module = modules[0]
        names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    names.setdefault(bit, name)
        self.cells = module["cells"]
        self.drivers = {}
        self.users = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    net = names.get(bit, f"${bit}")
                    if directions.get(pin) == "output":
                        self.drivers[net] = (cell_name, pin)
                    else:
                        self.users.setdefault(net, []).append((cell_name, pin))

    def connections(self):
        """(cell, pin) of every input and the net on it."""
        result = {}
        for net, users in self.users.items():
            for user in users:
                result[user] = net
        return result

    def reset_networks(self):
        """DCCA output net, DCCA and input net of every buffered reset."""
        networks = []
        for name, cell in sorted(self.cells.items()):
            if cell["type"] != "DCCA":
                continue
            output = self.driven_net(name, "CLKO")
            users = self.users.get(output, [])
            if not users or any(pin in CLOCK_PINS for _, pin in users):
                continue
            networks.append((output, name, self.input_net(name, "CLKI")))
        return networks

    def driven_net(self, cell_name, pin):
        for net, driver in self.drivers.items():
            if driver == (cell_name, pin):
                return net
        return None

    def input_net(self, cell_name, pin):
        for net, users in self.users.items():
            if (cell_name, pin) in users:
                return net
        return None

    def register(self, net):
        """Type, settings and input nets of the register driving net. SD only
        picks the data pin, so the data net is taken from the pin it picks."""
        driver = self.drivers.get(net)
        if driver is None or driver[1] != "Q":
            return None
        cell = self.cells[driver[0]]
        settings = {key: value for key, value in cell["parameters"].items() if key != "SD"}
        select = str(cell["parameters"].get("SD", "1")).strip()
        inputs = {pin: self.input_net(driver[0], pin) for pin in ("CLK", "LSR", "CE")}
        inputs["data"] = self.input_net(driver[0], "M" if set(select) == {"0"} else "DI")
        return cell["type"], settings, inputs


def check(before, after):
    """Faults of the floorplanned netlist against the packed one, and the
    moved inputs counted by the net they went to."""
    faults = []
    if set(before.cells) != set(after.cells):
        faults.append(f"cells added or removed: {sorted(set(before.cells) ^ set(after.cells))[:3]}")
    for name in sorted(set(before.cells) & set(after.cells)):
        if (before.cells[name]["type"], before.cells[name]["parameters"]) != \
                (after.cells[name]["type"], after.cells[name]["parameters"]):
            faults.append(f"{name}: type or settings changed")
    if set(before.drivers.items()) != set(after.drivers.items()):
        faults.append("net drivers changed")

    networks = {output: (buffer, source) for output, buffer, source in before.reset_networks()}
    equal = {}
    moved = {}
    old, new = before.connections(), after.connections()
    for user in sorted(set(old) | set(new)):
        was, now = old.get(user), new.get(user)
        if was == now:
            continue
        label = f"{user[0]}.{user[1]}"
        if was not in networks or user[1] == RESET_PIN or now is None:
            faults.append(f"{label} moved from {was} to {now}")
            continue
        buffer, source = networks[was]
        if now not in equal:
            reference = before.register(source)
            equal[now] = (now == source
                          or (reference is not None and reference[0] == "TRELLIS_FF"
                              and before.register(now) == reference))
        if not equal[now]:
            faults.append(f"{label} moved from {was} to {now}, which is not a copy of the "
                          f"register ahead of {buffer}")
        moved[now] = moved.get(now, 0) + 1

    for output, (buffer, source) in networks.items():
        if before.input_net(buffer, "CE") != HIGH:
            faults.append(f"{buffer}: enable not tied high")
        for cell_name, pin in after.users.get(output, []):
            if pin != RESET_PIN:
                faults.append(f"{cell_name}.{pin} is still on {output}")
    if not networks:
        faults.append("no reset on a DCCA found")
    return faults, moved, networks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--packed", required=True)
    parser.add_argument("--floorplanned", required=True)
    args = parser.parse_args()
    with open(args.packed) as handle:
        before = Netlist(json.load(handle))
    with open(args.floorplanned) as handle:
        after = Netlist(json.load(handle))

    faults, moved, networks = check(before, after)
    for output, (buffer, source) in sorted(networks.items()):
        kept = sum(1 for _, pin in after.users.get(output, []) if pin == RESET_PIN)
        print(f"check_resets: {buffer} drives {kept} set and reset inputs, fed by {source}")
    for net, count in sorted(moved.items()):
        print(f"check_resets: {count:4d} logic inputs moved to {net}")
    for fault in faults[:20]:
        print(f"check_resets: {fault}")
    if len(faults) > 20:
        print(f"check_resets: {len(faults) - 20} more faults")
    print(f"check_resets: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
