#!/usr/bin/env python3
# =============================================================================
# spare_points.py            Fewest spare group points covering each region
# =============================================================================
"""Writes the spare group points of flow/spare_points.tcl from the free
area report of the spare step (reports/6_spare_area.txt).

    spare_points.py AREA_REPORT OUTPUT [--scip PATH]

Each region is covered on its own, as a set cover solved exactly by SCIP:
the fewest group middles, among candidate points where a whole group fits,
such that every point of a 5 um sample grid of the region's free area lies
within the design radius less 5 um of one of them. The cover is then
checked on a 1 um grid at the radius less 1 um. A point that the check
misses joins the samples, and the region is solved again.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile

import numpy

CANDIDATE_SITES = 25
CANDIDATE_ROWS  = 3
SITE_WIDTH      = 0.48
ROW_HEIGHT      = 3.78
CELL_HALF_WIDTH = 0.72
ROW_HALF_HEIGHT = ROW_HEIGHT / 2
SAMPLE_STEP     = 5.0
CHECK_STEP      = 1.0
ADDED_STEP      = 1.0
TIME_LIMIT_S    = 900
ROUND_LIMIT     = 400
WORKERS         = 4
DEFAULT_SCIP    = "/opt/or-tools/bin/scip"


class Failure(Exception):
    pass


def read_area(path):
    regions = {}
    keepouts = []
    settings = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "region" and len(fields) == 6:
                    regions[fields[1]] = tuple(float(value) for value in fields[2:])
                elif fields[0] == "keepout" and len(fields) == 5:
                    keepouts.append(tuple(float(value) for value in fields[1:]))
                elif fields[0] in ("group", "radius") and len(fields) in (2, 3):
                    settings[fields[0]] = tuple(float(value) for value in fields[1:])
                else:
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}, line {number}: can't parse '{line.strip()}'")
    for key in ("group", "radius"):
        if key not in settings:
            raise Failure(f"{path} gives no {key} line")
    if not regions:
        raise Failure(f"{path} names no region")
    return regions, keepouts, settings["group"], settings["radius"][0]


def grid(box, step):
    x0, y0, x1, y1 = box
    xs = numpy.linspace(x0, x1, max(2, int(round((x1 - x0) / step)) + 1))
    ys = numpy.linspace(y0, y1, max(2, int(round((y1 - y0) / step)) + 1))
    xx, yy = numpy.meshgrid(xs, ys)
    return numpy.column_stack([xx.ravel(), yy.ravel()])


# A cell centre stays half a cell width and half a row clear of a keepout,
# the narrowest logic cell (sg13g2_inv_1) being 1.44 um wide
def free(points, keepouts):
    keep = numpy.ones(len(points), bool)
    for kx0, ky0, kx1, ky1 in keepouts:
        keep &= ~((points[:, 0] > kx0 - CELL_HALF_WIDTH) & (points[:, 0] < kx1 + CELL_HALF_WIDTH) &
                  (points[:, 1] > ky0 - ROW_HALF_HEIGHT) & (points[:, 1] < ky1 + ROW_HALF_HEIGHT))
    return points[keep]


# A group fits where its block, one micron wider all round, stays inside
# the region and clear of every keepout, as in the spare step
def fitting(points, box, keepouts, group):
    half_width = group[0] / 2 + 1.0
    half_height = group[1] / 2 + 1.0
    x0, y0, x1, y1 = box
    keep = ((points[:, 0] - half_width >= x0) & (points[:, 0] + half_width <= x1) &
            (points[:, 1] - half_height >= y0) & (points[:, 1] + half_height <= y1))
    for kx0, ky0, kx1, ky1 in keepouts:
        keep &= ~((points[:, 0] + half_width > kx0) & (points[:, 0] - half_width < kx1) &
                  (points[:, 1] + half_height > ky0) & (points[:, 1] - half_height < ky1))
    return points[keep]


def reach(centres, points, radius):
    distance = (numpy.abs(centres[:, None, 0] - points[None, :, 0]) +
                numpy.abs(centres[:, None, 1] - points[None, :, 1]))
    return distance <= radius


def missed(chosen, points, radius):
    covered = numpy.zeros(len(points), bool)
    for start in range(0, len(points), 200000):
        block = points[start:start + 200000]
        covered[start:start + 200000] = reach(chosen, block, radius).any(0)
    return points[~covered]


def solve(name, candidates, samples, radius, scip):
    cover = reach(candidates, samples, radius)
    if not cover.any(0).all():
        raise Failure(f"{name}: a sample point lies beyond every candidate")
    with tempfile.TemporaryDirectory() as folder:
        model = os.path.join(folder, "cover.lp")
        solution = os.path.join(folder, "cover.sol")
        with open(model, "w") as lp:
            lp.write("minimize\n obj: " + " + ".join(f"x{index}" for index in range(len(candidates))) + "\n")
            lp.write("subject to\n")
            for sample in range(len(samples)):
                terms = " + ".join(f"x{index}" for index in numpy.nonzero(cover[:, sample])[0])
                lp.write(f" s{sample}: {terms} >= 1\n")
            lp.write("binary\n " + " ".join(f"x{index}" for index in range(len(candidates))) + "\nend\n")
        commands = (f"set limits time {TIME_LIMIT_S} read {model} optimize "
                    f"write solution {solution} quit")
        run = subprocess.run([scip, "-c", commands], capture_output=True, text=True)
        if run.returncode != 0:
            raise Failure(f"{name}: SCIP ended with code {run.returncode}")
        status = re.search(r"SCIP Status\s*:\s*(.*)", run.stdout)
        if not status or "optimal solution found" not in status.group(1):
            raise Failure(f"{name}: SCIP found no proved optimum ({status.group(1) if status else 'no status'})")
        with open(solution) as result:
            chosen = [int(match.group(1)) for match in re.finditer(r"^x(\d+)\s+(\S+)", result.read(), re.M)
                      if float(match.group(2)) > 0.5]
    if not chosen:
        raise Failure(f"{name}: SCIP's solution chose no point")
    return candidates[sorted(chosen)]


# Candidate middles lie where the spare step places the group unmoved: the
# block's lower edge on a row boundary and its left edge on a site, counted
# from the core's southwest corner
def candidate_grid(box, group):
    x0, y0, x1, y1 = box
    first_x = numpy.ceil((x0 - group[0] / 2) / SITE_WIDTH) * SITE_WIDTH + group[0] / 2
    first_y = numpy.ceil((y0 - group[1] / 2) / ROW_HEIGHT) * ROW_HEIGHT + group[1] / 2
    xs = numpy.arange(first_x, x1, CANDIDATE_SITES * SITE_WIDTH)
    ys = numpy.arange(first_y, y1, CANDIDATE_ROWS * ROW_HEIGHT)
    xx, yy = numpy.meshgrid(xs, ys)
    return numpy.column_stack([xx.ravel(), yy.ravel()])


def cover_region(name, box, keepouts, group, radius, scip):
    candidates = fitting(candidate_grid(box, group), box, keepouts, group)
    if len(candidates) == 0:
        raise Failure(f"{name}: no whole group fits")
    samples = free(grid(box, SAMPLE_STEP), keepouts)
    check = free(grid(box, CHECK_STEP), keepouts)
    for round_number in range(1, ROUND_LIMIT + 1):
        chosen = solve(name, candidates, samples, radius - SAMPLE_STEP, scip)
        misses = missed(chosen, check, radius - CHECK_STEP)
        print(f"{name}: round {round_number}, {len(samples)} samples, {len(chosen)} points, "
              f"{len(misses)} check points missed", file=sys.stderr)
        if len(misses) == 0:
            return chosen
        keys = numpy.unique(numpy.floor(misses / ADDED_STEP), axis=0, return_index=True)[1]
        samples = numpy.vstack([samples, misses[numpy.sort(keys)]])
    raise Failure(f"{name}: the cover still misses points after {ROUND_LIMIT} rounds")


def write_points(path, source, points, radius):
    with open(path, "w") as output:
        output.write("# " + "=" * 77 + "\n")
        output.write(f"# {'spare_points.tcl':<26} Spare group points by floorplan region\n")
        output.write("# " + "=" * 77 + "\n\n")
        output.write("# Generated by scripts/spare_points.py from the spare step's free area\n")
        output.write(f"# report ({source}); make spare-points writes it again. Each\n")
        output.write(f"# point is a group middle in core um. Every free point of a region lies\n")
        output.write(f"# within {radius:.0f} um of one of its points, checked on a 1 um grid.\n\n")
        output.write("set spare_points {\n")
        for name, x, y in points:
            output.write(f"    {name:<16} {x:8.1f} {y:8.1f}\n")
        output.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("area")
    parser.add_argument("output")
    parser.add_argument("--scip", default=DEFAULT_SCIP)
    arguments = parser.parse_args()
    try:
        regions, keepouts, group, radius = read_area(arguments.area)
        if not os.access(arguments.scip, os.X_OK):
            raise Failure(f"no SCIP at {arguments.scip}")
        with concurrent.futures.ProcessPoolExecutor(max_workers=WORKERS) as pool:
            futures = {name: pool.submit(cover_region, name, box, keepouts, group, radius, arguments.scip)
                       for name, box in regions.items()}
            points = []
            for name, future in futures.items():
                chosen = future.result()
                points += [(name, x, y) for x, y in sorted(chosen.tolist(), key=lambda point: (point[1], point[0]))]
        write_points(arguments.output, "reports/6_spare_area.txt", points, radius)
        print(f"spare_points: {len(points)} points in {len(regions)} regions", file=sys.stderr)
    except Failure as failure:
        print(f"spare_points: FAIL, {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
