# Writes a copy of the slice netlist with one more register stage on its pool
# responses and dequeue events: gatesim_latency_extra_stage.py NETLIST COPY
import re
import sys

INPUTS = {"prd_rsp_valid": None, "prd_rsp_seg": 7, "prd_rsp_data": 256}
OUTPUTS = {"deq_valid": None, "deq_channel": 4}


def bits(name, width):
    return [name] if width is None else [f"{name}[{index}]" for index in range(width)]


def pattern(bit):
    follow = r"(?![\w$\[])" if "[" not in bit else ""
    return re.compile(r"(?<![\w$.\\])" + re.escape(bit) + follow)


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    start = text.index("module cbuf_slice")
    end = text.index("endmodule", start)
    header_end = text.index(";", start) + 1
    body = text[header_end:end].split("\n")

    renames = {}
    cells = []
    wires = []
    count = 0
    for ports, inward in ((INPUTS, True), (OUTPUTS, False)):
        for name, width in ports.items():
            for bit in bits(name, width):
                count += 1
                moved = f"gatesim_stage_{count}"
                inverted = f"gatesim_stage_{count}_n"
                wires += [moved, inverted]
                renames[bit] = moved
                # An input's loads move behind the stage, an output's driver ahead of it.
                first, last = (bit, moved) if inward else (moved, bit)
                cells.append(f" DFFHQNx1_ASAP7_75t_R gatesim_stage_flop_{count} (.CLK(clk), .D({first}), "
                             f".QN({inverted}));")
                cells.append(f" INVx1_ASAP7_75t_R gatesim_stage_inverter_{count} (.A({inverted}), .Y({last}));")

    patterns = [(pattern(bit), moved) for bit, moved in renames.items()]
    changed = 0
    for index, line in enumerate(body):
        if re.match(r"\s*(input|output|inout)\b", line):
            continue
        for expression, moved in patterns:
            line, hits = expression.subn(moved, line)
            changed += hits
        body[index] = line
    if changed < len(renames):
        sys.exit(f"only {changed} connections moved for {len(renames)} bits")

    declarations = [f" wire {wire};" for wire in wires]
    patched = text[:header_end] + "\n" + "\n".join(declarations + body + cells) + "\n" + text[end:]
    with open(target, "w") as handle:
        handle.write(patched)
    print(f"{count} bits delayed by one register, {changed} connections moved")


if __name__ == "__main__":
    main()
