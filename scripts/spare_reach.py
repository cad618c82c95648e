#!/usr/bin/env python3
"""Reach of each spare cell kind: the longest ECO net that its output can
drive at SS inside the slew limit, without a repeater.

For each kind the script reads the output transition tables of the cell in
the kit's SS Liberty (LVT), and finds the longest wire L for which the slew
at the far end stays within the limit:

  far-end slew = sqrt(s_drv(C)^2 + (k * R_w * C_w)^2)

where C = c L + C_sink is the driver's load, s_drv the table's worst output
transition at that load (rise or fall, over every arc, at the given input
slew), R_w = r L and C_w = c L the wire's resistance and capacitance with
the flow's signal wire values, and k = 2.2 * 0.38 the step response's 10 to
90% rise of a distributed RC line at its far end. The largest distance from
a logic cell to a spare is then the reach divided by the detour factor of a
routed ECO net over the Manhattan distance.

Usage: spare_reach.py --lib-dir DIR [--limit 320] [--input-slew 80]
       [--detour 1.25] [--sink-ff 1.0] [--kinds kind=CELL ...]

Prints one line per kind and a last line 'reach min L um distance D um';
exits 1 on a missing cell, library or table.
"""
import argparse
import glob
import math
import re
import sys

# The flow's signal wire values (the kit's set_wire_rc -signal): kOhm/um, fF/um
WIRE_R = 3.23151e-2
WIRE_C = 1.73323e-1
K_DIST = 2.2 * 0.38

DEFAULT_KINDS = [
    "inv=INVx2_ASAP7_75t_L",
    "buf=BUFx2_ASAP7_75t_L",
    "nand2=NAND2x1_ASAP7_75t_L",
    "nor2=NOR2x1_ASAP7_75t_L",
    "aoi21=AOI21x1_ASAP7_75t_L",
    "oai21=OAI21x1_ASAP7_75t_L",
    "xnor2=XNOR2x1_ASAP7_75t_L",
    "mux=AO22x1_ASAP7_75t_L",
    "flop=SDFHx1_ASAP7_75t_L",
]


def find_cell(lib_dir, cell):
    for path in sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_LVT_SS_*.lib")):
        text = open(path).read()
        m = re.search(r"\n\s*cell\s*\(\s*%s\s*\)" % re.escape(cell), text)
        if m:
            # cut the cell's text at the next cell
            rest = text[m.end():]
            n = re.search(r"\n\s*cell\s*\(", rest)
            return path, rest[: n.start()] if n else rest
    return None, None


def tables(cell_text):
    """Every rise_transition and fall_transition table of the cell."""
    out = []
    pat = re.compile(r"(rise|fall)_transition\s*\([^)]*\)\s*\{(.*?)\}", re.S)
    for m in pat.finditer(cell_text):
        body = m.group(2)
        i1 = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        i2 = re.search(r'index_2\s*\(\s*"([^"]*)"', body)
        vals = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
        if not (i1 and i2 and vals):
            raise ValueError("a transition table without indices or values")
        x1 = [float(v) for v in i1.group(1).split(",")]
        x2 = [float(v) for v in i2.group(1).split(",")]
        rows = re.findall(r'"([^"]*)"', vals.group(1))
        grid = [[float(v) for v in r.split(",")] for r in rows]
        if len(grid) != len(x1) or any(len(r) != len(x2) for r in grid):
            raise ValueError("a transition table of the wrong size")
        out.append((x1, x2, grid))
    return out


def interp(xs, x):
    """Index and weight for linear interpolation (extrapolation at the ends)."""
    if x <= xs[0]:
        i = 0
    elif x >= xs[-1]:
        i = len(xs) - 2
    else:
        i = max(j for j in range(len(xs) - 1) if xs[j] <= x)
    w = (x - xs[i]) / (xs[i + 1] - xs[i])
    return i, w


def lookup(table, slew, load):
    x1, x2, grid = table
    i, wi = interp(x1, slew)
    j, wj = interp(x2, load)
    a = grid[i][j] * (1 - wj) + grid[i][j + 1] * wj
    b = grid[i + 1][j] * (1 - wj) + grid[i + 1][j + 1] * wj
    return a * (1 - wi) + b * wi


def far_slew(tabs, length, slew_in, sink):
    load = WIRE_C * length + sink
    drv = max(lookup(t, slew_in, load) for t in tabs)
    wire = K_DIST * (WIRE_R * length) * (WIRE_C * length)
    return math.sqrt(drv * drv + wire * wire)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--lib-dir", required=True)
    ap.add_argument("--limit", type=float, default=320.0, help="slew limit, ps")
    ap.add_argument("--input-slew", type=float, default=80.0, help="slew at the spare's input, ps")
    ap.add_argument("--detour", type=float, default=1.25)
    ap.add_argument("--sink-ff", type=float, default=1.0, help="input capacitance of the sink, fF")
    ap.add_argument("--kinds", nargs="*", default=DEFAULT_KINDS)
    a = ap.parse_args()
    reach = {}
    for item in a.kinds:
        kind, cell = item.split("=")
        path, text = find_cell(a.lib_dir, cell)
        if text is None:
            print(f"FAIL: {cell} is in no SS LVT library under {a.lib_dir}")
            return 1
        tabs = tables(text)
        if not tabs:
            print(f"FAIL: {cell} has no transition table")
            return 1
        if far_slew(tabs, 0.0, a.input_slew, a.sink_ff) > a.limit:
            print(f"FAIL: {cell} misses the limit with no wire")
            return 1
        lo, hi = 0.0, 2000.0
        while hi - lo > 0.5:
            mid = (lo + hi) / 2
            if far_slew(tabs, mid, a.input_slew, a.sink_ff) <= a.limit:
                lo = mid
            else:
                hi = mid
        reach[kind] = lo
        drv = max(lookup(t, a.input_slew, WIRE_C * lo + a.sink_ff) for t in tabs)
        print(f"{kind:6s} {cell:24s} reach {lo:6.1f} um  load {WIRE_C * lo + a.sink_ff:5.1f} fF  "
              f"driver slew {drv:5.1f} ps  distance {lo / a.detour:6.1f} um")
    worst = min(reach, key=reach.get)
    print(f"reach min {reach[worst]:.1f} um ({worst}) distance {reach[worst] / a.detour:.1f} um "
          f"at SS, limit {a.limit:.0f} ps, input slew {a.input_slew:.0f} ps, detour {a.detour}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
