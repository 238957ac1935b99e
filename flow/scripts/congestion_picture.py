"""Picture of global-routing overflow over the block, with the macros."""
import sys

import klayout.db as db

from congestion_map import read_overflow
from layout_image import draw_legend, draw_macros, placed_box, read_def, read_lef, render, text_region

TILE_UM = 5.0
STEPS = [
    (1, 2, 0xFEE08B),
    (3, 5, 0xFDAE61),
    (6, 10, 0xF46D43),
    (11, 20, 0xD73027),
    (21, None, 0x7F0000),
]


def main(report, definition, picture, lefs):
    masters = read_lef(lefs)
    units, die, components, _ = read_def(definition, with_nets=False)
    gcells = read_overflow(report)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    cell_layer = layout.layer(1, 0)
    step_layers = [layout.layer(10 + index, 0) for index in range(len(STEPS))]
    outline_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)

    # Standard cells, faint
    cells = db.Region()
    for name, master, x, y, orient in components:
        if masters[master][2] == "cell":
            cells.insert(placed_box(master, x, y, orient, masters, units))
    top.shapes(cell_layer).insert(cells.merged())

    draw_macros(top, components, masters, units, macro_layer, text_layer)
    top.shapes(outline_layer).insert(db.Box(*die))

    # Overflow summed by tile
    tiles = {}
    for x0, y0, x1, y1, amount in gcells:
        key = (int((x0 + x1) / 2 // TILE_UM), int((y0 + y1) / 2 // TILE_UM))
        tiles[key] = tiles.get(key, 0) + amount
    size = round(TILE_UM * units)
    for (column, row), amount in tiles.items():
        index = next(index for index, (low, high, _) in enumerate(STEPS) if high is None or amount <= high)
        top.shapes(step_layers[index]).insert(db.Box(column * size, row * size, (column + 1) * size, (row + 1) * size))

    total = sum(amount for *_, amount in gcells)
    entries = [(cell_layer, "standard cells"), (macro_layer, "macros")]
    for layer, (low, high, _) in zip(step_layers, STEPS):
        entries.append((layer, f"{low} to {high}" if high else f"{low} and more"))
    draw_legend(top, entries, die, units, text_layer, columns=len(entries))
    caption = text_region(f"global-routing overflow per {TILE_UM:g} um tile, {total} in {len(gcells)} gcells", 3.5, units)
    caption.move(die[0] - caption.bbox().left, die[1] - round(20 * units) - caption.bbox().bottom)
    top.shapes(text_layer).insert(caption)

    styles = {cell_layer: (0xDDE6EE, 0xDDE6EE, 0)}
    styles[macro_layer] = (0xF2F2F2, 0x000000, 0)
    for layer, (_, _, colour) in zip(step_layers, STEPS):
        styles[layer] = (colour, colour, 0)
    styles[outline_layer] = (0xFFFFFF, 0x000000, 1)
    styles[text_layer] = (0x000000, 0x000000, 0)
    render(layout, top, styles, picture, 2400)
    print(f"{picture}: overflow {total} in {len(gcells)} gcells, {len(tiles)} tiles")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
