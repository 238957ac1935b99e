#!/usr/bin/env python3
"""Node address map from the withdrawn 256x256 node macros to the new banks, from the RTL, checked against the plan."""

import argparse
import os
import re
import sys


def source(rtl_dir, name):
    with open(os.path.join(rtl_dir, name)) as handle:
        return re.sub(r"//[^\n]*", "", handle.read())


def evaluate(expression, parameters):
    """Integer value of a parameter expression such as NODE_W / 2 or HALF_W-1."""
    text = expression
    for name, value in sorted(parameters.items(), key=lambda item: -len(item[0])):
        text = re.sub(rf"\b{name}\b", str(value), text)
    if not re.fullmatch(r"[\d\s+\-*/()]+", text):
        raise ValueError(f"cannot evaluate '{expression}'")
    return int(eval(text.replace("/", "//"), {"__builtins__": {}}))


def parameters_of(text, parameters):
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        parameters[name] = evaluate(value, parameters)
    return parameters


def bit_range(text, parameters):
    """(high, low) of a slice such as [9:8], [HALF_W-1:0] or [NODE_W-1:HALF_W]."""
    high, low = text.split(":")
    return evaluate(high, parameters), evaluate(low, parameters)


def new_banks(rtl_dir):
    """The node memory as the RTL builds it: bank and row bits, and each bank's macros with their data bits."""
    parameters = parameters_of(source(rtl_dir, "mcr_pkg.sv"), {})
    memory = source(rtl_dir, "mcr_node_memory.sv")
    parameters = parameters_of(memory, parameters)

    bank_select = re.search(r"assign\s+bank_ce\s*=.*nm_addr\[([^\]]+)\]\s*==", memory)
    loop = re.search(r"for\s*\(genvar\s+\w+\s*=\s*0;\s*\w+\s*<\s*(\w+);[^)]*\)\s*begin\s*:\s*(\w+)", memory)
    if not bank_select or not loop:
        raise ValueError("mcr_node_memory.sv: no bank select or bank loop found")
    banks = evaluate(loop.group(1), parameters)

    halves = []
    for wrapper, instance, body in re.findall(r"(mcr_sram_\w+)\s+(\w+)\s*\((.*?)\);", memory, re.S):
        row = re.search(r"\.addr\s*\(\s*nm_addr\[([^\]]+)\]\s*\)", body)
        data = re.search(r"\.wdata\s*\(\s*nm_wdata\[([^\]]+)\]\s*\)", body)
        read = re.search(r"\.rdata\s*\(\s*bank_rdata\[\w+\]\[([^\]]+)\]\s*\)", body)
        if not (row and data and read) or data.group(1) != read.group(1):
            raise ValueError(f"mcr_node_memory.sv: {instance} has no row or no matching write and read bits")
        macro = re.search(r"^\s*(fakeram\w+)\s+(\w+)\s*\(", source(rtl_dir, f"{wrapper}.sv"), re.M)
        halves.append({"instance": instance, "macro": macro.group(1), "leaf": macro.group(2),
                       "row": bit_range(row.group(1), parameters), "bits": bit_range(data.group(1), parameters)})

    top = source(rtl_dir, "mcr.sv")
    placed = re.search(r"mcr_node_memory\s+(\w+)\s*\(", top)
    if not placed or not halves:
        raise ValueError("mcr.sv: no node memory instance")
    rows = {half["row"] for half in halves}
    if len(rows) != 1:
        raise ValueError("mcr_node_memory.sv: the halves take different row bits")
    halves.sort(key=lambda half: half["bits"][1])
    covered = [bit for half in halves for bit in range(half["bits"][1], half["bits"][0] + 1)]
    if covered != list(range(parameters["NODE_W"])):
        raise ValueError("mcr_node_memory.sv: the halves do not hold every node bit once")
    return {
        "nodes": 1 << parameters["NODE_ADDR_W"],
        "bank_bits": bit_range(bank_select.group(1), parameters),
        "row_bits": rows.pop(),
        "banks": banks,
        "label": loop.group(2),
        "path": placed.group(1),
        "halves": halves,
    }


def field(node, bits):
    high, low = bits
    return (node >> low) & ((1 << (high - low + 1)) - 1)


def read_plan_table(path):
    """Rows of the plan's node address map: node range, old macro, and the instance of each half."""
    with open(path) as handle:
        text = handle.read()
    start = text.find(".. list-table:: Node address map")
    if start < 0:
        raise ValueError(f"{path}: no node address map table")
    block = text[start:].split("\n\n", 2)
    body = block[1] + "\n" + block[2].split("\n\n")[0]
    cells = [cell.strip() for cell in re.split(r"\n\s*\*?\s*- ", "\n" + body) if cell.strip()]
    if len(cells) % 4:
        raise ValueError(f"{path}: the node address map does not have four columns")
    header, rows = cells[:4], [cells[i:i + 4] for i in range(4, len(cells), 4)]
    half_bits = [tuple(int(b) for b in re.search(r"bits (\d+):(\d+)", title).groups()) for title in header[2:]]
    table = []
    for nodes, old, low, high in rows:
        first, last = (int(value) for value in nodes.split("-"))
        entry = {"nodes": (first, last), "old_macro": int(re.search(r"macro (\d+)", old).group(1)), "halves": {}}
        for bits, cell in zip(half_bits, (low, high)):
            entry["halves"][bits] = re.search(r"``([^`]+)``", cell).group(1)
        if not all(re.search(r"row r\b", cell) for cell in (old, low, high)):
            raise ValueError(f"{path}: row {nodes} does not keep the row r")
        table.append(entry)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-dir", required=True)
    parser.add_argument("--withdrawn", required=True, help="name of the withdrawn node macro, fakeram7_WORDSxBITS")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--macros", help="macro list of the final layout, for placement and presence")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    memory = new_banks(args.rtl_dir)
    words, width = (int(value) for value in re.search(r"_(\d+)x(\d+)$", args.withdrawn).groups())
    old_macros = memory["nodes"] // words
    if width != sum(half["bits"][0] - half["bits"][1] + 1 for half in memory["halves"]):
        raise ValueError(f"{args.withdrawn} is not one node wide")

    # Placement of each macro in the final layout
    placed = {}
    if args.macros:
        with open(args.macros) as handle:
            next(handle)
            for line in handle:
                instance, master, x, y, width_um, height_um, orient = line.split()
                placed[instance] = (master, float(x), float(y), orient)

    # One row a node
    # The old macro is the node's index over the old macro's words, the old
    # row the remainder, as the withdrawn node memory addressed them.
    mapping = []
    failures = []
    for node in range(memory["nodes"]):
        bank = field(node, memory["bank_bits"])
        row = field(node, memory["row_bits"])
        halves = {}
        for half in memory["halves"]:
            instance = f"{memory['path']}.{memory['label']}[{bank}].{half['instance']}"
            halves[half["bits"]] = instance
            leaf = f"{instance}.{half['leaf']}"
            if placed and (leaf not in placed or placed[leaf][0] != half["macro"]):
                failures.append(f"FAIL node_map: node {node} maps to {leaf}, which is no {half['macro']} of the layout")
        if bank >= memory["banks"]:
            failures.append(f"FAIL node_map: node {node} selects bank {bank} of {memory['banks']}")
        mapping.append((node, node // words, node % words, bank, row, halves))
        if row != node % words:
            failures.append(f"FAIL node_map: node {node} moves from old row {node % words} to row {row}")

    # The plan's table, row by row
    for entry in read_plan_table(args.plan):
        first, last = entry["nodes"]
        label = f"nodes {first}-{last}"
        wrong = [node for node, old_macro, _, _, _, halves in mapping[first:last + 1]
                 if old_macro != entry["old_macro"] or halves != entry["halves"]]
        if wrong:
            node = wrong[0]
            failures.append(f"FAIL node_map: {label} of the plan give old macro {entry['old_macro']} and "
                            f"{', '.join(entry['halves'].values())}; the RTL gives old macro {mapping[node][1]} and "
                            f"{', '.join(mapping[node][5].values())} (node {node} first)")
    listed = sorted(node for entry in read_plan_table(args.plan) for node in range(entry["nodes"][0], entry["nodes"][1] + 1))
    if listed != list(range(memory["nodes"])):
        failures.append(f"FAIL node_map: the plan's table does not list every node 0-{memory['nodes'] - 1} once")

    halves = sorted(memory["halves"], key=lambda half: half["bits"][1])
    lines = [f"# Node address map: {old_macros} x {args.withdrawn} (withdrawn) to {memory['banks']} banks of "
             f"{len(halves)} x {halves[0]['macro']}",
             f"# old macro = node / {words}, old row = node % {words}; bank = node[{memory['bank_bits'][0]}:"
             f"{memory['bank_bits'][1]}], row = node[{memory['row_bits'][0]}:{memory['row_bits'][1]}]"]
    for half in halves:
        lines.append(f"# bits {half['bits'][0]}:{half['bits'][1]} of a node in {memory['path']}.{memory['label']}[bank]."
                     f"{half['instance']}.{half['leaf']}")
    if placed:
        lines.append("# Placement in the final layout (lower-left corner, um):")
        for bank in range(memory["banks"]):
            for half in halves:
                leaf = f"{memory['path']}.{memory['label']}[{bank}].{half['instance']}.{half['leaf']}"
                if leaf in placed:
                    master, x, y, orient = placed[leaf]
                    lines.append(f"#   {leaf:<40} x {x:8.3f} y {y:8.3f} {orient}")
    columns = ["node", "old_macro", "old_row", "bank", "row"] + [f"bits_{h['bits'][0]}_{h['bits'][1]}" for h in halves]
    lines.append("\t".join(columns))
    for node, old_macro, old_row, bank, row, instances in mapping:
        lines.append("\t".join(str(value) for value in
                               [node, old_macro, old_row, bank, row] + [instances[h["bits"]] for h in halves]))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for line in failures[:20]:
        print(line)
    if failures:
        print(f"FAIL node_map: {len(failures)} differences; {args.out} holds the map the RTL gives")
        return 1
    print(f"PASS node_map: {memory['nodes']} nodes, the RTL's map equals the plan's table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
