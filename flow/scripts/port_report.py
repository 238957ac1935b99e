#!/usr/bin/env python3
"""Port timing reports of the hand-off: Liberty models against the block's own timing, and port slack by mode."""

import argparse
import bisect
import re
import sys
from collections import defaultdict

# A model's setup or hold that differs from the block's own timing under the
# same conditions by more than this is a fault of the model (ps).
TOLERANCE_PS = 1.0


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    """Groups, simple and complex attributes of a Liberty file, one item a line."""
    root = Group("root", "")
    stack = [root]
    pending = ""
    with open(path) as handle:
        for raw in handle:
            line = (pending + raw.strip()) if pending else raw.strip()
            pending = ""
            if not line:
                continue
            if line.endswith("\\"):
                pending = line[:-1]
                continue
            group = re.match(r'^(\w+)\s*\((.*)\)\s*\{$', line)
            if group:
                child = Group(group.group(1), group.group(2).strip().strip('"'))
                stack[-1].children.append(child)
                stack.append(child)
            elif line == "}":
                stack.pop()
            elif re.match(r'^\w+\s*:', line):
                key, value = line.rstrip(";").split(":", 1)
                stack[-1].attributes[key.strip()] = value.strip().strip('"')
            elif re.match(r'^\w+\s*\(.*\)\s*;$', line):
                key, value = re.match(r'^(\w+)\s*\((.*)\)\s*;$', line).groups()
                stack[-1].attributes[key] = value.replace('"', "").strip()
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def numbers(text):
    return [float(value) for value in text.split(",")]


def at_load(table, load):
    """Linear interpolation of a one-dimensional table, straight lines beyond its ends."""
    index = numbers(table.attributes["index_1"])
    values = numbers(table.attributes["values"])
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def model_figures(path, design, load):
    """Figures of the model by (kind, port, related pin): (rise, fall)."""
    library = read_liberty(path)
    cells = [cell for cell in library.children[0].find("cell") if cell.args == design]
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell {design}")
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins += bus.find("pin")
    figures = {}
    kinds = {
        "setup_rising": ("setup", "rise_constraint", "fall_constraint"),
        "hold_rising": ("hold", "rise_constraint", "fall_constraint"),
        "rising_edge": ("output", "cell_rise", "cell_fall"),
        "max_clock_tree_path": ("tree_max", "cell_rise", "cell_fall"),
        "min_clock_tree_path": ("tree_min", "cell_rise", "cell_fall"),
    }
    for pin in pins:
        for timing in pin.find("timing"):
            timing_type = timing.attributes.get("timing_type")
            if timing_type not in kinds:
                raise ValueError(f"{path}: {pin.args} has an arc of type {timing_type}")
            kind, rise_name, fall_name = kinds[timing_type]
            tables = {table.kind: table for table in timing.children}
            rise = at_load(tables[rise_name], load) if kind == "output" else numbers(tables[rise_name].attributes["values"])[0]
            fall = at_load(tables[fall_name], load) if kind == "output" else numbers(tables[fall_name].attributes["values"])[0]
            related = timing.attributes.get("related_pin", pin.args)
            figures[(kind, pin.args, related)] = (rise, fall)
    return figures


def own_figures(path):
    """The block's own figures by (condition, kind, port): (clock, rise, fall), and the output load."""
    figures = {}
    load = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                found = re.search(r"output load ([\d.]+) fF", line)
                if found:
                    load = float(found.group(1))
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "condition":
                continue
            condition, kind, port, clock, rise, fall = fields
            figures[(condition, kind, port)] = (clock, float(rise), float(fall))
    if load is None:
        raise ValueError(f"{path}: no output load in its header")
    return figures, load


def bus_name(port):
    return port.split("[")[0]


def compare(args):
    out = []
    failures = []
    out.append("Liberty models against the block's own port timing (ps)")
    out.append("")
    out.append("Each model was written by write_timing_model in a session with its corner alone, from the")
    out.append("functional SDC without driving cells. The block's own figures come from STA of the final")
    out.append("database in that session, with each data port at a delay of 0 on its own clock and no")
    out.append("uncertainty. 'plain' is without derates, as the model is written, and 'ocv' with the SDC's")
    out.append("derates (5% on cells and nets, 10% on the SRAM macros). The difference is model minus own:")
    out.append("a positive setup or hold, or a positive clock-to-output against the latest arrival, is")
    out.append("pessimistic at the top, and a positive clock-to-output against the earliest arrival is")
    out.append("optimistic for hold at the top, where the model's one arc serves both checks.")
    out.append(f"A setup or hold that differs from 'plain' by more than {TOLERANCE_PS:.1f} ps fails.")
    details = []

    for corner, model_path, own_path in args.corner:
        own, load = own_figures(own_path)
        model = model_figures(model_path, args.design, load)
        sources = {clock: port for (condition, kind, port), (clock, _, _) in own.items() if kind.startswith("tree")}
        rows = defaultdict(list)
        compared = set()

        def add(kind, port, model_kind, own_kind, group_kind):
            clock = own[("plain", own_kind, port)][0]
            key = (model_kind, port, sources[clock])
            if key not in model:
                failures.append(f"FAIL {corner} {group_kind} {port}: no {model_kind} arc to {sources[clock]} in the model")
                return
            compared.add(key)
            for condition in ("plain", "ocv"):
                _, own_rise, own_fall = own[(condition, own_kind, port)]
                model_rise, model_fall = model[key]
                difference = round(max(model_rise - own_rise, model_fall - own_fall, key=abs), 2) + 0.0
                rows[(group_kind, condition)].append((bus_name(port), port, difference))
                details.append(f"{corner}\t{group_kind}\t{condition}\t{port}\t{sources[clock]}\t"
                               f"{model_rise:.2f}\t{model_fall:.2f}\t{own_rise:.2f}\t{own_fall:.2f}\t{difference:.2f}")
                if condition == "plain" and kind in ("setup", "hold") and abs(difference) > TOLERANCE_PS:
                    failures.append(f"FAIL {corner} {kind} {port}: model {model_rise:.2f} / {model_fall:.2f}, "
                                    f"own {own_rise:.2f} / {own_fall:.2f} (rise / fall, plain)")

        for (condition, kind, port) in sorted(own):
            if condition != "plain" or port in args.bounded:
                continue
            if kind in ("setup", "hold"):
                add(kind, port, kind, kind, kind)
            elif kind == "output_max":
                add(kind, port, "output", "output_max", "c2o_late")
                add(kind, port, "output", "output_min", "c2o_early")
            elif kind in ("tree_max", "tree_min"):
                add(kind, port, kind, kind, kind)

        bounded = []
        for key in sorted(set(model) - compared):
            kind, port, related = key
            if port in args.bounded:
                bounded.append(f"{port} {kind} {model[key][0]:.2f} / {model[key][1]:.2f} to {related}")
            elif kind in ("setup", "hold", "output"):
                failures.append(f"FAIL {corner} {kind} {port}: the model has an arc to {related} that the block does not time")

        out.append("")
        out.append(f"Corner {corner}: {model_path}, output load {load:g} fF")
        out.append(f"{'ports':<12} {'check':<10} {'count':>5} {'plain min':>10} {'plain max':>10} {'ocv min':>10} {'ocv max':>10}  worst under ocv")
        if bounded:
            out.append(f"{'':<12} Not compared, since the block bounds these inputs by set_max_delay alone: {'; '.join(bounded)}")
        for group_kind in ("setup", "hold", "c2o_late", "c2o_early", "tree_max", "tree_min"):
            buses = sorted({bus for bus, _, _ in rows.get((group_kind, "plain"), [])})
            for bus in buses:
                plain = [d for b, _, d in rows[(group_kind, "plain")] if b == bus]
                ocv = [(d, p) for b, p, d in rows[(group_kind, "ocv")] if b == bus]
                worst = max(ocv, key=lambda item: abs(item[0]))
                out.append(f"{bus:<12} {group_kind:<10} {len(plain):>5} {min(plain):>10.2f} {max(plain):>10.2f} "
                           f"{min(d for d, _ in ocv):>10.2f} {max(d for d, _ in ocv):>10.2f}  {worst[1]} {worst[0]:.2f}")

    out.append("")
    out.append(f"{len(failures)} failed" if failures else "PASS every setup and hold of the models agrees with the block's own timing")
    out.extend(failures)
    out.append("")
    out.append("Every port (model and own as rise / fall, difference as above)")
    out.append("corner\tcheck\tcondition\tport\tclock\tmodel_rise\tmodel_fall\town_rise\town_fall\tdifference")
    out.extend(details)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    for line in failures[:20]:
        print(line)
    print(f"{len(failures)} failed" if failures else "PASS liberty_compare")
    return 1 if failures else 0


def budgets(args):
    out = ["Worst port slack against the SDC's budgets (ps)", ""]
    out.append("Each port carries its interface's budget from the mode's SDC, counted from the registers' mean")
    out.append("clock arrival, with the SDC's drivers, loads, derates and uncertainty, on extracted parasitics.")
    out.append("Ports bounded by a set_max_delay alone (rst_n, apb_presetn, scan_en) show that bound's slack.")
    for path in args.tsv:
        with open(path) as handle:
            header = handle.readline().lstrip("# ").strip()
            rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("port\t")]
        groups = defaultdict(list)
        for port, direction, clock, setup, hold in rows:
            groups[(bus_name(port), direction, clock)].append((port, setup, hold))
        out.append("")
        out.append(header)
        out.append(f"{'ports':<12} {'dir':<6} {'clock':<8} {'count':>5} {'setup':>9}  {'worst':<16} {'hold':>9}  worst")
        for (bus, direction, clock), members in sorted(groups.items()):
            line = f"{bus:<12} {direction:<6} {clock:<8} {len(members):>5}"
            for column in (1, 2):
                timed = [(float(member[column]), member[0]) for member in members if member[column] != "-"]
                if timed:
                    slack, port = min(timed)
                    line += f" {slack:>9.1f}  {port:<16}"
                else:
                    line += f" {'-':>9}  {'':<16}"
            out.append(line.rstrip())
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare", help="Liberty models against the block's own port timing")
    check.add_argument("--design", required=True)
    check.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIB", "PORTS_TSV"))
    check.add_argument("--bounded", nargs="*", default=[], metavar="PORT",
                       help="inputs that the SDC bounds by set_max_delay alone")
    check.add_argument("--out", required=True)
    slack = commands.add_parser("budgets", help="worst port slack by interface, mode and corner")
    slack.add_argument("--out", required=True)
    slack.add_argument("tsv", nargs="+")
    args = parser.parse_args()
    return compare(args) if args.command == "compare" else budgets(args)


if __name__ == "__main__":
    sys.exit(main())
