#!/usr/bin/env python3
"""Change list of release 2.2 and the match of its registers, written from the mapping below.

Release 2.2 counts a field's flagged points in bits 63:58 of the second summary word (Gladewater-SEA
specification, Release 2.2: flagged points by metal). Every gate and flip-flop of the change is a spare
cell of the release 2.1 layout; this script holds the mapping of the change's logic onto them and
writes eco/release_2_2.txt (the edits that flow/13_eco.tcl applies) and eco/release_2_2_registers.txt
(the change's registers and the spare flip-flops that hold them).

Usage: python3 eco/release_2_2.py [--check | --table]
--check writes nothing and fails if either committed file differs from what the mapping gives;
--table prints the mapping as a table for the run record.
"""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHANGES = ROOT / "eco" / "release_2_2.txt"
REGISTERS = ROOT / "eco" / "release_2_2_registers.txt"

# Spare clusters of the change (Gladewater-SEA specification, Spare cells), by their place in the core
CLUSTERS = {
    "A": "c4r0",  # west of the flag registers (1,165, 136 um)
    "B": "c5r0",  # east of the flag registers, beside the FIFO (1,421, 136 um)
    "C": "c5r1",  # between the FIFO and the lane control (1,421, 389 um)
    "D": "c4r1",  # west of C (1,165, 389 um)
    "E": "c5r2",  # beside the lane control (1,421, 647 um)
    "G": "c4r2",  # west of E (1,165, 658 um)
}

# Output pin of each spare cell
OUTPUT = {"nand2_1": "Y", "nor2_1": "Y", "and2_1": "X", "or2_1": "X", "a21oi_1": "Y", "a22oi_1": "Y",
          "o21ai_1": "Y", "xor2_1": "X", "xnor2_1": "Y", "mux2_1": "X", "inv_1": "Y", "inv_4": "Y",
          "buf_2": "X", "buf_8": "X"}

# Nets of the release 2.1 netlist that the change reads
RUN = "_00097_"            # stall_post inverted: the output of u_seq.stall_copy_post_q, which holds ~stall
UPDATE = "_00825_"         # ~stall_post & update: the enable of u_post.u_gate_update
START = "u_post.point_q[0]"  # the point opens its field
WORD2 = "net4294"          # bit 95 of the push word, 1 in a second summary word alone
WORD2_N = "_01805_"        # its complement, the input of the inverter rebuffer4294

# The change's registers: name in the RTL, cluster and spare flip-flop index
FLOPS = [
    ("u_post.flag_point_q", "B", 0, "F"),
    ("u_post.flag_update_q", "E", 0, "U"),
    ("u_post.flagged_count_q[0]", "C", 0, "C0"),
    ("u_post.flagged_count_q[1]", "E", 1, "C1"),
    ("u_post.flagged_count_q[2]", "C", 1, "C2"),
    ("u_post.flagged_count_q[3]", "D", 0, "C3"),
    ("u_post.flagged_count_q[4]", "D", 1, "C4"),
    ("u_post.flagged_count_q[5]", "G", 0, "C5"),
]

# Gates: (group, output net, cell, cluster, index, {input pin: net}); a net named X.Q or X.QN is that
# register's output. Groups become the comments of the change list.
GROUPS = {
    "flag": "The point's flag terms and the flagged point register. The flag registers' data logic "
            "folds each flag into a complex gate, so the OR of the nine flags is rebuilt from the terms "
            "that those gates take: any = T1|T2|T4 (k1), T3|T7|T8 (k2), T9|T10|T12 (k3), T5|T6|T11 (k4). "
            "flag_point_q loads any when stall_post is low and holds otherwise.",
    "update": "The update register: flag_update_q loads the statistics gates' enable when stall_post is "
              "low and holds otherwise; W = flag_update_q & ~stall_post is the count's edge, L = W & "
              "point_q[0] loads the count at a field's first point.",
    "count": "The count: A = W & flag_point_q & ~point_q[0] & count < 63 steps it by one; bit k toggles "
             "when A and every lower bit are set, and is cleared by L; bit 0 takes flag_point_q on L.",
    "word": "Bits 63:58 of the push word: each FIFO entry's data pin of bit 58 + k moves from the old net "
            "(0 in a second summary word) to that net OR (bit 95 AND count bit k). Bits 62 and 63 shared "
            "one net in release 2.1 and are split.",
}

GATES = [
    # flag: any of the nine flags of the point on the lane
    ("flag", "eco22_g1", "a22oi_1", "A", 0, {"A1": "_03532_", "A2": "_03534_", "B1": "_03537_", "B2": "_03538_"}),
    ("flag", "eco22_k1", "o21ai_1", "A", 0, {"A1": "_03594_", "A2": "_03596_", "B1": "eco22_g1"}),
    ("flag", "eco22_t12", "and2_1", "A", 0, {"A": "_00016_", "B": "_03738_"}),
    ("flag", "eco22_g6", "a21oi_1", "A", 0, {"A1": "_03688_", "A2": "_00081_", "B1": "eco22_t12"}),
    ("flag", "eco22_g7", "nor2_1", "A", 0, {"A": "_03616_", "B": "_03717_"}),
    ("flag", "eco22_k4", "nand2_1", "A", 0, {"A": "eco22_g7", "B": "_03623_"}),
    ("flag", "eco22_g2", "a22oi_1", "B", 0, {"A1": "_03563_", "A2": "_03565_", "B1": "_03643_", "B2": "_03645_"}),
    ("flag", "eco22_k2", "o21ai_1", "B", 0, {"A1": "_03684_", "A2": "_03687_", "B1": "eco22_g2"}),
    ("flag", "eco22_g5", "or2_1", "B", 0, {"A": "_03695_", "B": "_03716_"}),
    ("flag", "eco22_k3", "nand2_1", "B", 0, {"A": "eco22_g5", "B": "eco22_g6"}),
    ("flag", "eco22_j1", "nor2_1", "B", 0, {"A": "eco22_k1", "B": "eco22_k2"}),
    ("flag", "eco22_j2", "nor2_1", "B", 1, {"A": "eco22_k3", "B": "eco22_k4"}),
    ("flag", "eco22_any", "nand2_1", "B", 1, {"A": "eco22_j1", "B": "eco22_j2"}),
    ("flag", "eco22_f_next", "mux2_1", "B", 0, {"A0": "F.Q", "A1": "eco22_any", "S": RUN}),
    # update: flag_update_q, W and L
    ("update", "eco22_u_next", "mux2_1", "E", 0, {"A0": "U.Q", "A1": UPDATE, "S": RUN}),
    ("update", "eco22_w_n", "nand2_1", "E", 0, {"A": "U.Q", "B": RUN}),
    ("update", "eco22_start_n", "inv_1", "E", 0, {"A": START}),
    ("update", "eco22_l_raw", "nor2_1", "E", 0, {"A": "eco22_w_n", "B": "eco22_start_n"}),
    ("update", "eco22_l", "buf_8", "E", 0, {"A": "eco22_l_raw"}),
    ("update", "eco22_l_east", "buf_2", "E", 1, {"A": "eco22_l"}),
    # count: saturation, step and bits
    ("count", "eco22_e1", "nand2_1", "D", 0, {"A": "C0.Q", "B": "C1.Q"}),
    ("count", "eco22_e2", "nand2_1", "D", 1, {"A": "C2.Q", "B": "C3.Q"}),
    ("count", "eco22_e3", "and2_1", "D", 0, {"A": "C4.Q", "B": "C5.Q"}),
    ("count", "eco22_f_raw", "nor2_1", "D", 0, {"A": "eco22_e1", "B": "eco22_e2"}),
    ("count", "eco22_f", "buf_8", "D", 0, {"A": "eco22_f_raw"}),
    ("count", "eco22_h1", "nor2_1", "C", 1, {"A": "eco22_w_n", "B": "F.QN"}),
    ("count", "eco22_h2", "a21oi_1", "C", 0, {"A1": "eco22_f", "A2": "eco22_e3", "B1": START}),
    ("count", "eco22_a_raw", "and2_1", "C", 0, {"A": "eco22_h1", "B": "eco22_h2"}),
    ("count", "eco22_a", "buf_8", "C", 0, {"A": "eco22_a_raw"}),
    ("count", "eco22_a_east", "buf_2", "E", 0, {"A": "eco22_a"}),
    # bit 0
    ("count", "eco22_x0", "xor2_1", "C", 0, {"A": "C0.Q", "B": "eco22_a"}),
    ("count", "eco22_d0", "mux2_1", "D", 0, {"A0": "eco22_x0", "A1": "F.Q", "S": "eco22_l"}),
    # bit 1
    ("count", "eco22_p1_n", "o21ai_1", "E", 0, {"A1": "eco22_a_east", "A2": "eco22_a_east", "B1": "C0.Q"}),
    ("count", "eco22_y1", "xor2_1", "E", 0, {"A": "C1.Q", "B": "eco22_p1_n"}),
    ("count", "eco22_d1", "a22oi_1", "E", 0, {"A1": "eco22_l_east", "A2": "eco22_l_east", "B1": "eco22_y1", "B2": "eco22_y1"}),
    # bit 2
    ("count", "eco22_q2", "nor2_1", "E", 1, {"A": "C0.QN", "B": "C1.QN"}),
    ("count", "eco22_p2_n", "nand2_1", "E", 1, {"A": "eco22_a", "B": "eco22_q2"}),
    ("count", "eco22_y2", "xnor2_1", "C", 0, {"A": "C2.QN", "B": "eco22_p2_n"}),
    ("count", "eco22_d2", "a21oi_1", "E", 0, {"A1": "eco22_l_east", "A2": "eco22_l_east", "B1": "eco22_y2"}),
    # bit 3
    ("count", "eco22_q3", "nor2_1", "D", 1, {"A": "eco22_e1", "B": "C2.QN"}),
    ("count", "eco22_p3_n", "o21ai_1", "D", 0, {"A1": "eco22_a", "A2": "eco22_a", "B1": "eco22_q3"}),
    ("count", "eco22_y3", "xor2_1", "D", 0, {"A": "C3.Q", "B": "eco22_p3_n"}),
    ("count", "eco22_d3_n", "or2_1", "D", 0, {"A": "eco22_l", "B": "eco22_y3"}),
    ("count", "eco22_d3", "inv_1", "D", 0, {"A": "eco22_d3_n"}),
    # bit 4
    ("count", "eco22_p4_n", "a22oi_1", "D", 0, {"A1": "eco22_a", "A2": "eco22_f", "B1": "eco22_a", "B2": "eco22_f"}),
    ("count", "eco22_y4", "xnor2_1", "D", 0, {"A": "C4.QN", "B": "eco22_p4_n"}),
    ("count", "eco22_d4", "a21oi_1", "D", 0, {"A1": "eco22_l", "A2": "eco22_l", "B1": "eco22_y4"}),
    # bit 5
    ("count", "eco22_q5", "and2_1", "G", 0, {"A": "eco22_f", "B": "C4.Q"}),
    ("count", "eco22_p5_n", "nand2_1", "G", 0, {"A": "eco22_a_east", "B": "eco22_q5"}),
    ("count", "eco22_y5", "xor2_1", "G", 0, {"A": "C5.Q", "B": "eco22_p5_n"}),
    ("count", "eco22_d5", "nor2_1", "G", 0, {"A": "eco22_l", "B": "eco22_y5"}),
    # repeaters of the count bits that reach the push word from far clusters
    ("word", "eco22_c3_far", "buf_2", "D", 0, {"A": "C3.Q"}),
    ("word", "eco22_c5_n_far", "buf_2", "G", 0, {"A": "C5.QN"}),
    # word: bits 63:58 of the push word
    ("word", "eco22_word2", "buf_2", "C", 0, {"A": WORD2}),
    ("word", "eco22_push58", "o21ai_1", "C", 0, {"A1": WORD2_N, "A2": "C0.QN", "B1": "_02609_"}),
    ("word", "eco22_push59", "mux2_1", "C", 0, {"A0": "_02612_", "A1": "C1.Q", "S": "eco22_word2"}),
    ("word", "eco22_x60", "nand2_1", "C", 0, {"A": "eco22_word2", "B": "C2.Q"}),
    ("word", "eco22_push60", "nand2_1", "C", 1, {"A": "eco22_x60", "B": "_02613_"}),
    ("word", "eco22_y61", "a21oi_1", "B", 0, {"A1": "eco22_word2", "A2": "eco22_c3_far", "B1": "_02617_"}),
    ("word", "eco22_push61", "inv_1", "B", 0, {"A": "eco22_y61"}),
    ("word", "eco22_y62", "a22oi_1", "C", 0, {"A1": "eco22_word2", "A2": "C4.Q", "B1": "_02616_", "B2": "_02616_"}),
    ("word", "eco22_push62", "inv_1", "C", 0, {"A": "eco22_y62"}),
    ("word", "eco22_z63", "nor2_1", "C", 0, {"A": WORD2_N, "B": "eco22_c5_n_far"}),
    ("word", "eco22_push63", "or2_1", "C", 0, {"A": "_02616_", "B": "eco22_z63"}),
]

# Register data: register -> net
FLOP_D = {"F": "eco22_f_next", "U": "eco22_u_next", "C0": "eco22_d0", "C1": "eco22_d1", "C2": "eco22_d2",
          "C3": "eco22_d3", "C4": "eco22_d4", "C5": "eco22_d5"}

# FIFO entries' data pins of bits 58 to 63, moved to the new push nets
FIFO_BITS = {58: "eco22_push58", 59: "eco22_push59", 60: "eco22_push60", 61: "eco22_push61",
             62: "eco22_push62", 63: "eco22_push63"}


def spare(cluster, cell, index):
    return f"spare_{CLUSTERS[cluster]}_{cell}_{index}"


def flop_name(label):
    for register, cluster, index, flop_label in FLOPS:
        if flop_label == label:
            return spare(cluster, "sdfrbp_1", index)
    raise SystemExit(f"CHANGE LIST FAIL: no register {label}")


def table():
    """The mapping as a table of the run record: each register and gate, its spare cell and its inputs."""
    print(".. list-table:: Mapping of release 2.2 onto spare cells (written by eco/release_2_2.py --table)")
    print("   :header-rows: 1\n")
    print("   * - Net or register\n     - Spare cell\n     - Function of the inputs")
    for register, cluster, index, label in FLOPS:
        print(f"   * - ``{register}`` ({label})\n     - ``{spare(cluster, 'sdfrbp_1', index)}``\n     - data ``{FLOP_D[label]}``")
    for group, out, cell, cluster, index, pins in GATES:
        inputs = ", ".join(f"{pin} ``{net}``" for pin, net in pins.items())
        print(f"   * - ``{out}``\n     - ``{spare(cluster, cell, index)}``\n     - {cell.split('_')[0]}: {inputs}")


def main():
    if sys.argv[1:] == ["--table"]:
        table()
        return
    check = sys.argv[1:] == ["--check"]
    if sys.argv[1:] not in ([], ["--check"]):
        raise SystemExit(__doc__)
    used = {}
    lines = ["# Release 2.2 on the release 2.1 routed database",
             "# Written by eco/release_2_2.py from its mapping; run it again to rebuild. The change counts a",
             "# field's flagged points in bits 63:58 of the second summary word (Gladewater-SEA specification,",
             "# Release 2.2: flagged points by metal).",
             "# parameters: REVISION=16'h0202", ""]
    # Register outputs: Q stays on the scan chain's net, Q_N gets a net of its own
    q_nets = {}
    for register, cluster, index, label in FLOPS:
        name = spare(cluster, "sdfrbp_1", index)
        q_nets[f"{label}.Q"] = f"{name}_scan_q"
        q_nets[f"{label}.QN"] = f"eco22_{label.lower()}_n"

    def net_of(net):
        return q_nets.get(net, net)

    group_lines = {group: [] for group in GROUPS}
    for register, cluster, index, label in FLOPS:
        name = spare(cluster, "sdfrbp_1", index)
        if name in used:
            raise SystemExit(f"CHANGE LIST FAIL: {name} is taken twice")
        used[name] = register
        group = "flag" if label == "F" else "update" if label == "U" else "count"
        group_lines[group] += [f"# {register} in {name}", f"use {name}",
                               f"net eco22_{label.lower()}_n", f"connect {name}/Q_N eco22_{label.lower()}_n"]
    for group, out, cell, cluster, index, pins in GATES:
        name = spare(cluster, cell, index)
        if name in used:
            raise SystemExit(f"CHANGE LIST FAIL: {name} is taken twice ({used[name]} and {out})")
        used[name] = out
        text = " ".join(f"{pin}={pins[pin]}" for pin in pins)
        group_lines[group] += [f"# {out} = {cell.split('_')[0]}({text})", f"use {name}", f"net {out}",
                               f"connect {name}/{OUTPUT[cell]} {out}"]
        group_lines[group] += [f"connect {name}/{pin} {net_of(net)}" for pin, net in pins.items()]
    for register, cluster, index, label in FLOPS:
        name = spare(cluster, "sdfrbp_1", index)
        group = "flag" if label == "F" else "update" if label == "U" else "count"
        group_lines[group] += [f"connect {name}/D {FLOP_D[label]}"]
    for bit, net in FIFO_BITS.items():
        for entry in range(4):
            pin = f"u_post.g_fifo\\[{entry}\\].entry_q\\[{bit}\\]$_DFF_P_/D"
            group_lines["word"] += [f"disconnect {pin}", f"connect {pin} {net}"]
    for group, comment in GROUPS.items():
        words = comment.split()
        wrapped, line = [], "#"
        for word in words:
            if len(line) + len(word) + 1 > 100:
                wrapped.append(line)
                line = "#"
            line += " " + word
        wrapped.append(line)
        lines += wrapped + group_lines[group] + [""]
    lines += ["# Set REVISION to 0x0202", "# Bit 0 moves to its tie-low cell and bit 1 to its tie-high cell.",
              "tie 0 low", "tie 1 high", ""]
    registers = ["# Registers of release 2.2 and the spare flip-flops that hold them",
                 "# Written by eco/release_2_2.py from its mapping. The equivalence checks of the change leave",
                 "# registers free and pair them by their own search, so they do not read this list.",
                 "# register  spare_flip_flop"]
    registers += [f"{register} {spare(cluster, 'sdfrbp_1', index)}" for register, cluster, index, label in FLOPS]
    outputs = {CHANGES: "\n".join(lines), REGISTERS: "\n".join(registers) + "\n"}
    failed = False
    for path, text in outputs.items():
        if check:
            if not path.is_file() or path.read_text() != text:
                print(f"CHANGE LIST FAIL: {path.relative_to(ROOT)} differs from its mapping")
                failed = True
        else:
            path.write_text(text)
            print(f"wrote {path.relative_to(ROOT)}")
    if failed:
        sys.exit(1)
    print(f"{len(GATES)} gates and {len(FLOPS)} flip-flops of {len(CLUSTERS)} clusters")


if __name__ == "__main__":
    main()
