import argparse
import re
import sys

PHYSICAL = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP", "ENDCAP PRE", "ENDCAP POST"}
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def read_masters(paths):
    masters = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            masters[name] = (" ".join(kind.group(1).split()) if kind else "",
                             float(size.group(1)) * float(size.group(2)) if size else 0.0)
    return masters


def read_components(path):
    with open(path) as source:
        text = source.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("check_slvt: %s has no COMPONENTS" % path)
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share of the cells, in percent")
    arguments = parser.parse_args()

    masters = read_masters(arguments.lef)
    count = {}
    area = {}
    unknown = set()
    for _, master in read_components(arguments.layout):
        if master not in masters:
            unknown.add(master)
            continue
        kind, size = masters[master]
        if kind.startswith("BLOCK") or kind in PHYSICAL:
            continue
        suffix = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        threshold = THRESHOLDS.get(suffix.group(1), suffix.group(1)) if suffix else "other"
        count[threshold] = count.get(threshold, 0) + 1
        area[threshold] = area.get(threshold, 0.0) + size
    if unknown:
        sys.exit("check_slvt: no LEF for %s" % ", ".join(sorted(unknown)))

    cells = sum(count.values())
    total_area = sum(area.values())
    if not cells:
        sys.exit("check_slvt: %s holds no standard cell" % arguments.layout)
    print("%-6s %9s %8s %12s %8s" % ("Vt", "cells", "share", "area um2", "share"))
    for threshold in sorted(count, key=lambda name: -count[name]):
        print("%-6s %9d %7.1f%% %12.1f %7.1f%%" % (threshold, count[threshold], 100.0 * count[threshold] / cells,
                                                   area[threshold], 100.0 * area[threshold] / total_area))
    share = 100.0 * count.get("SLVT", 0) / cells
    verdict = "within" if share <= arguments.limit else "over"
    print("check_slvt: SLVT %.1f%% of %d cells, %s the %.0f%% limit (macros, taps and fill left out)"
          % (share, cells, verdict, arguments.limit))
    sys.exit(0 if share <= arguments.limit else 1)


if __name__ == "__main__":
    main()
