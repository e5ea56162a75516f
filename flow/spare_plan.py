#!/usr/bin/env python3
"""Spare group positions from the two reach rules"""

import argparse
import sys

import numpy as np


def read_input(path):
    rows, keepouts, registers = [], [], []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "row":
                rows.append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "keepout":
                keepouts.append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "register":
                registers.append((float(words[2]), float(words[3])))
            else:
                raise ValueError(f"unknown line in {path}: {line.strip()}")
    if not rows or not registers:
        raise ValueError(f"{path} gives {len(rows)} rows and {len(registers)} registers")
    return rows, keepouts, registers


def row_points(rows, keepouts, step, row_stride, inset=0.0):
    """Points along every row_stride-th row height, step um apart, outside the keep-outs,
    and at least inset from the ends of the row piece"""
    heights = sorted({row[1] for row in rows})
    kept = set(heights[::row_stride]) | {heights[-1]}
    points = []
    for x0, y0, x1, y1 in rows:
        if y0 not in kept or x1 - x0 < 2.0 * inset:
            continue
        x0, x1 = x0 + inset, x1 - inset
        y = (y0 + y1) / 2.0
        count = max(1, int((x1 - x0) // step))
        for index in range(count + 1):
            x = min(x1, x0 + index * step)
            if not any(k[0] <= x <= k[2] and k[1] <= y <= k[3] for k in keepouts):
                points.append((x, y))
    return np.array(sorted(set(points)))


def distances(points, sites):
    return np.abs(points[:, None, 0] - sites[None, :, 0]) + np.abs(points[:, None, 1] - sites[None, :, 1])


def within(points, sites, reach, chunk=2000):
    return np.vstack([distances(points[start:start + chunk], sites) <= reach
                      for start in range(0, len(points), chunk)])


def prune(picks, keep, sample_hits, minimum=0):
    """Row groups that the others make redundant are dropped, last first, down to no fewer than minimum
    groups, and the register groups kept"""
    picks = list(dict.fromkeys(picks))
    for pick in list(reversed(picks[keep:])):
        if len(picks) <= minimum:
            break
        rest = [other for other in picks if other != pick]
        if sample_hits[:, rest].any(axis=1).all():
            picks = rest
    return picks


def check(args, rows, keepouts, registers):
    """Both reaches from the placed groups, over every row sampled at 5 um"""
    with open(args.check) as handle:
        placed = np.array([[float(word) for word in line.split()[1:3]] for line in handle if line.strip()])
    if len(placed) == 0:
        raise ValueError(f"{args.check} lists no group")
    samples = row_points(rows, [], 5.0, 1)
    register_second = np.sort(distances(registers, placed), axis=1)[:, args.register_groups - 1]
    row_nearest = np.concatenate([distances(samples[start:start + 2000], placed).min(axis=1)
                                  for start in range(0, len(samples), 2000)])
    worst = samples[int(np.argmax(row_nearest))]
    print(f"spare check: {len(placed)} groups; worst register {register_second.max():.1f} um from its group "
          f"{args.register_groups} (rule {args.register_reach:g}); worst of {len(samples)} row points "
          f"{row_nearest.max():.1f} um from a group at {worst[0]:.1f} {worst[1]:.1f} (rule {args.row_reach:g})")
    if register_second.max() > args.register_reach or row_nearest.max() > args.row_reach:
        print("spare check: FAIL")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", help="planned group points")
    parser.add_argument("--check", help="group points as placed, checked against both reaches")
    parser.add_argument("--row-reach", type=float, required=True)
    parser.add_argument("--register-reach", type=float, required=True)
    parser.add_argument("--register-groups", type=int, required=True)
    parser.add_argument("--row-margin", type=float, default=0.0, help="kept back from the row reach")
    parser.add_argument("--register-margin", type=float, default=0.0, help="kept back from the register reach")
    parser.add_argument("--sample-step", type=float, default=10.0)
    parser.add_argument("--site-step", type=float, default=20.0)
    parser.add_argument("--minimum-groups", type=int, default=0,
                        help="redundant row groups are kept up to this many groups in all")
    parser.add_argument("--group-width", type=float, default=26.0, help="row length that a group takes")
    args = parser.parse_args()

    rows, keepouts, registers = read_input(args.input)
    if args.check:
        return check(args, rows, keepouts, np.array(registers))
    if not args.output:
        raise ValueError("give --output or --check")
    row_reach = args.row_reach - args.row_margin
    register_reach = args.register_reach - args.register_margin
    registers = np.array(registers)

    # Row points to reach, and sites a group may take
    # Every row point counts, the bus bands too, though no group may stand there
    samples = row_points(rows, [], args.sample_step, 1)
    # A site needs room for a group on its row piece
    inset = args.group_width / 2.0
    sites = row_points(rows, keepouts, args.site_step, 5, inset)
    near = distances(registers, sites).min(axis=0) <= register_reach
    fine = row_points(rows, keepouts, args.site_step / 4.0, 1, inset)
    fine = fine[distances(registers, fine).min(axis=0) <= register_reach]
    sites = np.unique(np.vstack([sites[~near], fine]), axis=0)
    register_hits = within(registers, sites, register_reach)
    sample_hits = within(samples, sites, row_reach)

    # Greedy cover
    # Registers first, each needing its own number of groups, then the rows
    # around them. Each pick takes the site that meets the most open demand.
    chosen = []
    need = np.full(len(registers), args.register_groups)
    while need.any():
        gain = register_hits[need > 0].sum(axis=0)
        pick = int(np.argmax(gain))
        if gain[pick] == 0:
            raise RuntimeError("no site reaches the remaining configuration registers")
        chosen.append(pick)
        need = np.maximum(0, need - register_hits[:, pick])
        register_hits[:, pick] = False
    register_picks = list(chosen)
    print(f"spare plan: {len(register_picks)} groups for the configuration registers")

    # Rows
    # Diamonds of one reach tile the plane from centres r apart in x and y
    # with x + y on a 2r grid. Of a few shifts of that lattice, the one that
    # needs the fewest groups is kept: each lattice point takes the nearest
    # site, and greedy picks close what the macros and edges leave open.
    best = None
    shifts = np.linspace(0.0, 2.0 * row_reach, 6, endpoint=False)
    x0, y0 = samples.min(axis=0)
    x1, y1 = samples.max(axis=0)
    for shift_x in shifts:
        for shift_y in shifts[:3]:
            picks = list(register_picks)
            for i in range(-1, int((x1 - x0) / row_reach) + 2):
                for j in range(-1, int((y1 - y0) / row_reach) + 2):
                    if (i + j) % 2:
                        continue
                    point = np.array([[x0 + shift_x + i * row_reach - row_reach, y0 + shift_y + j * row_reach]])
                    if not ((point[0, 0] >= x0 - row_reach) and (point[0, 0] <= x1 + row_reach)):
                        continue
                    picks.append(int(np.argmin(distances(point, sites)[0])))
            open_samples = ~sample_hits[:, picks].any(axis=1)
            while open_samples.any():
                gain = sample_hits[open_samples].sum(axis=0)
                pick = int(np.argmax(gain))
                if gain[pick] == 0:
                    raise RuntimeError(f"{int(open_samples.sum())} row points out of reach of every site")
                picks.append(pick)
                open_samples &= ~sample_hits[:, pick]
            picks = prune(picks, len(register_picks), sample_hits, args.minimum_groups)
            if best is None or len(picks) < len(best):
                best = picks
    chosen = best

    # Groups for the registers must still reach them all
    register_hits = within(registers, sites, register_reach)
    assert (register_hits[:, chosen].sum(axis=1) >= args.register_groups).all()

    with open(args.output, "w") as handle:
        for group, pick in enumerate(chosen):
            handle.write(f"{group} {sites[pick][0]:.2f} {sites[pick][1]:.2f}\n")
    placed = sites[chosen]
    register_second = np.sort(distances(registers, placed), axis=1)[:, args.register_groups - 1].max()
    row_worst = max(distances(samples[start:start + 2000], placed).min(axis=1).max()
                    for start in range(0, len(samples), 2000))
    print(f"spare plan: {len(chosen)} groups, {len(samples)} row points, {len(registers)} registers; "
          f"worst register to its group {args.register_groups} {register_second:.1f} um, "
          f"worst row point {row_worst:.1f} um (planned within {register_reach:g} and {row_reach:g})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, ValueError, OSError) as error:
        print(f"spare plan: {error}")
        sys.exit(1)
