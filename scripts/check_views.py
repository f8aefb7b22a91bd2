#!/usr/bin/env python3
import argparse
import os
import re
import sys

# RESERVED TRACKS
# The rule of make check-m7: every third M7 track from the die's west edge,
# x = 0.016 + 0.192k um, kept free by the 0.032 um wire and 0.032 um spacing
# on either side of its centre.
PITCH = 192
OFFSET = 16
HALF_KEEP = 16 + 32

BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M8", "M9"]


def nm(value):
    return round(float(value) * 1000)


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    use = {}
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and len(words) >= 4:
                size = (nm(words[1]), nm(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "USE" and pin is not None:
                use[pin] = words[1]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [word for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)][-4:]
                rect = tuple(nm(value) for value in numbers)
                x_min, y_min, x_max, y_max = rect
                rect = (min(x_min, x_max), min(y_min, y_max), max(x_min, x_max), max(y_min, y_max))
                if pin is not None:
                    pins[pin].append((layer, rect))
                elif in_obs:
                    obstructions.setdefault(layer, []).append(rect)
    return size, pins, use, obstructions


# Whether rectangles of the full height cover x_min to x_max.
def covered(rects, height, x_min, x_max):
    x = x_min
    for low, y_low, high, y_high in sorted(rects):
        if y_low > 0 or y_high < height:
            continue
        if low > x:
            break
        x = max(x, high)
    return x >= x_max


def check_lef(path):
    failures = []
    size, pins, use, obstructions = read_lef(path)
    if size is None:
        return [f"{path} has no SIZE"]
    width, height = size

    # PINS
    # Ingest on the west edge, the read port on the east edge, everything else
    # south, as in the floorplan.
    signal_pins = 0
    for name, shapes in pins.items():
        if use.get(name) in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        if name.startswith("in_"):
            edge = "west"
        elif name.startswith("rd_req_") or name.startswith("rd_rsp_"):
            edge = "east"
        else:
            edge = "south"
        touching = [rect for _, rect in shapes
                    if (edge == "west" and rect[0] == 0) or (edge == "east" and rect[2] == width)
                    or (edge == "south" and rect[1] == 0)]
        if not touching:
            failures.append(f"pin {name} is not on the {edge} edge")
    if signal_pins == 0:
        failures.append("no signal pin")

    # OBSTRUCTIONS
    for layer in BLOCKED_LAYERS:
        if layer not in obstructions:
            failures.append(f"no obstruction on {layer}")
        elif not covered(obstructions[layer], height, 0, width):
            failures.append(f"the {layer} obstruction leaves part of the outline open")

    # M7 between the reserved tracks
    m7 = obstructions.get("M7", [])
    if not m7:
        failures.append("no obstruction on M7")
    tracks = list(range(OFFSET, width + 1, PITCH))
    for track in tracks:
        for x_min, y_min, x_max, y_max in m7:
            if x_min < track + HALF_KEEP and x_max > track - HALF_KEEP:
                failures.append(f"M7 obstruction at x = {x_min / 1000:.3f} to {x_max / 1000:.3f} um "
                                f"covers the reserved track at {track / 1000:.3f} um")
    edges = [0] + [x for track in tracks for x in (track - HALF_KEEP, track + HALF_KEEP)] + [width]
    for low, high in zip(edges[::2], edges[1::2]):
        low, high = max(low, 0), min(high, width)
        if m7 and high > low and not covered(m7, height, low, high):
            failures.append(f"the M7 obstruction leaves x = {low / 1000:.3f} to {high / 1000:.3f} um open "
                            "between reserved tracks")

    print(f"check_views: {path}: {signal_pins} signal pins, obstructions on {' '.join(sorted(obstructions))}, "
          f"{len(m7)} M7 rectangles, {len(tracks)} reserved tracks")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    failures = []
    for path in args.views:
        if not os.path.isfile(path):
            failures.append(f"{path} is missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"{path} is empty")
        else:
            print(f"check_views: {path} {os.path.getsize(path)} bytes")
    if os.path.isfile(args.lef) and os.path.getsize(args.lef) > 0:
        failures += check_lef(args.lef)
    elif args.lef not in args.views:
        failures.append(f"{args.lef} is missing or empty")

    for failure in failures:
        print(f"check_views: FAIL: {failure}")
    print(f"check_views: {len(args.views)} views, {len(failures)} failures")
    return 1 if failures else 0


sys.exit(main())
