"""Chooses the places of the spare groups (flow/spares.tcl).

Prints the chosen place indices, one a line, and a summary line last.
"""
import argparse
import sys

import numpy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="x, y, area of each cell served, um")
    parser.add_argument("--places", required=True, help="index, x, y of each place a group fits, um")
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--near", type=float, required=True, help="reach of the nearest group, um")
    parser.add_argument("--second", type=float, required=True, help="reach of the second group, um")
    parser.add_argument("--apart", type=float, default=8.0, help="least distance between two groups, um")
    parser.add_argument("--area-near", type=float, help="reach of the nearest group from every place, um")
    parser.add_argument("--area-second", type=float, help="reach of the second group from every place, um")
    arguments = parser.parse_args()

    cells = numpy.loadtxt(arguments.cells, ndmin=2)
    places = numpy.loadtxt(arguments.places, ndmin=2)
    if not len(cells) or not len(places):
        sys.exit("spares_select: no cells or no places")

    # cells gathered on a 1 um grid, at their centre of area
    keys = numpy.floor(cells[:, :2]).astype(int)
    _, group, = numpy.unique(keys, axis=0, return_inverse=True)
    group = group.ravel()
    weight = numpy.bincount(group, weights=cells[:, 2])
    x = numpy.bincount(group, weights=cells[:, 0] * cells[:, 2]) / weight
    y = numpy.bincount(group, weights=cells[:, 1] * cells[:, 2]) / weight

    distance = numpy.hypot(places[:, 1:2] - x[None, :], places[:, 2:3] - y[None, :]).astype(numpy.float32)
    near = distance <= arguments.near
    second = distance <= arguments.second

    # The places themselves stand for the cells that the tree and repair add later, anywhere in the
    # rows: each is served at the area's reach, with the least weight.
    if arguments.area_near is not None:
        area = numpy.hypot(places[:, 1:2] - places[None, :, 1], places[:, 2:3] - places[None, :, 2]).astype(numpy.float32)
        near = numpy.hstack([near, area <= arguments.area_near])
        second = numpy.hstack([second, area <= arguments.area_second])
        weight = numpy.concatenate([weight, numpy.full(len(places), weight.min() / 100)])
        x = numpy.concatenate([x, places[:, 1]])
        y = numpy.concatenate([y, places[:, 2]])
        distance = numpy.hypot(places[:, 1:2] - x[None, :], places[:, 2:3] - y[None, :]).astype(numpy.float32)
    first_count = numpy.zeros(len(x), dtype=int)
    second_count = numpy.zeros(len(x), dtype=int)
    open_places = numpy.ones(len(places), dtype=bool)
    chosen = []

    def take(index):
        chosen.append(int(index))
        first_count[near[index]] += 1
        second_count[second[index]] += 1
        open_places[distance_between(index) < arguments.apart] = False

    def distance_between(index):
        return numpy.hypot(places[:, 1] - places[index, 1], places[:, 2] - places[index, 2])

    # cover every cell: one group within reach and two within the second reach
    while True:
        short = (first_count == 0) * weight
        short_second = (second_count < 2) * weight
        if not short.any() and not short_second.any():
            break
        score = near.astype(numpy.float32) @ short + second.astype(numpy.float32) @ short_second
        score[~open_places] = -1
        best = int(numpy.argmax(score))
        if score[best] <= 0:
            break
        take(best)

    # then where the most logic stands per group
    while len(chosen) < arguments.count:
        score = near.astype(numpy.float32) @ (weight / (1 + first_count))
        score[~open_places] = -1
        best = int(numpy.argmax(score))
        if score[best] <= 0:
            break
        take(best)

    nearest = numpy.sort(distance[chosen], axis=0)
    worst_first = nearest[0].max()
    worst_second = nearest[1].max() if len(chosen) > 1 else float("inf")
    for index in chosen:
        print(int(places[index, 0]))
    print("%d groups; every cell served within %.1f um of one and %.1f um of two, before the groups are legalized"
          % (len(chosen), worst_first, worst_second))


if __name__ == "__main__":
    main()
