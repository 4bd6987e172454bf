"""Splices the wiring of a scratch routing into the patched DEF of a metal-only change.

python3 flow/eco_splice.py FOLDER: reads FOLDER/patched.def, FOLDER/scratch.def, FOLDER/touched.tsv,
FOLDER/branches.tsv and FOLDER/cut.tsv, and writes FOLDER/hj_slice.def. A net that gains a branch
keeps its wiring and takes the branch's; the new nets and the tie nets take theirs whole; the cut
removes the net's M1 shapes and M1-to-M2 vias over the pin that left it.
"""
import csv
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def read_rows(path):
    with open(path) as source:
        return list(csv.DictReader(source, delimiter="\t"))


def net_entries(lines):
    """Start and end line of each entry of the NETS section."""
    entries = {}
    inside = False
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = NET_START.match(line)
        if match and name is None:
            name = match.group(1)
            start = number
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number)
            name = None
    return entries


def routing(lines, span):
    """The text after '+ ROUTED' of an entry, without its closing ';'."""
    text = "".join(lines[span[0]:span[1] + 1])
    at = text.find("+ ROUTED")
    if at < 0:
        return None
    body = text[at + len("+ ROUTED"):].rstrip()
    if not body.endswith(";"):
        sys.exit("eco_splice: entry does not end with ';'")
    body = body[:-1].rstrip()
    if re.search(r"\+ (?!ROUTED)", body):
        sys.exit("eco_splice: an attribute follows the routing")
    return body


def elements(body):
    return [part.strip() for part in re.split(r"\bNEW\b", body) if part.strip()]


def cut(body, boxes, margin):
    kept = []
    removed = 0
    for element in elements(body):
        layer = element.split()[0]
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", element)]
        hit = layer == "M1" and any(
            x1 - margin <= x <= x2 + margin and y1 - margin <= y <= y2 + margin
            for x, y in points for x1, y1, x2, y2 in boxes)
        if hit:
            removed += 1
        else:
            kept.append(element)
    return kept, removed


def main():
    folder = sys.argv[1]
    with open(folder + "/patched.def") as source:
        patched = source.readlines()
    with open(folder + "/scratch.def") as source:
        scratch = source.readlines()
    units = [re.search(r"(\d+)", line).group(1) for line in patched if line.startswith("UNITS DISTANCE")]
    if units != [re.search(r"(\d+)", line).group(1) for line in scratch if line.startswith("UNITS DISTANCE")]:
        sys.exit("eco_splice: the two DEFs differ in units")

    touched = {row["net"]: row["kind"] for row in read_rows(folder + "/touched.tsv")}
    branches = read_rows(folder + "/branches.tsv")
    cuts = {}
    for row in read_rows(folder + "/cut.tsv"):
        cuts.setdefault(row["net"], []).append(tuple(int(row[key]) for key in ("xmin", "ymin", "xmax", "ymax")))

    patched_nets = net_entries(patched)
    scratch_nets = net_entries(scratch)
    additions = {}
    for row in branches:
        if touched.get(row["net"]) != "branch":
            sys.exit("eco_splice: branch %s is on %s, which gains no branch" % (row["branch"], row["net"]))
    for net, kind in touched.items():
        if net not in scratch_nets:
            sys.exit("eco_splice: no routed net %s" % net)
        body = routing(scratch, scratch_nets[net])
        if body is None:
            sys.exit("eco_splice: net %s has no wiring" % net)
        additions.setdefault(net, []).extend(elements(body))

    replaced = {}
    for net, kind in touched.items():
        if net not in patched_nets:
            sys.exit("eco_splice: no net %s in the patched DEF" % net)
        span = patched_nets[net]
        head = "".join(patched[span[0]:span[1] + 1])
        at = head.find("+ ROUTED")
        old = routing(patched, span)
        if kind != "branch" and old is not None:
            sys.exit("eco_splice: %s still has wiring in the patched DEF" % net)
        kept = elements(old) if old is not None else []
        if net in cuts:
            kept, removed = cut(old, cuts[net], 40)
            if not removed:
                sys.exit("eco_splice: nothing of %s lies on the pin that leaves it" % net)
            print("eco_splice: %s cut, %d shapes removed" % (net, removed))
        everything = kept + additions.get(net, [])
        if not everything:
            sys.exit("eco_splice: %s would have no wiring" % net)
        start = head[:at] if at >= 0 else head.rstrip()[:-1].rstrip() + "\n"
        text = start.rstrip() + "\n      + ROUTED " + "\n      NEW ".join(everything) + " ;\n"
        replaced[span[0]] = (span[1], text)
        print("eco_splice: %s (%s) %d elements added" % (net, kind, len(additions.get(net, []))))

    output = []
    number = 0
    while number < len(patched):
        if number in replaced:
            end, text = replaced[number]
            output.append(text)
            number = end + 1
        else:
            output.append(patched[number])
            number += 1
    with open(folder + "/hj_slice.def", "w") as target:
        target.writelines(output)
    print("eco_splice: %d nets spliced into %s/hj_slice.def" % (len(replaced), folder))


if __name__ == "__main__":
    main()
