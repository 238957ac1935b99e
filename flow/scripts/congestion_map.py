"""Global-routing overflow summed over a grid of the core, from a congestion report."""
import re
import sys

COLUMN_UM = 40.0
ROW_UM = 20.0

box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
overflow = re.compile(r"overflow:(\d+)")


def read_overflow(path):
    """Every congested gcell of the report as (x0, y0, x1, y1, overflow) in um."""
    gcells = []
    pending = None
    with open(path) as handle:
        for line in handle:
            found = overflow.search(line)
            if found:
                pending = int(found.group(1))
                continue
            found = box.search(line)
            if found and pending is not None:
                gcells.append(tuple(float(value) for value in found.groups()) + (pending,))
                pending = None
    if pending is not None:
        sys.exit(f"{path}: an overflow line without its box")
    return gcells


def main(path):
    cells = {}
    total = 0
    for x0, y0, x1, y1, amount in read_overflow(path):
        key = (int((y0 + y1) / 2 // ROW_UM), int((x0 + x1) / 2 // COLUMN_UM))
        cells[key] = cells.get(key, 0) + amount
        total += amount
    if not cells:
        print(f"no overflow in {path}")
        return
    rows = range(max(r for r, _ in cells), -1, -1)
    columns = range(max(c for _, c in cells) + 1)
    print("overflow by %g um column and %g um row (x and y from, um)" % (COLUMN_UM, ROW_UM))
    print("y\\x  " + "".join("%6d" % (c * COLUMN_UM) for c in columns))
    for row in rows:
        print("%4d " % (row * ROW_UM) + "".join("%6d" % cells.get((row, c), 0) for c in columns))
    print("total %d" % total)


if __name__ == "__main__":
    main(sys.argv[1])
