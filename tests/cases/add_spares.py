#!/usr/bin/env python3
"""Adds two spare clusters and the two wb_half spare flops to a placed DEF that has none."""
import argparse
import re
import sys

REFERENCE = r"u_write.write_mask\[7\]$_DFF_P_"

# kind: master and input pins
KINDS = {
    "flop": ("SDFHx1_ASAP7_75t_L", ("CLK", "D", "SE", "SI")),
    "inv": ("INVx2_ASAP7_75t_L", ("A",)),
    "nand": ("NAND2x2_ASAP7_75t_L", ("A", "B")),
    "nor": ("NOR2x1_ASAP7_75t_L", ("A", "B")),
    "oa21": ("OA21x2_ASAP7_75t_L", ("A1", "A2", "B")),
    "aoi21": ("AOI21x1_ASAP7_75t_L", ("A1", "A2", "B")),
    "oai21": ("OAI21x1_ASAP7_75t_L", ("A1", "A2", "B")),
    "buf": ("BUFx6f_ASAP7_75t_L", ("A",)),
    "delay": ("HB4xp67_ASAP7_75t_L", ("A",)),
}
CLUSTERS = {
    0: (1, ["flop", "flop", "inv", "inv", "nand", "nor", "oa21", "aoi21"]),
    1: (2, ["flop", "oai21", "buf", "delay", "nand", "nor"]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    text = open(args.source).read()
    if "spare_" in text:
        sys.exit(f"{args.source} has spare cells already")

    head, rest = text.split("\nCOMPONENTS ", 1)
    count, rest = rest.split(" ;\n", 1)
    components, rest = rest.split("\nEND COMPONENTS\n", 1)
    middle, rest = rest.split("\nNETS ", 1)
    net_count, rest = rest.split(" ;\n", 1)
    nets, tail = rest.split("\nEND NETS\n", 1)

    placed = re.search(r"^    - " + re.escape(REFERENCE) + r" \S+ \+ PLACED \( (\d+) (\d+) \) \S+ ;$",
                       components, re.M)
    if not placed:
        sys.exit(f"no placed {REFERENCE} in {args.source}")
    x, y = int(placed.group(1)), int(placed.group(2))

    # nets as whole statements, so members can be added anywhere in them
    statements = []
    statement = []
    for line in nets.split("\n"):
        statement.append(line)
        if line.endswith(";"):
            statements.append("\n".join(statement))
            statement = []

    def net_of(instance, pin):
        for index, statement in enumerate(statements):
            if f"( {instance} {pin} )" in statement:
                return index
        sys.exit(f"no net on {instance} {pin}")

    def add_member(index, instance, pin):
        statement = statements[index]
        cut = statement.find(" + ") if " + " in statement else statement.rfind(" ;")
        statements[index] = statement[:cut] + f" ( {instance} {pin} )" + statement[cut:]

    new_components = []
    new_nets = []

    # clusters, every input on a tie net of the cluster and every output open
    row = 270
    for cluster, (ties, kinds) in CLUSTERS.items():
        origin_x = x + 3500 - 6000 * cluster
        tie_nets = []
        for tie in range(ties):
            name = f"spare_c{cluster:02d}_tie{tie}"
            new_components.append(f"    - {name} TIELOx1_ASAP7_75t_L + PLACED ( {origin_x + 432 * tie} {y} ) N ;")
            tie_nets.append([name, [(name, "L")]])
        numbers = {}
        for position, kind in enumerate(kinds):
            master, inputs = KINDS[kind]
            number = numbers.get(kind, 0)
            numbers[kind] = number + 1
            name = f"spare_c{cluster:02d}_{kind}{number}"
            place_x = origin_x + 1080 * (position % 3)
            place_y = y + row * (1 + position // 3)
            new_components.append(f"    - {name} {master} + PLACED ( {place_x} {place_y} ) N ;")
            for pin in inputs:
                tie_nets[position % ties][1].append((name, pin))
        new_nets.extend(tie_nets)

    # wb_half flops ahead of the reference in its chain, on its clock and scan enable, D on a tie
    new_components.append(f"    - spare_wb_half_tie TIELOx1_ASAP7_75t_L + PLACED ( {x} {y + row} ) N ;")
    new_nets.append(["spare_wb_half_tie", [("spare_wb_half_tie", "L")]])
    clock_net = net_of(REFERENCE, "CLK")
    enable_net = net_of(REFERENCE, "SE")
    chain_net = net_of(REFERENCE, "SI")
    statements[chain_net] = statements[chain_net].replace(f"( {REFERENCE} SI )", "( spare_wb_half_0 SI )")
    for half in range(2):
        name = f"spare_wb_half_{half}"
        new_components.append(f"    - {name} SDFHx1_ASAP7_75t_L + PLACED ( {x + 1080 * (half + 1)} {y} ) N ;")
        add_member(clock_net, name, "CLK")
        add_member(enable_net, name, "SE")
        new_nets[-1][1].append((name, "D"))
    new_nets.append(["spare_wb_half_0_qn", [("spare_wb_half_0", "QN"), ("spare_wb_half_1", "SI")]])
    new_nets.append(["spare_wb_half_1_qn", [("spare_wb_half_1", "QN"), (REFERENCE, "SI")]])

    for name, pins in new_nets:
        statements.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;")
    with open(args.target, "w") as out:
        out.write(f"{head}\nCOMPONENTS {int(count) + len(new_components)} ;\n{components}\n")
        out.write("\n".join(new_components) + "\nEND COMPONENTS\n")
        out.write(f"{middle}\nNETS {int(net_count) + len(new_nets)} ;\n")
        out.write("\n".join(statements) + "\nEND NETS\n" + tail)
    return 0


if __name__ == "__main__":
    sys.exit(main())
