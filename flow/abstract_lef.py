#!/usr/bin/env python3
# Abstract supply pins and obstructions

import argparse
import re
import sys


def say(text):
    print(f"abstract: {text}", flush=True)


def fail(text):
    print(f"abstract: FAIL {text}", flush=True)
    sys.exit(1)


def read_bumps(path):
    bumps = []
    with open(path) as stream:
        header = stream.readline().split()
        if header != ["net", "x", "y", "pad"]:
            fail(f"{path}: unexpected header {header}")
        for line in stream:
            if line.strip():
                net, x, y, pad = line.split()
                bumps.append((net, float(x), float(y), float(pad)))
    if not bumps:
        fail(f"{path}: no bumps")
    return bumps


def pin_blocks(text):
    """Return (start, end, name, body) of every PIN block."""
    blocks = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        blocks.append((match.start(), match.end(), match.group(1), match.group(2)))
    return blocks


def layer_rects(body):
    rects = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rects.append((layer, *map(float, words[1:5])))
    return rects


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def supply_pin(name, use, rects, bumps, layer):
    """Cut the net's straps on the top layer to the pads of its own bumps, one port a bump."""
    ports = []
    for net, x, y, pad in bumps:
        if net != name:
            continue
        half = pad / 2
        box = (x - half, y - half, x + half, y + half)
        pieces = []
        for rect_layer, x0, y0, x1, y1 in rects:
            if rect_layer != layer:
                continue
            cut = (max(x0, box[0]), max(y0, box[1]), min(x1, box[2]), min(y1, box[3]))
            if cut[2] > cut[0] and cut[3] > cut[1]:
                pieces.append(cut)
        if not pieces:
            fail(f"{name} bump at ({x}, {y}) covers no {layer} strap of its net")
        ports.append(pieces)
    if not ports:
        fail(f"no bump feeds {name}")
    lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
    for pieces in ports:
        lines += ["    PORT", f"      LAYER {layer} ;"]
        lines += [f"        RECT {' '.join(number(v) for v in piece)} ;" for piece in pieces]
        lines.append("    END")
    lines.append(f"  END {name}")
    say(f"{name}: {len(ports)} bumps, {sum(len(p) for p in ports)} {layer} rectangles")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--notch", required=True, help="x,y of the notch's lower left corner, um")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--keep-open", nargs="*", default=[], help="layers left without obstruction")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as stream:
        text = stream.read()
    bumps = read_bumps(args.bumps)
    notch_x, notch_y = map(float, args.notch.split(","))
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        fail(f"{args.lef}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    if not (0 < notch_x < width and 0 < notch_y < height):
        fail(f"notch corner ({notch_x}, {notch_y}) lies outside the {width} x {height} outline")

    # Replace the supply pins
    supplies = 0
    out = []
    position = 0
    for start, end, name, body in pin_blocks(text):
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            out.append(text[position:start])
            out.append(supply_pin(name, use.group(1), layer_rects(body), bumps, args.supply_layer))
            position = end
            supplies += 1
    out.append(text[position:])
    text = "".join(out)
    if supplies != len({bump[0] for bump in bumps}):
        fail(f"{supplies} supply pins in the abstract for the nets {sorted({b[0] for b in bumps})} of the bumps")

    # Obstruct the L on every layer that the block draws on
    # The notch stays open for the block that the top puts there.
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obstruction:
        fail(f"{args.lef}: no OBS")
    layers = [layer for layer in re.findall(r"^\s*LAYER (\S+) ;", obstruction.group(1), re.M)
              if layer not in args.keep_open]
    l_shape = [(0, 0, width, notch_y), (0, notch_y, notch_x, height)]
    lines = ["  OBS"]
    for layer in layers:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      RECT {' '.join(number(v) for v in rect)} ;" for rect in l_shape]
    lines.append("  END")
    text = text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]
    say(f"obstructions on {len(layers)} layers over the L, notch from ({notch_x}, {notch_y}) open")

    # Allow the mirror about the vertical axis only, which keeps every SRAM upright
    text = re.sub(r"^(  SIZE .*\n)", r"\1  SYMMETRY Y ;\n", text, count=1, flags=re.M)

    # Name the generator in place of the tool's stamp
    lines = [line for line in text.splitlines() if not line.startswith("# generated-by")]
    lines.insert(0, "# Generated by flow/abstract_lef.py from the routed layout's abstract and its bump list")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
