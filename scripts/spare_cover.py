#!/usr/bin/env python3
import sys

import numpy
from scipy.optimize import Bounds, LinearConstraint, milp
from scipy.sparse import csr_matrix


def read(path):
    data = {"span": [], "logic": [], "spare": {}, "pitch": {}, "grid_lines": {}}
    with open(path) as channel:
        for line in channel:
            word, *rest = line.split()
            if word in ("dbu", "cluster_width", "reach", "cell_area"):
                data[word] = float(rest[0])
            elif word in ("pitch", "grid_lines"):
                data[word][int(rest[0])] = int(rest[1])
            elif word == "span":
                data["span"].append(tuple(int(value) for value in rest))
            elif word == "logic":
                data["logic"].append((float(rest[0]), float(rest[1])))
            elif word == "spare":
                data["spare"].setdefault(int(rest[0]), []).append(tuple(float(value) for value in rest[1:]))
            else:
                raise SystemExit(f"spare_cover: unparsed line: {line.strip()}")
    for key in ("dbu", "cluster_width", "reach", "cell_area"):
        if key not in data:
            raise SystemExit(f"spare_cover: no {key} in {path}")
    if not data["logic"] or not data["spare"] or not data["span"]:
        raise SystemExit(f"spare_cover: no logic cells, spares or free rows in {path}")
    return data


def fewest_clusters(points, places, reach):
    reached = (numpy.abs(points[:, None, 0] - places[None, :, 0])
               + numpy.abs(points[:, None, 1] - places[None, :, 1])) <= reach
    if not reached.any(1).all():
        raise SystemExit(f"spare_cover: a point lies beyond {reach} um of every place")
    result = milp(c=numpy.ones(len(places)), integrality=numpy.ones(len(places)), bounds=Bounds(0, 1),
                  constraints=LinearConstraint(csr_matrix(reached.astype(float)), lb=1, ub=numpy.inf))
    if result.status != 0:
        raise SystemExit(f"spare_cover: the cover was not solved: {result.message}")
    return round(result.fun)


def main():
    data = read(sys.argv[1])
    dbu = data["dbu"]
    width = data["cluster_width"] / dbu
    reach = data["reach"]
    logic = numpy.array(data["logic"]) / dbu

    # the grid as placed
    centres = numpy.array([numpy.mean([member[:2] for member in members], axis=0)
                           for members in data["spare"].values()]) / dbu
    spare_area = sum(member[2] for members in data["spare"].values() for member in members)
    cluster_area = spare_area / len(centres)
    nearest = (numpy.abs(logic[:, None, 0] - centres[None, :, 0])
               + numpy.abs(logic[:, None, 1] - centres[None, :, 1])).min(1)
    logic_area = data["cell_area"] - spare_area
    print(f"{len(logic)} logic cells")
    print(f"grid: {len(centres)} clusters of {cluster_area:.3f} um2, {spare_area:.1f} um2, "
          f"{100 * spare_area / data['cell_area']:.2f} % of the cell area, farthest logic cell {nearest.max():.1f} um")
    for pitch, count in sorted(data["pitch"].items()):
        print(f"grid at {pitch} um: {count} clusters")
    for pitch, count in sorted(data["grid_lines"].items()):
        print(f"grid at {pitch} um without the added clusters: {count} clusters")
    free_area = sum(x1 - x0 for y, x0, x1 in data["span"]) * 270 / dbu / dbu
    print(f"logic {logic_area:.0f} um2, free rows {free_area:.0f} um2")

    # places for a cluster every 16 rows and 4 um; the free places every 4 rows and 2 um, the logic cells
    # binned to 2 um
    first_row = min(span[0] for span in data["span"])
    places = []
    free = []
    for y, x0, x1 in data["span"]:
        row = round((y - first_row) / 270)
        if row % 16 == 0 and x1 - x0 >= data["cluster_width"]:
            places += [(x, y / dbu) for x in numpy.arange(x0 / dbu + width / 2, x1 / dbu - width / 2 + 1e-9, 4.0)]
        if row % 4 == 0:
            free += [(x, y / dbu) for x in numpy.arange(x0 / dbu + 1.0, x1 / dbu, 2.0)]
    places = numpy.array(places)
    cases = [("free places", numpy.array(free), reach - 6)]
    logic_bins = numpy.unique(numpy.round(logic / 2) * 2, axis=0)
    cases += [("2 um bins of logic cells", logic_bins, reach - 6), ("2 um bins of logic cells", logic_bins, reach)]
    for name, points, limit in cases:
        count = fewest_clusters(points, places, limit)
        share = 100 * count * cluster_area / (logic_area + count * cluster_area)
        print(f"fewest clusters within {limit:.0f} um of every one of {len(points)} {name}: {count}, "
              f"{share:.2f} % of the cell area")


if __name__ == "__main__":
    main()
