#!/usr/bin/env python3
"""Synthesized netlist of a functional change, as the base release's netlist with the change's cones.

Usage: patch_synthesis.py BASE_NETLIST CHANGE_NETLIST OUT_NETLIST --sinks PATTERN... [--report FILE]

A metal-only change keeps every cell of the base release, so the netlist that the change's layout is
judged against should keep the base's synthesis wherever the RTL did not change. BASE_NETLIST is
the base release's synthesized netlist and CHANGE_NETLIST a synthesis of the change's whole RTL,
both flat and with the registers under their RTL names. Each sink is a register data pin of the
change's netlist (INSTANCE/PIN, where * matches within a name), either of a register that the base
lacks or of one whose data logic the change alters. The script copies the combinational fan-in of
every sink from the change's netlist into the base's, up to the registers and ports that both
netlists share (the change's own registers are copied with their cones, clock and reset), and moves
the sink pins of shared registers onto the copied logic. The revision tie cells follow the change's
netlist. Base cells that then drive nothing are removed. The result keeps the base's synthesis of
the unchanged logic, and a separate equivalence check must prove it equal to the change's RTL.
"""

import argparse
import fnmatch
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PREFIX = "eco_syn_"


def fail(message):
    print(f"PATCH FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def renamed(token):
    """A new name for a net or instance token, escaped as the token is."""
    return "\\" + PREFIX + token[1:] if token.startswith("\\") else PREFIX + token


def written(token):
    return token + " " if token.startswith("\\") else token


class Netlist:
    """A flat netlist of cell instances, with the text around them kept for writing back."""

    def __init__(self, path):
        text = open(path).read()
        module = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
        if not module:
            fail(f"{path} holds no module")
        self.header = text[:module.start()]
        self.module_line = text[module.start():module.end()]
        body_end = text.rindex("endmodule")
        body = text[module.end():body_end]
        self.declarations = []
        self.instances = {}
        self.order = []
        position = 0
        for match in re.finditer(r"^\s*(input|output|wire)\b[^;]*;", body, re.M):
            self.declarations.append(match.group(0).strip())
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
            cell, name, pins_text = match.group(1), match.group(2), match.group(3)
            if cell in ("input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)", pins_text):
                pins[pin.group(1)] = pin.group(2).strip() if pin.group(2) else ""
            self.instances[name] = [cell, pins]
            self.order.append(name)
            position = match.end()
        if "assign" in body:
            fail(f"{path} holds assign statements, which this script does not read")
        self.ports = set()
        for declaration in self.declarations:
            kind = declaration.split()[0]
            if kind in ("input", "output"):
                names = declaration.rstrip(";").split()[-1]
                for name in names.split(","):
                    self.ports.add(name.strip())
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, value in pins.items():
                for net in nets_of(value):
                    if is_output(cell, pin):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        cell = self.instances[name][0]
        return "CLK" in self.instances[name][1] and not cell.startswith("sg13g2_slgcp") and not cell.startswith("sg13g2_lgcp")


def nets_of(value):
    """The nets of a pin's connection: one net, or the nets of a concatenation."""
    if not value:
        return []
    if value.startswith("{"):
        return re.findall(r"\\\S+|[^\s{},]+", value)
    return [value]


def is_output(cell, pin):
    return pin in OUTPUTS or (cell.startswith("RM_") and "DOUT" in pin)


def port_base(net):
    return "" if net.startswith("\\") else re.sub(r"\[\d+\]$", "", net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("change")
    parser.add_argument("out")
    parser.add_argument("--sinks", nargs="+", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()
    base = Netlist(arguments.base)
    change = Netlist(arguments.change)

    # The sinks: data pins of the change's registers
    sinks = []
    for pattern in arguments.sinks:
        instance_pattern, _, pin = pattern.rpartition("/")
        found = [name for name in change.order if fnmatch.fnmatchcase(unescape(name), instance_pattern)
                 and change.is_register(name)]
        if not found:
            fail(f"no register of the change's netlist matches {instance_pattern}")
        sinks += [(name, pin) for name in found]

    # Walk the fan-in of each sink in the change's netlist up to shared registers and ports
    copied = set()
    boundary = {}
    stack = []
    for name, pin in sinks:
        if name not in base.instances:
            copied.add(name)
            stack += [net for p, net in change.instances[name][1].items() if p not in OUTPUTS and net]
        else:
            stack.append(change.instances[name][1][pin])
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if port_base(net) in change.ports:
            boundary[net] = net
            continue
        if net not in change.driver:
            fail(f"net {net} of the change's netlist has no driver")
        name, pin = change.driver[net]
        cell, pins = change.instances[name]
        if (change.is_register(name) or cell.startswith("RM_")) and name in base.instances:
            change_nets = nets_of(pins.get(pin, ""))
            base_nets = nets_of(base.instances[name][1].get(pin, ""))
            if len(change_nets) != len(base_nets) or net not in change_nets:
                fail(f"{name}/{pin} differs in width between the netlists")
            boundary[net] = base_nets[change_nets.index(net)]
            continue
        if cell.startswith("sg13g2_tie"):
            copied.add(name)
            continue
        copied.add(name)
        stack += [n for p, n in pins.items() if p not in OUTPUTS and n]

    # Copy the cells, renaming their nets, and move the sinks of shared registers
    def new_net(net):
        return boundary[net] if net in boundary else renamed(net)

    added = []
    for name in change.order:
        if name not in copied:
            continue
        cell, pins = change.instances[name]
        new_name = name if (change.is_register(name) and name not in base.instances) else renamed(name)
        if new_name in base.instances:
            fail(f"instance {new_name} is in both netlists")
        base.instances[new_name] = [cell, {pin: new_net(net) if net else "" for pin, net in pins.items()}]
        base.order.append(new_name)
        added.append(new_name)
    moved = []
    for name, pin in sinks:
        if name in base.instances and name not in copied:
            net = change.instances[name][1][pin]
            base.instances[name][1][pin] = new_net(net)
            moved.append(f"{name}/{pin}")

    # New registers keep their RTL output nets, so that the base's names and the change's agree
    for name in added:
        cell, pins = base.instances[name]
        if name in change.instances and change.is_register(name):
            for pin in ("Q", "Q_N"):
                if pins.get(pin):
                    pins[pin] = change.instances[name][1][pin]
    renames = {}
    for name in added:
        if name in change.instances and change.is_register(name):
            for pin in ("Q", "Q_N"):
                net = change.instances[name][1].get(pin)
                if net:
                    renames[renamed(net)] = net
    for name in added:
        pins = base.instances[name][1]
        for pin, net in pins.items():
            if net in renames:
                pins[pin] = renames[net]

    # Revision ties: each bit's net on the tie cell that the change's netlist gives it, and the other
    # cell of the pair on an open net of its own
    ties = 0
    base.index()
    for net, (name, pin) in sorted(change.driver.items()):
        if not unescape(net).startswith("revision[") or not change.instances[name][0].startswith("sg13g2_tie"):
            continue
        if net not in base.driver:
            fail(f"the base netlist has no driver of {net}")
        old_name, old_pin = base.driver[net]
        if (old_name, old_pin) == (name, pin):
            continue
        if name not in base.instances:
            fail(f"the base netlist has no tie cell {name}")
        base.instances[old_name][1][old_pin] = renamed("\\open_" + unescape(old_name))
        base.instances[name][1][pin] = net
        ties += 1

    # Remove base cells that drive nothing, until none is left
    base.index()
    removed = []
    while True:
        dead = [name for name, (cell, pins) in base.instances.items()
                if PREFIX not in name and not base.is_register(name) and not cell.startswith("sg13g2_tie")
                and not cell.startswith("sg13g2_slgcp") and not cell.startswith("RM_")
                and all(net not in base.loads and port_base(net) not in base.ports
                        for pin, value in pins.items() if pin in OUTPUTS for net in nets_of(value))
                and any(pin in OUTPUTS for pin in pins)]
        if not dead:
            break
        for name in dead:
            del base.instances[name]
            base.order.remove(name)
            removed.append(name)
        base.index()

    # Write the netlist
    nets = set()
    for name in base.order:
        nets.update(net for value in base.instances[name][1].values() for net in nets_of(value))
    declared = set()
    lines = [base.header.rstrip("\n"), f"/* patched by scripts/patch_synthesis.py: {arguments.base} with the "
             f"cones of {len(sinks)} sinks from {arguments.change} */", base.module_line]
    for declaration in base.declarations:
        if declaration.startswith("wire"):
            continue
        lines.append("  " + declaration)
        declared.add(declaration.rstrip(";").split()[-1])
    for net in sorted(nets):
        if port_base(net) in base.ports:
            continue
        lines.append(f"  wire {written(net)};")
    for name in base.order:
        cell, pins = base.instances[name]
        text = ",\n".join(f"    .{pin}({net if net.startswith('{') else written(net) if net else ''})"
                           for pin, net in pins.items())
        lines.append(f"  {cell} {written(name)} (\n{text}\n  );")
    lines.append("endmodule")
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    summary = (f"patched netlist {arguments.out}: {len(added)} cells copied from the change's synthesis, "
               f"{len(moved)} register pins moved, {ties} revision bits moved to their other tie cell, {len(removed)} base cells removed "
               f"that drove nothing, {len(base.instances)} cells")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(summary + "\n")
            report.write("moved: " + " ".join(moved) + "\n")
            report.write("removed: " + " ".join(removed) + "\n")
            report.write("copied: " + " ".join(added) + "\n")
    print(summary)


if __name__ == "__main__":
    main()
