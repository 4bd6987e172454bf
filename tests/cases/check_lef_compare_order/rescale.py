#!/usr/bin/env python3
# Writes a copy of a block's LEF abstract on another outline, with every signal pin moved along its
# edge to the same share of the edge's length plus a shift, its shape kept, and the supply and
# obstruction shapes scaled with the outline. The edge-order comparison must take the copy:
# python3 tests/cases/check_lef_compare_order/rescale.py SOURCE.lef OUT.lef WIDTH HEIGHT SHIFT
import re
import sys
from decimal import Decimal, ROUND_HALF_EVEN

GRID = Decimal("0.001")


def text(value):
    return format(value.quantize(GRID, ROUND_HALF_EVEN).normalize(), "f")


def rects(lines):
    return [(index, [Decimal(value) for value in match.group(2).split()])
            for index, line in enumerate(lines) for match in [re.match(r"(\s*RECT\s+)([-\d.\s]+?)\s*;\s*$", line)] if match]


def main():
    source, out = sys.argv[1], sys.argv[2]
    width, height, shift = (Decimal(value) for value in sys.argv[3:6])
    lines = open(source, encoding="ascii").read().splitlines()
    size = [index for index, line in enumerate(lines) if re.match(r"\s*SIZE\s", line)]
    if len(size) != 1:
        sys.exit("rescale: %s has %d SIZE lines, not one" % (source, len(size)))
    old_width, old_height = (Decimal(value) for value in re.findall(r"[\d.]+", lines[size[0]]))
    lines[size[0]] = "  SIZE %s BY %s ;" % (text(width), text(height))
    x_scale, y_scale = width / old_width, height / old_height

    # blocks: each PIN to its END, and the OBS
    starts = [(index, match.group(1)) for index, line in enumerate(lines)
              for match in [re.match(r"\s*PIN\s+(\S+)\s*$", line)] if match]
    blocks = []
    for start, name in starts:
        end = next(index for index in range(start, len(lines)) if re.match(r"\s*END\s+%s\s*$" % re.escape(name), lines[index]))
        signal = not any(re.match(r"\s*USE\s+(POWER|GROUND)\s*;", line) for line in lines[start:end])
        blocks.append((start, end, name, signal))
    obstructions = [index for index, line in enumerate(lines) if re.match(r"\s*OBS\s*$", line)]
    for start in obstructions:
        end = next(index for index in range(start, len(lines)) if re.match(r"\s*END\s*$", lines[index]))
        blocks.append((start, end, "OBS", False))

    moved = 0
    for start, end, name, signal in blocks:
        shapes = rects(lines[start:end])
        if not signal:
            for index, (x0, y0, x1, y1) in shapes:
                lines[start + index] = re.sub(r"RECT .*", "RECT %s %s %s %s ;" % (
                    text(x0 * x_scale), text(y0 * y_scale), text(x1 * x_scale), text(y1 * y_scale)), lines[start + index])
            continue
        if not shapes:
            sys.exit("rescale: pin %s has no RECT" % name)
        left = min(values[0] for _, values in shapes)
        bottom = min(values[1] for _, values in shapes)
        right = max(values[2] for _, values in shapes)
        top = max(values[3] for _, values in shapes)
        gaps = {"west": left, "east": old_width - right, "south": bottom, "north": old_height - top}
        edge = min(gaps, key=gaps.get)
        centre_x, centre_y = (left + right) / 2, (bottom + top) / 2
        if edge in ("west", "east"):
            dx = width - old_width if edge == "east" else Decimal(0)
            dy = centre_y * y_scale + shift - centre_y
            inside = 0 <= bottom + dy and top + dy <= height
        else:
            dx = centre_x * x_scale + shift - centre_x
            dy = height - old_height if edge == "north" else Decimal(0)
            inside = 0 <= left + dx and right + dx <= width
        # whole nanometres, so that rounding keeps each shape's size
        dx, dy = dx.quantize(GRID, ROUND_HALF_EVEN), dy.quantize(GRID, ROUND_HALF_EVEN)
        if not inside:
            sys.exit("rescale: pin %s leaves the %s edge" % (name, edge))
        for index, (x0, y0, x1, y1) in shapes:
            lines[start + index] = re.sub(r"RECT .*", "RECT %s %s %s %s ;" % (
                text(x0 + dx), text(y0 + dy), text(x1 + dx), text(y1 + dy)), lines[start + index])
        moved += 1

    open(out, "w", encoding="ascii").write("\n".join(lines) + "\n")
    print("rescale: %s on %s BY %s um, %d signal pins moved along their edges by a share and %s um" % (
        out, text(width), text(height), moved, text(shift)))


if __name__ == "__main__":
    main()
