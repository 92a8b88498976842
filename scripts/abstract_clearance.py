#!/usr/bin/env python3
# ============================================================================
# abstract_clearance.py    Pin clearance cut into the abstract's obstructions
# ============================================================================

import argparse
import sys
from pathlib import Path


class ClearanceError(Exception):
    pass


def layer_spacings(tech_lef):
    """Least spacing of each routing layer in microns, from SPACING and SPACINGTABLE."""
    spacings, layer, routing, table = {}, None, False, False
    for line in Path(tech_lef).read_text().splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer, routing, table = words[1], False, False
        elif layer is None:
            continue
        elif words[0] == "END" and words[1:2] == [layer]:
            layer = None
        elif words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif routing and words[0] == "SPACING" and len(words) == 3:
            spacings[layer] = min(spacings.get(layer, float(words[1])), float(words[1]))
        elif routing and words[0] == "SPACINGTABLE":
            table = True
        elif routing and table and words[0] == "WIDTH":
            values = [float(word) for word in words[2:] if word != ";"]
            spacings[layer] = min([spacings.get(layer, values[0])] + values)
            table = ";" not in words
    return spacings


def subtract(box, hole):
    """Parts of box outside hole, as at most four boxes."""
    x0, y0, x1, y1 = box
    a0, b0, a1, b1 = hole
    if a0 >= x1 or a1 <= x0 or b0 >= y1 or b1 <= y0:
        return [box]
    parts = []
    if b0 > y0:
        parts.append((x0, y0, x1, b0))
    if b1 < y1:
        parts.append((x0, b1, x1, y1))
    low, high = max(y0, b0), min(y1, b1)
    if a0 > x0:
        parts.append((x0, low, a0, high))
    if a1 < x1:
        parts.append((a1, low, x1, high))
    return parts


def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def cut_abstract(args):
    spacings = layer_spacings(args.tech_lef)
    lines = Path(args.abstract).read_text().splitlines()

    # Pin shapes and the obstruction section
    units, pin, layer, holes = None, None, None, {}
    obs_begin = obs_end = None
    for index, line in enumerate(lines):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif words[0] == "PIN" and obs_begin is None:
            pin = words[1]
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            if units is None or layer not in spacings:
                raise ClearanceError(f"pin {pin}: no units or no spacing known for layer {layer}")
            x0, y0, x1, y1 = (round(float(word) * units) for word in words[1:5])
            grow = round(spacings[layer] * units)
            holes.setdefault(layer, []).append((x0 - grow, y0 - grow, x1 + grow, y1 + grow))
        elif pin and words[0] == "POLYGON":
            raise ClearanceError(f"pin {pin}: polygon shapes are not handled")
        elif words == ["OBS"]:
            obs_begin = index
        elif obs_begin is not None and obs_end is None and words == ["END"]:
            obs_end = index
    if not holes:
        raise ClearanceError(f"{args.abstract}: no pin shapes")
    if obs_begin is None or obs_end is None:
        raise ClearanceError(f"{args.abstract}: no obstruction section")

    # Obstructions by layer, cut by every hole of their layer
    section, layer = [], None
    removed, counts = {}, {}
    for line in lines[obs_begin + 1:obs_end]:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            section.append(line)
            continue
        if words[0] != "RECT" or layer is None:
            raise ClearanceError(f"{args.abstract}: unexpected obstruction line '{line.strip()}'")
        box = tuple(round(float(word) * units) for word in words[1:5])
        parts = [box]
        for hole in holes.get(layer, []):
            parts = [piece for part in parts for piece in subtract(part, hole)]
        if parts != [box]:
            counts[layer] = counts.get(layer, 0) + 1
            area = (box[2] - box[0]) * (box[3] - box[1]) - sum((p[2] - p[0]) * (p[3] - p[1]) for p in parts)
            removed[layer] = removed.get(layer, 0) + area
        indent = line[:len(line) - len(line.lstrip())]
        section += [f"{indent}RECT  {' '.join(microns(value, units) for value in part)} ;" for part in parts]

    Path(args.out).write_text("\n".join(lines[:obs_begin + 1] + section + lines[obs_end:]) + "\n")

    print(f"{'Layer':10s} {'Spacing':>8s} {'Pins':>5s} {'Rects cut':>10s} {'Area um2':>10s}")
    for layer in sorted(holes):
        print(f"{layer:10s} {spacings[layer]:8.3f} {len(holes[layer]):5d} {counts.get(layer, 0):10d} "
              f"{removed.get(layer, 0) / units / units:10.3f}")
    print(f"abstract: pin clearance cut into {sum(counts.values())} obstruction rectangles")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Cut each pin's shape, grown by its layer's spacing, "
                                     "out of the obstructions of a LEF abstract")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--abstract", required=True, help="abstract as the writer left it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return cut_abstract(args)
    except (ClearanceError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
