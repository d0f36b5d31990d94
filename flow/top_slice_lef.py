"""Copy the slice's abstract for the top's router, with its signal pins reachable from outside."""

import argparse
import re
import sys

import klayout.db as db

# The abstract blocks each layer over the slice's outline grown by the half
# rail that overhangs its edges, so the obstruction on a signal pin's layer
# covers the strip through which a wire of the top must leave the pin. On
# those layers the obstruction is cut back to the outline, and the slice's
# real shapes in the strip are blocked one by one from its GDS.

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True, help="the slice's own GDS")
parser.add_argument("lef_in")
parser.add_argument("lef_out")
args = parser.parse_args()

with open(args.lef_in) as source:
    text = source.read()

macro = re.search(r"^MACRO (\S+)$", text, re.M).group(1)
width, height = (float(value) for value in re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M).groups())

# Layers of the signal pins
pin_layers = set()
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
    if re.search(r"USE (POWER|GROUND)", pin.group(2)):
        continue
    pin_layers.update(re.findall(r"LAYER (\S+) ;", pin.group(2)))
if not pin_layers:
    sys.exit(f"{args.lef_in}: no signal pins")

# Shapes of the slice on those layers outside its outline
layout = db.Layout()
layout.read(args.gds)
cell = layout.cell(macro)
if cell is None:
    sys.exit(f"{args.gds}: no cell {macro}")
outline = db.Region(db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)))
outside = {}
for name in sorted(pin_layers):
    index = layout.find_layer(*LAYERS[name])
    shapes = db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region()
    outside[name] = [polygon.bbox().to_dtype(layout.dbu) for polygon in (shapes - outline).each_merged()]


def clip(match):
    """One RECT line of the obstruction, cut back to the outline."""
    indent = match.group(1)
    x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
    x0, y0, x1, y1 = max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height)
    return f"{indent}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;"


obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
if not obstruction:
    sys.exit(f"{args.lef_in}: no obstruction")
lines = []
layer = None
for line in obstruction.group(1).splitlines():
    found = re.match(r"\s*LAYER (\S+) ;", line)
    if found:
        if layer in outside:
            lines += [f"     RECT  {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} ;" for box in outside[layer]]
        layer = found.group(1)
        lines.append(line)
    elif layer in pin_layers:
        lines.append(re.sub(r"^(\s*)RECT\s+([-\d.\s]+?)\s*;", clip, line))
    else:
        lines.append(line)
if layer in outside:
    lines += [f"     RECT  {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} ;" for box in outside[layer]]

result = text[:obstruction.start(1)] + "\n".join(lines) + "\n" + text[obstruction.end(1):]
with open(args.lef_out, "w") as target:
    target.write(result)
kept = sum(len(boxes) for boxes in outside.values())
print(f"{args.lef_out}: obstruction on {', '.join(sorted(pin_layers))} cut to the outline, {kept} shapes outside it kept")
