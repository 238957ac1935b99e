"""Layout picture of a placed or routed DEF, with cells coloured by unit."""
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("ingress", ["u_ingress"], 0x4E79A7),
    ("decap", ["u_decap"], 0xF28E2B),
    ("punt", ["u_punt"], 0xB07AA1),
    ("group table", ["u_group_table"], 0xE15759),
    ("walker", ["u_walker"], 0x2CA02C),
    ("node memory", ["u_node_memory"], 0x8C564B),
    ("copy builder", ["u_copy_builder"], 0xEDC948),
    ("header store", ["u_header_store"], 0xFF9DA7),
    ("template table", ["u_template_table"], 0x9467BD),
    ("vport table", ["u_vport_table"], 0x17BECF),
    ("APB and table access", ["u_apb_regs", "u_table_access"], 0x1F3B73),
    ("spare cells", [], 0x000000),
    ("other", [], 0xB0B0B0),
]
OTHER = len(UNITS) - 1
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
SCAN_PINS = ("SI", "SE")

# Nets above this fanout (clocks, resets, scan enable) say nothing about
# which unit a cell belongs to, so they cast no votes.
VOTING_FANOUT = 24

UNIT_OF_PREFIX = {prefix: index for index, (_, prefixes, _) in enumerate(UNITS) for prefix in prefixes}


SPARE = OTHER - 1


def unit_of_name(name):
    if re.match(r"spare_\d+_", name):
        return SPARE
    return UNIT_OF_PREFIX.get(re.split(r"[./\\]", name, maxsplit=1)[0])


def read_lef(paths):
    """Size and kind (block, cell or physical) of every LEF macro."""
    masters = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"MACRO (\S+)", line)
                if found:
                    macro = found.group(1)
                    masters[macro] = [0.0, 0.0, "cell"]
                    continue
                found = re.match(r"\s*CLASS ([A-Z ]+?) ;", line)
                if found and macro:
                    if found.group(1) == "BLOCK":
                        masters[macro][2] = "block"
                    elif found.group(1) in PHYSICAL_CLASSES:
                        masters[macro][2] = "physical"
                found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if found and macro:
                    masters[macro][:2] = float(found.group(1)), float(found.group(2))
    return masters


def read_def(path, with_nets=True):
    """Die box, placed components and the instances of each signal net."""
    units = 1000
    die = None
    components = []
    nets = []
    section = None
    net = None
    collecting = False
    placement = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS") and with_nets:
                section = "nets"
            elif line.startswith("END COMPONENTS") and not with_nets:
                break
            elif line.startswith("END "):
                section = None
            elif section == "components":
                found = placement.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    components.append((name, master, int(x), int(y), orient))
            elif section == "nets":
                if line.startswith("    - "):
                    net = [line.split()[1], []]
                    nets.append(net)
                    collecting = True
                if net is not None and collecting:
                    head = re.split(r"\+|;", line, maxsplit=1)
                    net[1].extend(pair for pair in connection.findall(head[0]) if pair[0] != "PIN")
                    if len(head) > 1:
                        collecting = False
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return units, die, components, nets


def assign_units(components, nets):
    """Unit of every logic cell, from its own name or from its neighbours.

    Synthesis flattens the design, so most gates lose their hierarchy and only
    registers and named wires keep it. A gate without a prefix takes the unit
    that most of its neighbours carry, grown out from the named cells one
    ring at a time.
    """
    unit = {}
    for name, master, *_ in components:
        found = unit_of_name(name)
        if found is not None:
            unit[name] = found

    voting = []
    for net_name, pins in nets:
        members = {name for name, pin in pins if pin not in SCAN_PINS}
        if 1 < len(members) <= VOTING_FANOUT:
            voting.append((unit_of_name(net_name), members))

    while True:
        votes = collections.defaultdict(collections.Counter)
        for net_unit, members in voting:
            known = [unit[name] for name in members if name in unit]
            for name in members:
                if name in unit:
                    continue
                if net_unit is not None:
                    votes[name][net_unit] += 2
                votes[name].update(known)
        found = {name: counts.most_common(1)[0][0] for name, counts in votes.items() if counts}
        if not found:
            break
        unit.update(found)
    return unit


def placed_box(master, x, y, orient, masters, units):
    width, height, _ = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * units), y + round(height * units))


def text_region(text, height, units, box=None, rotate=False):
    """Text as polygons, height in um, fitted into box when one is given."""
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 1.0 / units, height)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    if box is not None:
        bounds = region.bbox()
        scale = min(1.0, 0.9 * box.width() / bounds.width(), 0.9 * box.height() / bounds.height())
        region.transform(db.ICplxTrans(scale))
        bounds = region.bbox()
        region.move(box.center().x - bounds.center().x, box.center().y - bounds.center().y)
    return region


def macro_label(name):
    return re.sub(r"\.u_macro$", "", name.replace("\\", ""))


def draw_legend(top, entries, die, units, text_layer, columns=6):
    """Swatches and labels in rows under the die."""
    step = round((die[2] - die[0]) / columns)
    swatch = 4 * units
    for index, (layer, label) in enumerate(entries):
        x = die[0] + (index % columns) * step
        y = die[1] - round((10 + 8 * (index // columns)) * units)
        top.shapes(layer).insert(db.Box(x, y, x + swatch, y + swatch))
        text = text_region(label, 3.5, units)
        text.move(x + swatch + units * 2 - text.bbox().left, y - text.bbox().bottom)
        top.shapes(text_layer).insert(text)


def render(layout, top, styles, picture, width):
    """Draw layer index by layer index with the given fill colours and save."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.clear_layers()
    for layer, (fill, frame, pattern) in styles.items():
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    bounds = top.bbox()
    height = round(width * bounds.height() / bounds.width())
    view.save_image_with_options(picture, width, height, 1, 2, 0, db.DBox(), False)


def draw_macros(top, components, masters, units, macro_layer, text_layer):
    for name, master, x, y, orient in components:
        if masters[master][2] != "block":
            continue
        box = placed_box(master, x, y, orient, masters, units)
        top.shapes(macro_layer).insert(box)
        label = macro_label(name)
        top.shapes(text_layer).insert(text_region(label, 3.0, units, box, box.height() > box.width()))


def main(definition, picture, lefs):
    masters = read_lef(lefs)
    units, die, components, nets = read_def(definition)
    unit = assign_units(components, nets)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    cell_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    outline_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)

    # Cells by unit
    regions = [db.Region() for _ in UNITS]
    counts = collections.Counter()
    for name, master, x, y, orient in components:
        if masters[master][2] != "cell":
            continue
        index = unit.get(name, OTHER)
        regions[index].insert(placed_box(master, x, y, orient, masters, units))
        counts[index] += 1
    for layer, region in zip(cell_layers, regions):
        top.shapes(layer).insert(region.merged())

    draw_macros(top, components, masters, units, macro_layer, text_layer)
    top.shapes(outline_layer).insert(db.Box(*die))

    draw_legend(top, [(layer, label) for layer, (label, _, _) in zip(cell_layers, UNITS)], die, units, text_layer)

    styles = {layer: (colour, colour, 0) for layer, (_, _, colour) in zip(cell_layers, UNITS)}
    styles[outline_layer] = (0xFFFFFF, 0x000000, 1)
    styles[macro_layer] = (0xE8E8E8, 0x000000, 0)
    styles[text_layer] = (0x000000, 0x000000, 0)
    render(layout, top, styles, picture, 2400)

    total = sum(counts.values())
    print(f"{picture}: {total} cells, {counts[OTHER]} without a unit")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
