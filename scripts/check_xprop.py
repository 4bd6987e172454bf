import argparse
import json
import re
import sys


def read_ports(netlist, top):
    with open(netlist) as source:
        text = source.read()
    module = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not module:
        sys.exit("check_xprop: %s has no module %s" % (netlist, top))
    ports = {}
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);"
    for direction, high, low, names in re.findall(pattern, module.group(2), re.M):
        width = abs(int(high) - int(low)) + 1 if high else 0
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def declaration(name, width, kind):
    return "    %s %s%s;" % (kind, "[%d:0] " % (width - 1) if width else "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True, help="design.json: top, clocks and resets")
    parser.add_argument("--watch", nargs="+", required=True, help="outputs that must never be unknown")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=1000, help="cycles of the fastest clock after the resets")
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)
    top = design["top"]
    clocks = [(clock["port"], float(clock["period_ns"])) for clock in design["clocks"]]
    resets = [design["reset"]] + list(design.get("more_resets") or [])
    resets = [(reset["port"], 0 if reset["active"] == "low" else 1) for reset in resets if reset]
    ports = read_ports(arguments.netlist, top)

    for name in [clock for clock, _ in clocks] + [reset for reset, _ in resets]:
        if ports.get(name, ("",))[0] != "input":
            sys.exit("check_xprop: %s is not an input of %s" % (name, top))
    for name in arguments.watch:
        if ports.get(name, ("",))[0] != "output":
            sys.exit("check_xprop: %s is not an output of %s" % (name, top))

    # Both resets last long enough for every synchronizer, and the check starts as they are released.
    fastest = min(period for _, period in clocks)
    slowest = max(period for _, period in clocks)
    reset_ns = max(40 * fastest, 8 * slowest)
    run_ns = max(arguments.cycles * fastest, 40 * slowest)
    sample_clock = min(clocks, key=lambda clock: clock[1])[0]

    lines = ["`timescale 1ns/1ps", "module check_xprop_tb;", ""]
    for name, (direction, width) in ports.items():
        lines.append(declaration(name, width, "wire " if direction == "output" else "logic"))
    lines += ["", "    %s dut (%s);" % (top, ", ".join(".%s(%s)" % (name, name) for name in ports)), ""]
    lines += ["    bit released;", "    int unknown [%d];" % len(arguments.watch), ""]

    for clock, period in clocks:
        lines += ["    initial %s = 1'b0;" % clock, "    always #%.4f %s = ~%s;" % (period / 2, clock, clock)]
    lines += ["", "    initial begin"]
    clock_names = [clock for clock, _ in clocks]
    reset_levels = dict(resets)
    for name, (direction, width) in ports.items():
        if direction != "input" or name in clock_names:
            continue
        if name in reset_levels:
            lines.append("        %s = 1'b%d;" % (name, reset_levels[name]))
        else:
            lines.append("        %s = '0;" % name)
    lines.append("        #%.4f;" % reset_ns)
    for name, level in resets:
        lines.append("        %s = 1'b%d;" % (name, 1 - level))
    lines += ["        released = 1'b1;", "        #%.4f;" % run_ns, "        report();", "        $finish;", "    end", ""]

    lines += ["    always @(negedge %s) begin" % sample_clock, "        if (released) begin"]
    for index, name in enumerate(arguments.watch):
        lines += ["            if ($isunknown(%s)) begin" % name,
                  "                if (unknown[%d] == 0)" % index,
                  '                    $display("check_xprop: %s is %%b at %%0.3f ns", %s, $realtime);' % (name, name),
                  "                unknown[%d]++;" % index,
                  "            end"]
    lines += ["        end", "    end", ""]

    lines += ["    task automatic report();", "        int failed = 0;"]
    for index, name in enumerate(arguments.watch):
        lines += ['        $display("check_xprop: %-16s %%s, unknown in %%0d samples", unknown[%d] ? "FAILS" : "known", unknown[%d]);'
                  % (name, index, index),
                  "        if (unknown[%d] != 0) failed++;" % index]
    lines += ['        $display("check_xprop: %%0d of %d outputs unknown after the resets", failed);' % len(arguments.watch),
              '        if (failed != 0) $error("check_xprop: outputs are unknown after the resets");',
              "    endtask", "", "endmodule", ""]

    with open(arguments.out, "w") as tb:
        tb.write("\n".join(lines))
    print("check_xprop: %s, resets held %.1f ns, then %.1f ns watched at each falling edge of %s"
          % (top, reset_ns, run_ns, sample_clock))


if __name__ == "__main__":
    main()
