#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulate  # noqa: E402

HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "latency_tb.sv")
TOP = "gatesim_latency_tb"
CREDIT_CYCLES = 3        # dequeue to message with crd_ready high
CREDIT_BOUND = 7
POOL_BOUND = 9


def simulate_level(name, work, sources, seed):
    for path in sources:
        if not os.path.isfile(path):
            print(f"FAIL missing file {path}")
            return None
    build = simulate.build(work, TOP, sources)
    print(f"{name}: build {build['seconds']:.0f} s, peak memory {build['peak_gb']:.1f} GB, log {build['log']}")
    if not build["ok"]:
        print(f"FAIL {name}: Verilator build, see {build['log']}")
        return None
    run = simulate.run(work, TOP, [f"+seed={seed}"], seed)
    output = run["output"]
    done = re.search(r"^LATENCY DONE cycles (\d+) errors (\d+) seed (\d+)$", output, flags=re.M)
    print(f"{name}: run {run['seconds']:.0f} s, {done.group(1) if done else '?'} cycles, seed {seed}, log {run['log']}")
    for line in output.splitlines():
        if line.startswith("ERROR"):
            print(f"  {line}")
    if not run["ok"] or not done or int(done.group(2)) != 0:
        print(f"FAIL {name}: the run did not finish cleanly, see {run['log']}")
        return None

    figures = {}
    for match in re.finditer(r"^FIGURE pool_lat_max (\w+) (\d+)$", output, flags=re.M):
        figures[f"POOL_LAT_MAX after {match.group(1).replace('_', ' ')}"] = (int(match.group(2)),) * 2
    for kind in ("credit", "pool_pins"):
        for match in re.finditer(rf"^FIGURE {kind} slice (\d) count (\d+) min (\d+) max (\d+)$", output, flags=re.M):
            slice_number, count, low, high = map(int, match.groups())
            label = "credit" if kind == "credit" else "pool read at pins"
            if count:
                figures[f"{label}, slice {slice_number} ({count})"] = (low, high)
    if len(figures) < 10:
        print(f"FAIL {name}: figures missing from {run['log']}")
        return None
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="top netlist, then the slice's")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    with open(args.design) as handle:
        rtl = json.load(handle)["files"]
    package = [path for path in rtl if path.endswith("_pkg.sv")]
    print(f"latency of mastic_cbuf: netlist {' '.join(args.netlist)}, reference RTL from {args.design}")

    reference = simulate_level("RTL", os.path.join(args.work, "rtl"), rtl + args.model + [HARNESS], args.seed)
    if reference is None:
        return 1
    netlist = simulate_level("netlist", os.path.join(args.work, "netlist"),
                             package + args.netlist + args.model + [HARNESS], args.seed)
    if netlist is None:
        return 1

    # REPORT
    failures = []
    print(f"credit: cycles from dequeue to message with crd_ready high, the specification's {CREDIT_CYCLES} "
          f"(bound {CREDIT_BOUND})")
    print(f"pool read: cycles from request offered to response loaded, bound {POOL_BOUND}")
    print(f"{'figure':<40}{'netlist':>9}{'RTL':>7}{'limit':>7}  result")
    for label in list(reference) + [label for label in netlist if label not in reference]:
        measured = netlist.get(label)
        expected = reference.get(label)
        if label.startswith("credit"):
            bound = f"{CREDIT_CYCLES}"
            within = measured is not None and measured == (CREDIT_CYCLES, CREDIT_CYCLES)
        else:
            bound = f"{POOL_BOUND}"
            within = measured is not None and measured[1] <= POOL_BOUND
        good = within and measured == expected
        if not good:
            failures.append(label)

        def shown(pair):
            if pair is None:
                return "none"
            return f"{pair[0]}" if pair[0] == pair[1] else f"{pair[0]}-{pair[1]}"

        print(f"{label:<40}{shown(measured):>9}{shown(expected):>7}{bound:>7}  {'PASS' if good else 'FAIL'}")
    print(f"took {time.time() - started:.0f} s")
    if failures:
        print(f"LATENCY FAIL: {', '.join(failures)}")
        return 1
    print("LATENCY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
