#!/usr/bin/env python3
# Cost of a spare gate joined into a path

# A spare that joins a path adds a detour of d um out to it and d um back. The cost is the extra
# delay of the gate that drives the first leg, the spare's own delay with the slow edge at the end
# of that leg, both wires, and the extra delay of the next gate from the slow edge at the end of
# the second leg, all times the late derate. Tables are read from the slow-corner Liberty.
# Usage: scripts/spare_reach.py LIBERTY [--budget NS] [--derate K]

import argparse
import bisect
import math
import re
import sys

WIRE_OHM_PER_UM = 2.07
WIRE_FF_PER_UM = 0.173
SHARP_EDGE_NS = 0.1
BASE_LEG_UM = 20
DRIVER = "sg13g2_nand2_1"
NEXT_GATE = "sg13g2_nand2_1"
SPARES = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_and2_1", "sg13g2_or2_1",
          "sg13g2_a21oi_1", "sg13g2_a22oi_1", "sg13g2_o21ai_1", "sg13g2_xor2_1", "sg13g2_xnor2_1",
          "sg13g2_mux2_1", "sg13g2_buf_2", "sg13g2_buf_8"]


def cell_text(library, name):
    start = library.find(f'cell ("{name}")')
    if start < 0:
        start = library.find(f"cell ({name})")
    if start < 0:
        sys.exit(f"REACH FAIL: no cell {name} in the Liberty")
    depth = 0
    for index in range(library.index("{", start), len(library)):
        if library[index] == "{":
            depth += 1
        elif library[index] == "}":
            depth -= 1
            if depth == 0:
                return library[start:index]
    sys.exit(f"REACH FAIL: cell {name} does not end")


def tables(text, kind):
    found = []
    for match in re.finditer(kind + r'\s*\(\s*"?\w+"?\s*\)\s*\{(.*?)\}', text, re.S):
        body = match.group(1)
        first = [float(value) for value in re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1).split(",")]
        second = [float(value) for value in re.search(r'index_2\s*\(\s*"([^"]*)"', body).group(1).split(",")]
        rows = [[float(value) for value in row.split(",")]
                for row in re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))]
        found.append((first, second, rows))
    if not found:
        sys.exit(f"REACH FAIL: no {kind} table")
    return found


def look_up(table, slew, load):
    first, second, rows = table

    def span(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper

    low_row, high_row = span(first, slew)
    low_column, high_column = span(second, load)
    along_slew = (slew - first[low_row]) / (first[high_row] - first[low_row])
    along_load = (load - second[low_column]) / (second[high_column] - second[low_column])
    low = rows[low_row][low_column] + (rows[low_row][high_column] - rows[low_row][low_column]) * along_load
    high = rows[high_row][low_column] + (rows[high_row][high_column] - rows[high_row][low_column]) * along_load
    return low + (high - low) * along_slew


class Cell:
    def __init__(self, library, name):
        text = cell_text(library, name)
        self.name = name
        self.delays = tables(text, "cell_rise") + tables(text, "cell_fall")
        self.slews = tables(text, "rise_transition") + tables(text, "fall_transition")
        capacitances = [float(value) for value in re.findall(r"\bcapacitance\s*:\s*([\d.eE-]+)", text)]
        self.pin_pf = max(capacitances) if capacitances else 0.004

    def delay(self, slew, load):
        return max(look_up(table, slew, load) for table in self.delays)

    def slew(self, slew, load):
        return max(look_up(table, slew, load) for table in self.slews)


# Delay and far-end edge of a gate driving d um of wire into one pin
def leg(cell, in_slew, length, pin_pf):
    wire_pf = WIRE_FF_PER_UM * length / 1000
    load = wire_pf + pin_pf
    resistance = WIRE_OHM_PER_UM * length
    elmore = resistance * (wire_pf / 2 + pin_pf) * 1e-3
    gate_delay = cell.delay(in_slew, load)
    far_slew = math.sqrt(cell.slew(in_slew, load) ** 2 + (math.log(4) * elmore) ** 2)
    return gate_delay + elmore, far_slew


def join_cost(driver, spare, next_gate, length, derate):
    base_delay, base_slew = leg(driver, SHARP_EDGE_NS, BASE_LEG_UM, next_gate.pin_pf)
    base_next = next_gate.delay(base_slew, next_gate.pin_pf)
    out_delay, out_slew = leg(driver, SHARP_EDGE_NS, length, spare.pin_pf)
    back_delay, back_slew = leg(spare, out_slew, length, next_gate.pin_pf)
    next_delay = next_gate.delay(back_slew, next_gate.pin_pf)
    return derate * (out_delay + back_delay + next_delay - base_delay - base_next)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--budget", type=float, default=1.5)
    parser.add_argument("--derate", type=float, default=1.05)
    arguments = parser.parse_args()
    library = open(arguments.liberty).read()
    driver = Cell(library, DRIVER)
    next_gate = Cell(library, NEXT_GATE)
    spares = [Cell(library, name) for name in SPARES]

    distances = list(range(100, 501, 50))
    print("cost in ns of one spare joined into a path, by detour d each way, derate "
          f"{arguments.derate}, driver and next gate {DRIVER}")
    print(f"{'spare':<18}" + "".join(f"{distance:>8}" for distance in distances))
    for spare in spares:
        print(f"{spare.name:<18}" + "".join(f"{join_cost(driver, spare, next_gate, distance, arguments.derate):8.2f}"
                                           for distance in distances))

    # Longest detour at which every single-drive spare stays within the budget
    single = [spare for spare in spares if spare.name != "sg13g2_buf_8"]
    reach = 0
    for length in range(10, 1001, 10):
        worst = max(join_cost(driver, spare, next_gate, length, arguments.derate) for spare in single)
        if worst > arguments.budget:
            break
        reach = length
    worst_spare = max(single, key=lambda spare: join_cost(driver, spare, next_gate, reach, arguments.derate))
    print(f"reach {reach} um: every single-drive spare joins within {arguments.budget} ns "
          f"(worst {worst_spare.name}, "
          f"{join_cost(driver, worst_spare, next_gate, reach, arguments.derate):.2f} ns)")


if __name__ == "__main__":
    main()
