"""Open a window in a hardened block's abstract LEF obstructions over each signal pin on its south edge.

write_abstract_lef -bloat_occupied_layers covers every used layer with one rectangle that reaches 0.12 um
past the die edge, over the pins too, and the top's router then finds no access point to them. Each window
spans the pin and a clearance to either side, on the pin's layer and the one below it, from the bottom
of the obstruction to the pin's top edge plus twice the clearance. The top's router reaches a pin along
its own layer or by a via from below. A window on the layer above too (up to r15) uncovered the lane's
own M6 wires 0.064 um inside its south edge, and the top's via pads beside them broke M6.S.1 at lanes 0
and 3 (r15).
"""
import argparse
import re
import sys

# Clearance by layer: the kit's spacing to wide shapes (0.072 um on M4 to M6) or twice the plain
# spacing on M2 and M3, which covers their end-of-line keep-out
CLEARANCE = {"M2": 0.036, "M3": 0.036, "M4": 0.072, "M5": 0.072, "M6": 0.072}
LAYERS = ["M2", "M3", "M4", "M5", "M6"]
SOUTH_EDGE = 0.05


def parse_pins(text):
    windows = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                x0, y0, x1, y1 = map(float, line.split()[1:5])
                if layer not in LAYERS[1:-1]:
                    raise ValueError(f"pin {name} on {layer}, which has no spacing here")
                if y0 > SOUTH_EDGE:
                    raise ValueError(f"pin {name} is not on the south edge (y {y0})")
                # The pin's layer and the one below it, so that a via from below can land too
                for level in (-1, 0):
                    other = LAYERS[LAYERS.index(layer) + level]
                    space = CLEARANCE[other]
                    windows.setdefault(other, []).append((x0 - space, x1 + space, y1 + 2 * space))
    return windows


def cut(rect, windows):
    """The obstruction rectangle less the windows, which all start at its bottom edge."""
    x0, y0, x1, y1 = rect
    windows = sorted((max(a, x0), min(b, x1), min(top, y1)) for a, b, top in windows if b > x0 and a < x1)
    merged = []
    for a, b, top in windows:
        if merged and a <= merged[-1][1]:
            last = merged[-1]
            merged[-1] = (last[0], max(last[1], b), max(last[2], top))
        else:
            merged.append((a, b, top))
    if not merged:
        return [rect]
    band = max(top for _, _, top in merged)
    pieces = [(x0, band, x1, y1)]
    cursor = x0
    for a, b, top in merged:
        if a > cursor:
            pieces.append((cursor, y0, a, band))
        if top < band:
            pieces.append((a, top, b, band))
        cursor = b
    if cursor < x1:
        pieces.append((cursor, y0, x1, band))
    return pieces


def rewrite(text, windows):
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not match:
        raise ValueError("no OBS section")
    lines = []
    layer = None
    opened = set()
    for line in match.group(1).splitlines():
        stripped = line.strip()
        if stripped.startswith("LAYER"):
            layer = stripped.split()[1]
            lines.append(line)
        elif stripped.startswith("RECT") and layer in windows:
            rect = tuple(map(float, stripped.split()[1:5]))
            for piece in cut(rect, windows[layer]):
                lines.append("     RECT  " + " ".join(f"{value:.3f}" for value in piece) + " ;")
            opened.add(layer)
        else:
            lines.append(line)
    missing = set(windows) - opened
    if missing:
        raise ValueError(f"no obstruction on {', '.join(sorted(missing))} to open")
    return text[:match.start(1)] + "\n".join(lines) + "\n" + text[match.end(1):]


parser = argparse.ArgumentParser()
parser.add_argument("lef")
args = parser.parse_args()
try:
    with open(args.lef) as handle:
        text = handle.read()
    windows = parse_pins(text)
    if not windows:
        raise ValueError("no signal pins")
    result = rewrite(text, windows)
except (OSError, ValueError) as error:
    print(f"lef_pin_windows: FAIL, {error}")
    sys.exit(1)
with open(args.lef, "w") as handle:
    handle.write(result)
print("lef_pin_windows: " + ", ".join(f"{len(found)} windows on {layer}" for layer, found in sorted(windows.items())))
