#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist   # noqa: E402
import simulate  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
OTHER_STATE = re.compile(r"^(DFF|DHL|DLL)")


# CHAIN TRACE
def scan_targets(flat, net, port_of):
    """Scan inputs and scan_out ports behind a net, through buffers and inverters."""
    found = []
    seen = set()
    pending = [(flat.find(net), 0)]
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in port_of:
            found.append(("port", port_of[net], inversions))
        for index, pin in flat.loads.get(net, []):
            path, cell, pins = flat.cells[index]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", index, inversions))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                output = next((p for p in pins if flat.directions[cell][p] == "output"), None)
                if output is not None:
                    step = 1 if INVERTER.match(cell) else 0
                    pending.append((flat.find(pins[output]), inversions + step))
    return found


def clock_root(flat, net, roots):
    """Top-level port behind a clock pin, through the tree's buffers, inverters and gates."""
    path = []
    net = flat.find(net)
    while net not in roots:
        path.append(net)
        drivers = flat.drivers.get(net, [])
        if not drivers:
            roots[net] = net if "/" not in net else None
            break
        cell, pins = flat.cells[drivers[0][0]][1:]
        source = pins.get("CLK") if cell.startswith("ICG") else pins.get("A")
        if source is None or not (BUFFER.match(cell) or INVERTER.match(cell) or cell.startswith("ICG")):
            roots[net] = None
            break
        net = flat.find(source)
    root = roots[net]
    for step in path:
        roots[step] = root
    return root


def trace_chains(flat, width):
    port_of = {}
    for bit in range(width):
        port_of[flat.find(f"scan_out[{bit}]")] = bit
    chains = []
    owner = {}
    roots = {}
    for chain in range(width):
        record = {"chain": chain, "length": 0, "inverters": 0, "end": None, "error": None, "clocks": set()}
        last = None
        net = f"scan_in[{chain}]"
        while True:
            targets = scan_targets(flat, net, port_of)
            if len(targets) != 1:
                where = flat.cells[last][0] if last is not None else f"scan_in[{chain}]"
                record["error"] = (f"{'no' if not targets else len(targets)} scan successors after {where}")
                break
            kind, target, inversions = targets[0]
            record["inverters"] += inversions
            if kind == "port":
                record["end"] = target
                if target != chain:
                    record["error"] = f"ends at scan_out[{target}]"
                break
            if target in owner:
                record["error"] = f"{flat.cells[target][0]} is already on chain {owner[target]}"
                break
            owner[target] = chain
            last = target
            record["length"] += 1
            record["clocks"].add(clock_root(flat, flat.cells[target][2].get("CLK", "1'bx"), roots))
            net = flat.cells[target][2].get("QN") or flat.cells[target][2].get("Q")
            if net is None:
                record["error"] = f"{flat.cells[target][0]} drives nothing"
                break
        if record["error"] is None and len(record["clocks"]) > 1:
            record["error"] = "flops of more than one clock"
        chains.append(record)
    return chains, owner


# HARNESS
def harness(module, width, cycles, clocks):
    lines = ["`timescale 1ns/1ps", "module gatesim_scan_tb;", ""]
    lines.append(f"  localparam int CHAINS = {width};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines += ["", "  logic clock = 0;", "  logic [CHAINS-1:0] scan_in = '0;", "  wire [CHAINS-1:0] scan_out;",
              "  logic [CHAINS-1:0] pattern [CYCLES];", "  logic [CHAINS-1:0] captured [CYCLES];", ""]
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {c}" for c in connections))
    lines.append("  );")
    lines += """
  // Every clock toggles at the shift rate of 100 MHz. Inputs change at the
  // falling edge and outputs are read 1 ns before the rising edge.
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int t = 0; t < CYCLES; t++)
      for (int c = 0; c < CHAINS; c++)
        pattern[t][c] = 1'($urandom_range(1));
    #1;
    for (int t = 0; t < CYCLES; t++) begin
      scan_in = pattern[t];
      #4;
      captured[t] = scan_out;
      #1 clock = 1;
      #5 clock = 0;
    end
    for (int c = 0; c < CHAINS; c++) begin
      $write("IN %0d ", c);
      for (int t = 0; t < CYCLES; t++)
        $write("%0b", pattern[t][c]);
      $write("\\nOUT %0d ", c);
      for (int t = 0; t < CYCLES; t++)
        $write("%0b", captured[t][c]);
      $write("\\n");
    end
    $display("SCAN DONE seed %0d cycles %0d", seed, CYCLES);
    $finish;
  end

endmodule""".splitlines()
    return "\n".join(lines) + "\n"


# JUDGEMENT
def measured_lag(pattern, captured, margin):
    """Lags at which the output repeats the input, for at least margin cycles."""
    found = []
    total = len(pattern)
    inverse = "".join("1" if bit == "0" else "0" for bit in pattern)
    for lag in range(total - margin + 1):
        window = captured[lag:]
        if window == pattern[:total - lag]:
            found.append((lag, 0))
        if window == inverse[:total - lag]:
            found.append((lag, 1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--chain-clock", action="append", default=[], help="expected clock of each chain, in order")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=64)
    args = parser.parse_args()

    started = time.time()
    failures = []
    for path in args.netlist + args.model:
        if not os.path.isfile(path):
            print(f"FAIL missing file {path}")
            return 1
    os.makedirs(args.work, exist_ok=True)

    print(f"scan shift of {args.top}: netlist {' '.join(args.netlist)}")
    try:
        modules = netlist.read(args.netlist)
        flat = netlist.Flat(modules, args.top, netlist.cell_directions(args.model))
    except netlist.NetlistError as error:
        print(f"FAIL netlist: {error}")
        return 1
    top = modules[args.top]
    if "scan_in" not in top.width or "scan_out" not in top.width:
        print("FAIL netlist: no scan_in or scan_out bus")
        return 1
    width = len(top.bits("scan_in"))
    for clock in args.clock:
        if top.direction.get(clock) != "input":
            print(f"FAIL netlist: no clock input {clock}")
            return 1

    # FLOPS
    scan_flops = [index for index, cell in enumerate(flat.cells) if SCAN_FLOP.match(cell[1])]
    others = [cell for cell in flat.cells if OTHER_STATE.match(cell[1])]
    chains, owner = trace_chains(flat, width)
    if args.chain_clock and len(args.chain_clock) != width:
        print(f"FAIL {len(args.chain_clock)} chain clocks given for {width} chains")
        return 1
    for record, clock in zip(chains, args.chain_clock):
        if record["error"] is None and record["clocks"] != {clock}:
            record["error"] = f"expected on {clock}"
    longest = max(record["length"] for record in chains)
    cycles = 2 * longest + args.margin
    print(f"cells {len(flat.cells)}, scan flops {len(scan_flops)}, other flops and latches {len(others)}, "
          f"chains {width}, shift cycles {cycles}, seed {args.seed}")

    # SIMULATION
    source = os.path.join(args.work, "gatesim_scan_tb.sv")
    with open(source, "w") as handle:
        handle.write(harness(top, width, cycles, set(args.clock)))
    build = simulate.build(args.work, "gatesim_scan_tb", [source] + args.netlist + args.model)
    print(f"build {build['seconds']:.0f} s, peak memory {build['peak_gb']:.1f} GB, log {build['log']}")
    if not build["ok"]:
        print(f"FAIL Verilator build, see {build['log']}")
        return 1
    run = simulate.run(args.work, "gatesim_scan_tb", [f"+seed={args.seed}"], args.seed)
    print(f"run {run['seconds']:.0f} s, log {run['log']}")
    streams = {}
    for line in run["output"].splitlines():
        match = re.fullmatch(r"(IN|OUT) (\d+) ([01]+)", line.strip())
        if match:
            streams[(match.group(1), int(match.group(2)))] = match.group(3)
    done = re.search(rf"^SCAN DONE seed {args.seed} cycles {cycles}$", run["output"], flags=re.M)
    if not run["ok"] or not done or len(streams) != 2 * width:
        print(f"FAIL simulation did not finish or its output was not read, see {run['log']}")
        return 1

    # REPORT
    print("expected and measured: cycles until a chain's output repeats its input, i when inverted")
    print(f"{'chain':<13}{'clock':<10}{'flops':>6}{'inverts':>9}{'expected':>10}{'measured':>10}  result")
    for record in chains:
        chain = record["chain"]
        pattern = streams[("IN", chain)]
        captured = streams[("OUT", chain)]
        lags = measured_lag(pattern, captured, args.margin)
        inverting = (record["length"] + record["inverters"]) % 2
        measured = ",".join(f"{lag}{'i' if invert else ''}" for lag, invert in lags) or "none"
        expected = f"{record['length']}{'i' if inverting else ''}"
        good = record["error"] is None and lags == [(record["length"], inverting)]
        if not good:
            failures.append(f"chain {chain}")
        note = "" if record["error"] is None else f" ({record['error']})"
        clocks = ",".join(sorted(str(clock) for clock in record["clocks"])) or "-"
        print(f"scan_in[{chain}]".ljust(13) + f"{clocks:<10}{record['length']:>6}{'yes' if inverting else 'no':>9}"
              f"{expected:>10}{measured:>10}  {'PASS' if good else 'FAIL'}{note}")

    total = sum(record["length"] for record in chains)
    missing = len(scan_flops) - len(owner)
    count_good = total == len(scan_flops) and missing == 0 and not others
    print(f"scan flops {len(scan_flops)}, on chains {total}, on no chain {missing}, "
          f"flops without scan {len(others)}: {'PASS' if count_good else 'FAIL'}")
    if not count_good:
        failures.append("flop count")
        unchained = [flat.cells[index][0] for index in scan_flops if index not in owner][:5]
        if unchained:
            print("  off every chain, e.g. " + ", ".join(unchained))
    print(f"took {time.time() - started:.0f} s")
    if failures:
        print(f"SCAN FAIL: {', '.join(failures)}")
        return 1
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
