#!/usr/bin/env python3
"""Markers of the router's check that every run, each with its own global routing cells, reports."""
import argparse
import re
import sys

TYPE = re.compile(r'^violation type: (.+)$')
SOURCES = re.compile(r'^\s+srcs:(.*)$')
BOX = re.compile(r'^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$')


def read_report(path):
    markers = []
    expect = 'type'
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip('\n')
            if not line.strip():
                continue
            pattern = {'type': TYPE, 'sources': SOURCES, 'box': BOX}[expect]
            match = pattern.match(line)
            if not match:
                sys.exit(f'compare_router_drc: line {number} of {path} not understood: {line}')
            if expect == 'type':
                kind = match.group(1).strip()
                expect = 'sources'
            elif expect == 'sources':
                expect = 'box'
            else:
                box = tuple(float(value) for value in match.groups()[:4])
                markers.append((kind, match.group(5), box))
                expect = 'type'
    if expect != 'type':
        sys.exit(f'compare_router_drc: {path} ends inside a marker')
    return markers


def near(first, second, slack):
    return (first[0] <= second[2] + slack and second[0] <= first[2] + slack and
            first[1] <= second[3] + slack and second[1] <= first[3] + slack)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reports', nargs='+')
    parser.add_argument('--slack', type=float, default=0.01, help='um')
    args = parser.parse_args()
    if len(args.reports) < 2:
        sys.exit('compare_router_drc: at least two reports are needed')
    runs = [read_report(path) for path in args.reports]
    shared = [marker for marker in runs[0]
              if all(any(marker[0] == other[0] and marker[1] == other[1] and near(marker[2], other[2], args.slack)
                         for other in run) for run in runs[1:])]
    for kind, layer, box in shared[:10]:
        print(f'FAIL {kind} on {layer} at ({box[0]:.3f}, {box[1]:.3f}) - ({box[2]:.3f}, {box[3]:.3f}) in every run')
    counts = ', '.join(f'{len(run)} in {path}' for run, path in zip(runs, args.reports))
    print(f'compare_router_drc: {counts}; {len(shared)} in every run')
    sys.exit(1 if shared else 0)


if __name__ == '__main__':
    main()
