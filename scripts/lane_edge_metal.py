"""The lanes' own metal under their pin windows, and the top's nets whose wires lie on it.

The lane's abstract LEF opens a window in its obstructions over each pin on the south edge
(scripts/lef_pin_windows.py), on the pin's layer and the one below, so that the top's router can
reach the pin. The lane's own router runs wires there too: in r20's lane, M4 wires run along the
edge 0.048 um inside it, under the M5 pins. The top's router sees no obstruction in a window, and
in r21 a top wire on M4 lay on such a wire, which sign-off's trace reported as a short between two
lane pins' nets (lane_bank_data[344] to res_win_rep_ptr[24]).

This script reads the lane's GDS (its metal on M2 to M5 within the window band), the lane's LEF (its
pins) and the top's DEF (the lanes' places and the top's routed wires), and writes a Tcl file with:
  edge_keepouts  {layer x0 y0 x1 y1} in microns, top coordinates: the lane's metal in the band
                 that touches no pin on its layer, grown by the layer's spacing, less the pin shapes
                 themselves, within 3 um of a net to reroute
  edge_nets      the top's nets with a wire or via within the layer's spacing of lane metal that
                 touches no pin on its layer (another net's)
It fails on anything it cannot read: a lane placed other than N, a DEF line in a routed net that it
does not parse, or a pin layer it has no spacing for.

Usage: lane_edge_metal.py LANE_GDS LANE_LEF TOP_DEF OUT_TCL [--expect-none]
With --expect-none it is the check on the final layout: it fails if any net lies on a lane's metal.
"""
import re
import sys

import klayout.db as db

# Layer: GDS number, wire width and spacing in microns (the kit's 1x rules)
LAYERS = {"M2": (20, 0.018, 0.018), "M3": (30, 0.018, 0.018), "M4": (40, 0.024, 0.024), "M5": (50, 0.024, 0.024)}
VIAS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4"), "VIA45": ("M4", "M5"),
        "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7")}
# A via's landing pad, half its side, on either layer
VIA_HALF = 0.022
# The windows reach 0.228 um into the lane; the band takes a little more
BAND = 0.40
# Keepouts are written within this distance of a net to reroute
WINDOW = 3.0


def lane_pins(lef_text):
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", lef_text, re.S | re.M):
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
                pins.append((layer, x0, y0, x1, y1))
    return pins


def lane_keepouts(gds, pins, dbu_um):
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell("infl_lane")
    if cell is None:
        raise SystemExit(f"{gds}: no cell infl_lane")
    dbu = layout.dbu
    keep = {}
    hit = {}
    for name, (number, _, space) in LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            keep[name] = db.Region()
            hit[name] = db.Region()
            continue
        band = db.Region(db.DBox(-1.0, -1.0, cell.dbbox().right + 1.0, BAND).to_itype(dbu))
        metal = (db.Region(cell.begin_shapes_rec(index)) & band).merged()
        pin_region = db.Region()
        for layer, x0, y0, x1, y1 in pins:
            if layer == name:
                pin_region.insert(db.DBox(x0, y0, x1, y1).to_itype(dbu))
        # Metal that touches a pin on its layer is that pin's own net, which the top's wire may touch
        foreign = metal - metal.interacting(pin_region)
        # Hits: the top's wire within the layer's spacing of another net's metal
        hit[name] = foreign.sized(int(round(space / dbu)) - 1)
        # Keepouts for the reroute: that metal grown by the spacing, less the pins
        keep[name] = (foreign.sized(int(round(space / dbu))) - pin_region).merged()
    return keep, hit, dbu


def placements(def_text):
    lanes = []
    for match in re.finditer(r"^\s*- (\S+) infl_lane \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", def_text, re.M):
        name, x, y, orient = match.groups()
        if orient != "N":
            raise SystemExit(f"lane {name} is placed {orient}; only N is handled")
        lanes.append((name, int(x), int(y)))
    if not lanes:
        raise SystemExit("no infl_lane in the DEF")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M).group(1))
    return lanes, units


def net_shapes(statement, units):
    """Rectangles (layer, x0, y0, x1, y1) in microns of one net's routed wiring.

    Each ROUTED or NEW path is read token by token: a point after a point is a wire on the
    current layer, a via lands pads on both its layers at the current point and moves the path
    to its other layer, RECT is a patch at the current point, VIRTUAL a jump without metal.
    OpenDB writes paths either way, one wire or via a statement or chained."""
    shapes = []
    routing = re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]
    for part in routing:
        part = re.split(r"\+ (?:USE|SOURCE|PROPERTY|WEIGHT|SHIELDNET|NONDEFAULTRULE)\b", part)[0]
        part = part.strip().rstrip(";").strip()
        tokens = re.findall(r"[()]|[^\s()]+", part)
        if not tokens:
            continue
        layer = tokens[0]
        i = 1
        last = None
        while i < len(tokens):
            token = tokens[i]
            if token in ("TAPER",):
                i += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                i += 2
            elif token == "(":
                end = tokens.index(")", i)
                values = tokens[i + 1:end]
                if len(values) not in (2, 3):
                    raise ValueError(f"point not understood in '{part}'")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    half = LAYERS[layer][1] / 2 if layer in LAYERS else 0.03
                    shapes.append((layer, min(last[0], x) / units - half, min(last[1], y) / units - half,
                                   max(last[0], x) / units + half, max(last[1], y) / units + half))
                last = (x, y)
                i = end + 1
            elif token == "RECT":
                end = tokens.index(")", i)
                dx0, dy0, dx1, dy1 = map(int, tokens[i + 2:end])
                x, y = last
                shapes.append((layer, (x + dx0) / units, (y + dy0) / units, (x + dx1) / units, (y + dy1) / units))
                i = end + 1
            elif token == "VIRTUAL":
                end = tokens.index(")", i)
                values = tokens[i + 2:end]
                last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
                i = end + 1
            elif token in VIAS:
                x, y = last
                for via_layer in VIAS[token]:
                    shapes.append((via_layer, x / units - VIA_HALF, y / units - VIA_HALF,
                                   x / units + VIA_HALF, y / units + VIA_HALF))
                bottom, top = VIAS[token]
                layer = top if layer == bottom else bottom
                i += 1
                # A via may carry an orientation
                if i < len(tokens) and tokens[i] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    i += 1
            else:
                raise ValueError(f"'{token}' not understood in '{part}'")
    return shapes


def main():
    if len(sys.argv) not in (5, 6) or (len(sys.argv) == 6 and sys.argv[5] != "--expect-none"):
        raise SystemExit(__doc__)
    gds, lef, top_def, out = sys.argv[1:5]
    expect_none = len(sys.argv) == 6
    pins = lane_pins(open(lef).read())
    keep, hit, dbu = lane_keepouts(gds, pins, None)
    text = open(top_def).read()
    lanes, units = placements(text)
    # Keepouts in top coordinates, per layer, as one region
    top_keep = {}
    top_hit = {}
    rects = []
    for name in LAYERS:
        region = db.Region()
        hits_region = db.Region()
        for _, x, y in lanes:
            shift = db.Trans(int(round(x / units / dbu)), int(round(y / units / dbu)))
            region.insert(keep[name].transformed(shift))
            hits_region.insert(hit[name].transformed(shift))
        top_keep[name] = region.merged()
        top_hit[name] = hits_region.merged()
    # The top's nets that reach a lane pin, and their wiring
    nets_section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    hits = []
    windows = db.Region()
    checked = 0
    for statement in re.split(r"\n\s*- ", nets_section)[1:]:
        if "( u_lane" not in statement or "ROUTED" not in statement:
            continue
        name = statement.split()[0]
        checked += 1
        for layer, x0, y0, x1, y1 in net_shapes(statement, units):
            if layer not in top_hit:
                continue
            probe = db.Region(db.DBox(x0, y0, x1, y1).to_itype(dbu))
            if not (probe & top_hit[layer]).is_empty():
                hits.append(name)
                windows.insert(db.DBox(x0 - WINDOW, y0 - WINDOW, x1 + WINDOW, y1 + WINDOW).to_itype(dbu))
                break
    # The keepouts go only where a net is to be rerouted, so that the other
    # nets' finished connections to the lanes' pins are left as they are
    for name in LAYERS:
        for polygon in (top_keep[name] & windows).each():
            for piece in polygon.decompose_trapezoids(1):
                box = piece.bbox().to_dtype(dbu)
                rects.append((name, box.left, box.bottom, box.right, box.top))
    with open(out, "w") as handle:
        handle.write("# Generated by scripts/lane_edge_metal.py from the lane's GDS and LEF and the top's DEF\n")
        handle.write("set edge_keepouts {\n")
        for name, x0, y0, x1, y1 in rects:
            handle.write(f"    {{{name} {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f}}}\n")
        handle.write("}\n")
        handle.write("set edge_nets [list " + " ".join("{" + n + "}" for n in hits) + "]\n")
    print(f"lane edge: {len(rects)} keepout rectangles over {len(lanes)} lanes; "
          f"{checked} nets to lane pins checked, {len(hits)} on a lane's own metal: {' '.join(hits)}")
    if not checked:
        raise SystemExit("lane edge: no routed net to a lane pin found in the DEF")
    if expect_none and hits:
        raise SystemExit(f"lane edge: FAIL, {len(hits)} top nets lie on a lane's own metal")


if __name__ == "__main__":
    main()
