#!/usr/bin/env python3
"""Register match of a metal-only change as compare ports."""

import argparse
import re
import sys

SPARE_FLOP = re.compile(r"^spare_c\d+r\d+_sdfrbp_\d+_\d+$")
PORT_PREFIX = "register_match_"


def fail(message):
    print(f"REGISTER MATCH FAIL: {message}")
    sys.exit(1)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# Read the spare flip-flops that the change list takes
def taken_flip_flops(change_file):
    taken = []
    with open(change_file) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) == 2 and words[0] == "use" and SPARE_FLOP.match(words[1]):
                if words[1] in taken:
                    fail(f"{change_file} line {number} takes {words[1]} twice")
                taken.append(words[1])
    return taken


# Read the match: one register and the spare flip-flop that holds it on each line
def read_match(match_file):
    pairs = []
    with open(match_file) as lines:
        for number, line in enumerate(lines, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 2:
                fail(f"{match_file} line {number}: expected REGISTER SPARE, got '{line}'")
            register, spare = words
            if not SPARE_FLOP.match(spare):
                fail(f"{match_file} line {number}: {spare} is not a spare flip-flop")
            if register in [pair[0] for pair in pairs]:
                fail(f"{match_file} line {number}: {register} is matched twice")
            if spare in [pair[1] for pair in pairs]:
                fail(f"{match_file} line {number}: {spare} is matched twice")
            pairs.append((register, spare))
    if not pairs:
        fail(f"{match_file} holds no pair")
    return pairs


# Split the top module's text into header, body and the rest
def top_module(text, top, file_name):
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not start:
        fail(f"{file_name} has no module {top}")
    header_end = text.index(");", start.end()) + 2
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, header_end)
    if not end:
        fail(f"{file_name}: module {top} has no endmodule")
    return start.end(), header_end, end.start()


def add_ports(text, top, file_name, ports):
    port_list_start, header_end, body_end = top_module(text, top, file_name)
    names = "".join(f"{name}, " for name, _ in ports)
    declarations = "".join(f"  output {name};\n" for name, _ in ports)
    assigns = "".join(f"  assign {name} = {source};\n" for name, source in ports)
    return (text[:port_list_start] + names + text[port_list_start:header_end] + "\n" + declarations
            + text[header_end:body_end] + assigns + text[body_end:])


# Find a register of the reference by its RTL name, as the output of a register cell
def reference_source(text, register, file_name):
    match = re.fullmatch(r"(.+?)\[(\d+)\]", register)
    base, bit = (match.group(1), int(match.group(2))) if match else (register, None)
    declaration = re.search(r"^\s*wire\s+(\[(\d+):(\d+)\]\s+)?" + re.escape(verilog_name(base).rstrip()) + r"\s*;",
                            text, re.M)
    if not declaration:
        fail(f"{file_name} has no net {base} for the register {register}")
    if not re.search(r"\.Q\(\s*" + re.escape(verilog_name(base).rstrip()) + r"\s*\)", text):
        fail(f"{file_name}: {base} is not the output of a register cell")
    if declaration.group(1):
        high, low = int(declaration.group(2)), int(declaration.group(3))
        if bit is None or not min(high, low) <= bit <= max(high, low):
            fail(f"{file_name}: {register} is not one bit of {base} [{high}:{low}]")
        return f"{verilog_name(base)}[{bit}]"
    if bit is not None:
        fail(f"{file_name}: {base} is one bit wide, so {register} names no bit of it")
    return verilog_name(base)


# Find the net on the Q pin of a spare flip-flop in the netlist
def netlist_source(text, spare, file_name):
    instance = re.search(r"^\s*(\S+)\s+" + re.escape(verilog_name(spare).rstrip()) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not instance:
        fail(f"{file_name} has no instance {spare}")
    if not instance.group(1).startswith("sg13g2_sdfrbp"):
        fail(f"{file_name}: {spare} is a {instance.group(1)}, not a flip-flop")
    q_pin = re.search(r"\.Q\(\s*(\\\S+\s|[^\s()]+)\s*\)", instance.group(2))
    if not q_pin:
        fail(f"{file_name}: {spare}/Q is on no net")
    return q_pin.group(1)


def main():
    parser = argparse.ArgumentParser(description="Add a port for each register of a change's match to the "
                                     "reference and the changed netlist, so that the equivalence check "
                                     "compares every spare flip-flop with the register that the match gives it.")
    parser.add_argument("changes", help="the change list")
    parser.add_argument("reference", help="reference netlist of the change's RTL, rewritten in place")
    parser.add_argument("netlist", help="changed netlist, rewritten in place")
    parser.add_argument("--match", help="the register match of the change")
    parser.add_argument("--top", default="sea")
    arguments = parser.parse_args()

    taken = taken_flip_flops(arguments.changes)
    print(f"{arguments.changes} takes {len(taken)} spare flip-flops")
    if not arguments.match:
        if taken:
            fail(f"{arguments.changes} takes {', '.join(taken)} but names no register match")
        print("no register match: the netlists are left as they are")
        return

    pairs = read_match(arguments.match)
    matched = [spare for _, spare in pairs]
    for spare in taken:
        if spare not in matched:
            fail(f"{spare} is taken by {arguments.changes} but has no register in {arguments.match}")
    for spare in matched:
        if spare not in taken:
            fail(f"{spare} is matched in {arguments.match} but {arguments.changes} does not take it")

    with open(arguments.reference) as handle:
        reference = handle.read()
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    if PORT_PREFIX in reference or PORT_PREFIX in netlist:
        fail("the netlists already hold register match ports")

    reference_ports = []
    netlist_ports = []
    for register, spare in pairs:
        port = PORT_PREFIX + spare
        reference_ports.append((port, reference_source(reference, register, arguments.reference)))
        netlist_ports.append((port, netlist_source(netlist, spare, arguments.netlist)))
        print(f"  {register} against {spare}/Q ({netlist_ports[-1][1].strip()}) at port {port}")

    with open(arguments.reference, "w") as handle:
        handle.write(add_ports(reference, arguments.top, arguments.reference, reference_ports))
    with open(arguments.netlist, "w") as handle:
        handle.write(add_ports(netlist, arguments.top, arguments.netlist, netlist_ports))
    print(f"register match {arguments.match}: {len(pairs)} ports added to both netlists")


if __name__ == "__main__":
    main()
