#!/usr/bin/env python3
"""Mark the spare groups on a placement picture of the whole die.

Usage: mark_spares.py --list spare_cells.txt --image in.png --die W H --out out.png [--width 640]
"""
import argparse
import subprocess
import sys

COLOURS = {"thru": "cyan", "ring": "magenta"}


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--list", required=True)
    ap.add_argument("--image", required=True)
    ap.add_argument("--die", nargs=2, type=float, required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--width", type=int, default=640)
    a = ap.parse_args()

    # Centre of each group
    groups = {}
    with open(a.list) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                print(f"FAIL: unparsed line of {a.list}: {line.strip()}")
                return 1
            key = (fields[2], fields[3])
            x, y = float(fields[5]), float(fields[6])
            n, sx, sy = groups.get(key, (0, 0.0, 0.0))
            groups[key] = (n + 1, sx + x, sy + y)
    if not groups:
        print(f"FAIL: no spare cells in {a.list}")
        return 1

    # Image size from the picture itself
    size = subprocess.run(["identify", "-format", "%w %h", a.image], capture_output=True, text=True, check=True)
    width, height = (int(v) for v in size.stdout.split())
    scale_x, scale_y = width / a.die[0], height / a.die[1]
    radius = max(4, width // 120)
    draw = []
    for (region, _), (n, sx, sy) in sorted(groups.items()):
        px, py = sx / n * scale_x, height - sy / n * scale_y
        colour = COLOURS.get(region, "yellow")
        draw += ["-stroke", colour, "-strokewidth", "3", "-fill", "none",
                 "-draw", f"circle {px:.0f},{py:.0f} {px + radius:.0f},{py:.0f}"]
    subprocess.run(["convert", a.image, *draw, "-resize", f"{a.width}x", "-colors", "64", a.out], check=True)
    print(f"marked {len(groups)} spare groups on {a.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
