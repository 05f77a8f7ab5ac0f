#!/usr/bin/env python3
import argparse
import json
import math
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PORT_PREFIXES = ("mem_", "axil_", "crd_")
INNER_NAME = {"mem_": "spill_", "axil_": "lite_", "crd_": "message_"}  # the column's side of a port
# The W channel's handshake, data and last pass the write skid buffer.
SKID_NAME = {name: "port_" + name[4:] for name in ("mem_wdata", "mem_wlast", "mem_wvalid", "mem_wready")}
DIE_EDGE = {"mem_": "west", "axil_": "west", "crd_": "east"}
SLICE = {"NW": "u_slice_nw", "NE": "u_slice_ne", "SW": "u_slice_sw", "SE": "u_slice_se"}
SLICE_OF_PORT = ["u_slice_nw", "u_slice_ne", "u_slice_sw", "u_slice_se"]    # fabric ports 0 to 3
POOL_BANK = "u_pool.g_bank[{}].u_bank.u_macro"
EAST_SLICES = ("u_slice_ne", "u_slice_se")

# Registers of the long buses as the bus plan places them: the instance name
# pattern of their flops, and the slice, pool bank or die half that must lie
# nearest to the flops' centre.
STATIONS = (
    [(f"pool read data, read-data register {bank}", rf"u_pool\.g_bank\[{bank}\]\.held_", ("bank", bank))
     for bank in range(2)]
    + [(f"pool read data, station {slice_name[-2:]}", rf"u_pool\.g_station\[{port}\]\.station_",
        ("slice", slice_name)) for port, slice_name in enumerate(SLICE_OF_PORT)]
    + [(f"overflow queue {slice_name[-2:]}", rf"u_pool\.g_overflow\[{port}\]\.",
        ("bank", None) if slice_name in EAST_SLICES else ("slice", slice_name))
       for port, slice_name in enumerate(SLICE_OF_PORT)]
    + [("refill queue", r"u_pool\.u_refill_queue\.", ("bank", None)),
       ("credit message register", r"u_credit\.(crd_|lane_|message_)", ("slice", "u_slice_ne")),
       ("memory port, spill engine", r"u_spill\.", ("half", "west")),
       ("AXI4-Lite handshake", r"u_lite\.", ("slice", "u_slice_sw"))])
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL")

# Routing layers of the plan. The top's signals end at M7 and cross a slice
# on M7 alone, and a slice's feedthroughs run straight across it on one M6
# track.
TOP_SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
OVER_SLICE_LAYER = "M7"
SLICE_SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
FEEDTHROUGH_LAYER = "M6"
FEEDTHROUGH_SHARE = 0.95    # the rest is pin access at the pins and the repeater
failures = 0


def report(passed, item, detail):
    global failures
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} {item:24s} {detail}")


def listing(items, count=4):
    items = list(items)
    return ", ".join(str(item) for item in items[:count]) + (" ..." if len(items) > count else "")


def bit_name(name, bit, widths):
    return f"{name}[{bit}]" if widths[name] > 1 else name


def port_prefix(name):
    return next(prefix for prefix in PORT_PREFIXES if name.startswith(prefix))


# RTL CONSTANTS
def evaluate(expression, constants):
    expression = expression.replace("$clog2", "clog2").replace("/", "//")
    return int(eval(expression, {"__builtins__": {}, "clog2": lambda v: math.ceil(math.log2(v))},
                    constants))


def read_constants(text, constants):
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        constants[name] = evaluate(expression, constants)


def declared_widths(text, constants):
    """Widths of the ports and of the signals with one packed range."""
    widths = {}
    pattern = r"^\s*(?:input\s+|output\s+)?logic\s+(?:\[([^\]]+):([^\]]+)\]\s*)?(\w+)\s*[,;]?\s*(?://.*)?$"
    for high, low, name in re.findall(pattern, text, re.M):
        widths[name] = evaluate(high, constants) - evaluate(low, constants) + 1 if high else 1
    ports = re.findall(r"^\s*(input|output)\s+logic\s+(?:\[[^\]]+\]\s*)?(\w+)", text, re.M)
    return widths, {name: direction for direction, name in ports}


def expand(term, widths, constants):
    """Bits of one side of an assignment, most significant first, as (name, bit)."""
    term = term.strip()
    if term.startswith("{"):
        return [bit for part in term[1:-1].split(",") for bit in expand(part, widths, constants)]
    if term == "'0":
        return None
    match = re.fullmatch(r"(\w+)(?:\[(.+?)(?:(\+:|:)(.+))?\])?", term)
    if match is None:
        raise ValueError(f"cannot read '{term}'")
    name, first, operator, second = match.groups()
    if first is None:
        low, high = 0, widths[name] - 1
    elif operator is None:
        low = high = evaluate(first, constants)
    elif operator == "+:":
        low = evaluate(first, constants)
        high = low + evaluate(second, constants) - 1
    else:
        high, low = evaluate(first, constants), evaluate(second, constants)
    return [(name, bit) for bit in range(high, low - 1, -1)]


def read_rtl():
    """Each feedthrough bit's signal on the column side (into the slice) and the port side."""
    constants = {}
    read_constants((ROOT / "rtl" / "cbuf_pkg.sv").read_text(), constants)
    text = (ROOT / "rtl" / "mastic_cbuf.sv").read_text()
    read_constants(text, constants)
    widths, directions = declared_widths(text, constants)
    into, out_of, ties = {}, {}, []
    vector = r"(nw|ne|sw|se)_(edge|col)_(in|out)"
    statement = r"^[ \t]*(?:assign[ \t]+)?([^=;/\n]+?)[ \t]*=[ \t]*([^=;\n]+);"
    for left, right in re.findall(statement, text, re.M):
        if not re.search(vector, left + right):
            continue
        bits_left = expand(left, widths, constants)
        bits_right = expand(right, widths, constants)
        if bits_right is None:
            ties += [(name.replace("_in", ""), bit) for name, bit in bits_left]
            continue
        if len(bits_left) != len(bits_right):
            raise ValueError(f"widths differ in '{left} = {right}'")
        for left_bit, right_bit in zip(bits_left, bits_right):
            (vector_name, bit), signal = (left_bit, right_bit) if re.fullmatch(vector, left_bit[0]) \
                else (right_bit, left_bit)
            side = into if vector_name.endswith("_in") else out_of
            side.setdefault((vector_name.rsplit("_", 1)[0], bit), []).append(signal)
    return constants, widths, directions, into, out_of, ties


# BUS PLAN TABLE
def read_tables(text):
    """The rows of every list-table, under the heading above each."""
    tables = []
    heading = ""
    lines = text.splitlines()
    for number, line in enumerate(lines):
        if number + 1 < len(lines) and re.fullmatch(r"[~\-=]{3,}", lines[number + 1]) and line.strip():
            heading = line.strip()
        elif line.startswith(".. list-table::"):
            tables.append((heading, []))
        elif tables and re.match(r"\s*\* - ", line):
            tables[-1][1].append([line.split("* - ", 1)[1].strip()])
        elif tables and re.match(r"\s+- ", line) and tables[-1][1]:
            tables[-1][1][-1].append(line.split("- ", 1)[1].strip())
        elif tables and tables[-1][1] and line.startswith("       ") and line.strip():
            tables[-1][1][-1][-1] += " " + line.strip()
    return tables


def read_plan(path, widths, directions):
    """Each port bit's place as {(name, bit): [(group, bit), ...]}, group sizes in the summary, problems."""
    places, summary, problems, rows = {}, {}, [], 0
    for heading, table in read_tables(path.read_text()):
        if table and table[0] == ["group", "used", "width", "spare"]:
            for group, used, width, spare in table[1:]:
                slice_name, kind = re.fullmatch(r"(\w\w) ``ft_(edge|col)``", group).groups()
                summary[(slice_name.lower() + "_" + kind)] = (int(used), int(width), int(spare))
            continue
        match = re.match(r"(NW|NE|SW|SE), (inner edge to die edge|die edge to inner edge)?", heading)
        if not match or not table or table[0] != ["bits", "signal", "width"]:
            continue
        default = "edge" if match.group(2) != "die edge to inner edge" else "col"
        for bits, signal, width in table[1:]:
            rows += 1
            cell = re.fullmatch(r"(\d+)(?: to (\d+))?(?: \(``ft_(edge|col)``\))?", bits)
            name = re.fullmatch(r"``(\w+)(?:\[(\d+):(\d+)\])?``", signal)
            if cell is None or name is None or not width.isdigit():
                problems.append(f"unread row '{bits} | {signal} | {width}' under {heading}")
                continue
            high = int(cell.group(1))
            low = int(cell.group(2)) if cell.group(2) else high
            group = match.group(1).lower() + "_" + (cell.group(3) or default)
            port = name.group(1)
            if port not in directions or not port.startswith(PORT_PREFIXES):
                problems.append(f"{port} is not a memory, AXI4-Lite or credit port of the top")
                continue
            signal_high = int(name.group(2)) if name.group(2) else widths[port] - 1
            signal_low = int(name.group(3)) if name.group(3) else 0
            if not high - low + 1 == signal_high - signal_low + 1 == int(width):
                problems.append(f"{signal} at bits {bits} is not {width} bits wide")
                continue
            for offset in range(int(width)):
                places.setdefault((port, signal_low + offset), []).append((group, low + offset))
    return places, summary, problems, rows


# STEP 2: THE PLACED DESIGN
# Runs under openroad -python. Each port bit must reach its slice's outer
# feedthrough pin through buffers only, that pin must be on the slice's outer
# edge and its twin on the inner edge, and the port must be on its die edge
# beside the slice. Each station group must stand where the bus plan puts it.
def check_placed(expected_path, database_path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()

    def side(box, outline):
        distances = {"west": box.xMin() - outline.xMin(), "east": outline.xMax() - box.xMax(),
                     "south": box.yMin() - outline.yMin(), "north": outline.yMax() - box.yMax()}
        return min(distances, key=distances.get)

    def reached_slice_pin(net, depth=0):
        for iterm in net.getITerms() if net else []:
            master = iterm.getInst().getMaster()
            if master.isBlock():
                return iterm
            if depth < 8 and master.getName().startswith(("BUF", "HB")):
                other = "A" if iterm.getMTerm().getName() == "Y" else "Y"
                found = reached_slice_pin(iterm.getInst().findITerm(other).getNet(), depth + 1)
                if found:
                    return found
        return None

    def tied(net):
        return any(iterm.getInst().getMaster().getName().startswith("TIE") and iterm.isOutputSignal()
                   for iterm in net.getITerms())

    wrong = []
    constants = []
    expected = json.loads(Path(expected_path).read_text())
    for port, slice_name, outer, inner, die_edge in expected:
        bterm = block.findBTerm(port)
        inst = block.findInst(slice_name)
        if bterm is None or inst is None or not bterm.getBPins():
            wrong.append(f"{port} or {slice_name} missing or unplaced")
            continue
        # Constant outputs are tied beside their port, and their lanes are left open.
        if bterm.getIoType() == "OUTPUT" and tied(bterm.getNet()):
            constants.append(port)
            if side(bterm.getBPins()[0].getBBox(), die) != die_edge:
                wrong.append(f"{port} on the {side(bterm.getBPins()[0].getBBox(), die)} edge")
            continue
        iterm = reached_slice_pin(bterm.getNet())
        twin = inst.findITerm(inner)
        outline = inst.getBBox()
        pin = bterm.getBPins()[0].getBBox()
        opposite = {"west": "east", "east": "west"}[die_edge]
        if iterm is None or iterm.getInst().getName() != slice_name or iterm.getMTerm().getName() != outer:
            found = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" if iterm else "no slice pin"
            wrong.append(f"{port} reaches {found}")
        elif side(iterm.getBBox(), outline) != die_edge:
            wrong.append(f"{slice_name}/{outer} on the {side(iterm.getBBox(), outline)} edge")
        elif twin is None or side(twin.getBBox(), outline) != opposite:
            wrong.append(f"{slice_name}/{inner} not on the {opposite} edge")
        elif side(pin, die) != die_edge or not outline.yMin() <= pin.yMin() <= outline.yMax():
            height = pin.yMin() / block.getDbUnitsPerMicron()
            wrong.append(f"{port} on the {side(pin, die)} edge at y {height:.2f} um")
    report(bool(expected) and not wrong, "placed-pins",
           f"{len(expected) - len(wrong) - len(constants)} of {len(expected) - len(constants)} port bits "
           f"through the planned slice pins, {len(constants)} constant bits tied at their ports, "
           f"in {Path(database_path).name}" + (f": {listing(wrong)}" if wrong else ""))
    check_stations(block, die)
    return 1 if failures else 0


def distance(box, x, y):
    dx = max(box.xMin() - x, 0, x - box.xMax())
    dy = max(box.yMin() - y, 0, y - box.yMax())
    return math.hypot(dx, dy)


def check_stations(block, die):
    to_um = 1.0 / block.getDbUnitsPerMicron()
    instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
    slices = {name: instances.get(name) for name in SLICE_OF_PORT}
    banks = {bank: instances.get(POOL_BANK.format(bank)) for bank in range(2)}
    if None in slices.values() or None in banks.values():
        report(False, "stations", "a slice or a pool bank is missing from the top database")
        return
    slice_outlines = {name: inst.getBBox() for name, inst in slices.items()}
    bank_outlines = {bank: inst.getBBox() for bank, inst in banks.items()}
    flops = [(name, inst) for name, inst in instances.items() if inst.getMaster().getName().startswith(SEQUENTIAL)]
    for label, pattern, (kind, target) in STATIONS:
        members = [inst for name, inst in flops if re.match(pattern, name)]
        if not members or not all(inst.isPlaced() for inst in members):
            report(False, "station", f"{label}: {len(members)} flops, or some not placed")
            continue
        boxes = [inst.getBBox() for inst in members]
        x = sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes)
        y = sum((box.yMin() + box.yMax()) / 2 for box in boxes) / len(boxes)
        if kind == "half":
            middle = (die.xMin() + die.xMax()) / 2
            side = "west" if x < middle else "east"
            report(side == target, "station", f"{label}: {len(members)} flops, centre "
                   f"{(x - middle) * to_um:+.1f} um from the die's middle (plan: {target} side)")
            continue

        # A queue beside the banks must be nearer to a bank than to any slice.
        if kind == "bank":
            candidates = {POOL_BANK.format(bank): box for bank, box in bank_outlines.items()}
            wanted = POOL_BANK.format(target) if target is not None else "a pool bank"
            if target is None:
                candidates.update(slice_outlines)
        else:
            candidates = dict(slice_outlines)
            wanted = target
        nearest = min(candidates, key=lambda key: distance(candidates[key], x, y))
        passed = nearest.startswith("u_pool.") if target is None and kind == "bank" else nearest == wanted
        report(passed, "station", f"{label}: {len(members)} flops, centre "
               f"{distance(candidates[nearest], x, y) * to_um:.1f} um from {nearest} (plan: {wanted})")


# LAYERS OF THE ROUTED LEVELS
# Runs under openroad -python on the routed top and slice.
def wire_shapes(net):
    """The net's routed wire segments as (layer name, box), without vias."""
    import odb
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            if not segment.shape.isVia():
                shapes.append((segment.shape.getTechLayer().getName(), segment.shape.getBox()))
    return shapes


def load_block(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock() if database.getChip() is not None else None


def overlap(first, second):
    return (first.xMax() >= second.xMin() and first.xMin() <= second.xMax()
            and first.yMax() >= second.yMin() and first.yMin() <= second.yMax())


def inside_depth(box, outline):
    """How far a shape reaches into an outline, zero or less when it stays out."""
    return min(box.xMax() - outline.xMin(), outline.xMax() - box.xMin(),
               box.yMax() - outline.yMin(), outline.yMax() - box.yMin())


def blocked_area(inst):
    """The box of a slice's routing obstructions in the top, which leaves out
    the thin strip along one edge that its abstract keeps open."""
    import odb
    master = inst.getMaster()
    boxes = [box for box in master.getObstructions()
             if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING"]
    if not boxes:
        return inst.getBBox()
    low_x, low_y = min(box.xMin() for box in boxes), min(box.yMin() for box in boxes)
    high_x, high_y = max(box.xMax() for box in boxes), max(box.yMax() for box in boxes)
    width, height = master.getWidth(), master.getHeight()
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        low_x, high_x = width - high_x, width - low_x
    if orient in ("MX", "R180"):
        low_y, high_y = height - high_y, height - low_y
    if orient not in ("R0", "MY", "MX", "R180"):
        raise ValueError(f"{inst.getName()} in orientation {orient}")
    outline = inst.getBBox()
    return odb.Rect(outline.xMin() + low_x, outline.yMin() + low_y, outline.xMin() + high_x, outline.yMin() + high_y)


def routed(block):
    return block is not None and any(net.getWire() is not None for net in block.getNets()
                                     if net.getSigType() == "SIGNAL")


def check_layers(top_path, slice_path):
    # SLICE
    block = load_block(slice_path)
    if not routed(block):
        report(False, "slice-layers", f"not run, {slice_path} holds no routed signal net")
    else:
        extra = sorted({name for net in block.getNets() if net.getSigType() == "SIGNAL"
                        for name, _ in wire_shapes(net) if name not in SLICE_SIGNAL_LAYERS})
        report(not extra, "slice-layers", f"signal wires of {Path(slice_path).name} on "
               f"{SLICE_SIGNAL_LAYERS[0]} to {SLICE_SIGNAL_LAYERS[-1]}" + (f", also on {', '.join(extra)}" if extra else ""))

        # Each feedthrough from its input pin through its repeaters to its output pin
        off_layer, lowest, bits = [], 1.0, 0
        for bterm in block.getBTerms():
            if not re.fullmatch(r"ft_(edge|col)_i\[\d+\]", bterm.getName()):
                continue
            bits += 1
            lengths = {}
            net, steps = bterm.getNet(), 0
            while net is not None and steps < 8:
                for name, box in wire_shapes(net):
                    lengths[name] = lengths.get(name, 0) + max(box.dx(), box.dy())
                following = None
                for iterm in net.getITerms():
                    if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
                        following = iterm.getInst().findITerm("Y").getNet()
                net, steps = following, steps + 1
            total = sum(lengths.values())
            share = lengths.get(FEEDTHROUGH_LAYER, 0) / total if total else 0.0
            lowest = min(lowest, share)
            if share < FEEDTHROUGH_SHARE:
                off_layer.append((share, f"{bterm.getName()} ({100 * share:.0f}% on {FEEDTHROUGH_LAYER})"))
        report(bits > 0 and not off_layer, "feedthrough-layer",
               f"{bits - len(off_layer)} of {bits} feedthroughs with at least {100 * FEEDTHROUGH_SHARE:.0f}% "
               f"of their length on {FEEDTHROUGH_LAYER}, lowest {100 * lowest:.0f}%"
               + (f": {listing(name for _, name in sorted(off_layer))}" if off_layer else ""))

    # TOP
    block = load_block(top_path)
    if not routed(block):
        report(False, "top-layers", f"not run, {top_path} holds no routed signal net")
        return 1
    to_um = 1.0 / block.getDbUnitsPerMicron()
    slices = [inst for inst in block.getInsts() if inst.getName() in SLICE_OF_PORT]
    outlines = [blocked_area(inst) for inst in slices]
    pins = [iterm.getBBox() for inst in slices for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL"]
    extra, over = set(), set()
    over_length = 0
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        for name, box in wire_shapes(net):
            if name not in TOP_SIGNAL_LAYERS:
                extra.add(name)
            if not any(inside_depth(box, outline) > 0 for outline in outlines):
                continue
            if name == OVER_SLICE_LAYER:
                over_length += max(box.dx(), box.dy())
            # Pin access at a slice's edge is not a crossing.
            elif not any(overlap(box, pin) for pin in pins):
                over.add(f"{net.getName()} on {name}")
    report(not extra, "top-layers", f"signal wires of {Path(top_path).name} on {TOP_SIGNAL_LAYERS[0]} to "
           f"{TOP_SIGNAL_LAYERS[-1]}" + (f", also on {', '.join(sorted(extra))}" if extra else ""))
    report(len(outlines) == 4 and not over, "over-slices",
           f"{over_length * to_um:.0f} um of top wiring over the four slices on {OVER_SLICE_LAYER}"
           + (f", {len(over)} shapes on other layers: {listing(sorted(over))}" if over else ""))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", default=str(ROOT / "doc" / "bus_plan.rst"))
    parser.add_argument("--odb", default="")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "bus_plan"))
    parser.add_argument("--routed-top", default="")
    parser.add_argument("--routed-slice", default="")
    parser.add_argument("--placed", nargs=2, metavar=("EXPECTED", "ODB"))
    parser.add_argument("--layers", nargs=2, metavar=("TOP_ODB", "SLICE_ODB"))
    args = parser.parse_args()
    if args.placed:
        return check_placed(*args.placed)
    if args.layers:
        return check_layers(*args.layers)

    # STEP 1: THE TABLE AGAINST THE RTL
    try:
        constants, widths, directions, into, out_of, ties = read_rtl()
        places, summary, problems, rows = read_plan(Path(args.plan), widths, directions)
    except (OSError, ValueError, KeyError, AttributeError, SyntaxError) as error:
        report(False, "bus-plan", f"not read: {error!r}")
        return 1
    report(not problems and rows > 0, "table", f"{rows} rows read from {Path(args.plan).name}"
           + (f": {listing(problems)}" if problems else ""))

    sizes = {"edge": constants["FT_EDGE_W"], "col": constants["FT_COL_W"]}
    groups = sorted({group for spots in places.values() for group, _ in spots} | set(summary))
    for group in groups:
        bits = [bit for spots in places.values() for name, bit in spots if name == group]
        width = sizes[group.split("_")[1]]
        twice = sorted({bit for bit in bits if bits.count(bit) > 1})
        outside = sorted(bit for bit in bits if bit >= width)
        expected = (len(bits), width, width - len(bits))
        report(not twice and not outside and summary.get(group) == expected, group.replace("_", "-"),
               f"{len(bits)} of {width} bits, summary {summary.get(group)}"
               + (f", twice: {listing(twice)}" if twice else "")
               + (f", beyond the group: {listing(outside)}" if outside else ""))

    port_bits = [(name, bit) for name, direction in directions.items() if name.startswith(PORT_PREFIXES)
                 for bit in range(widths[name])]
    missing = [key for key in port_bits if key not in places]
    repeated = [key for key in port_bits if len(places.get(key, [])) > 1]
    crossed = [key for key in port_bits if key in places and
               any(group.endswith("_edge") != (directions[key[0]] == "output") for group, _ in places[key])]
    report(not missing and not repeated and not crossed, "port-bits",
           f"{len(port_bits) - len(missing) - len(repeated) - len(crossed)} of {len(port_bits)} bits of "
           f"mem_*, axil_* and crd_* once, outputs toward the edge and inputs toward the column"
           + (f", missing: {listing(missing)}" if missing else "")
           + (f", twice: {listing(repeated)}" if repeated else "")
           + (f", wrong way: {listing(crossed)}" if crossed else ""))

    # A port bit is on the die-edge side of its group, and the column's twin
    # of the port on the other side, with the same bit. The column may leave
    # an input unread.
    differ, unread = [], set()
    for (name, bit), spots in sorted(places.items()):
        for group_bit in spots:
            inner = (SKID_NAME.get(name, INNER_NAME[port_prefix(name)] + name.split("_", 1)[1]), bit)
            output = directions[name] == "output"
            port_side, column_side = (out_of, into) if output else (into, out_of)
            if not output and group_bit not in column_side:
                unread.add(name)
            elif column_side.get(group_bit) != [inner]:
                differ.append(f"{bit_name(name, bit, widths)} at {group_bit[0]}[{group_bit[1]}]")
                continue
            if port_side.get(group_bit) != [(name, bit)]:
                differ.append(f"{bit_name(name, bit, widths)} at {group_bit[0]}[{group_bit[1]}]")
    report(bool(places) and not differ, "rtl-assignment",
           f"{len(places) - len(differ)} of {len(places)} bits as in the top's feedthrough assignment"
           + (f", not read in the column: {listing(sorted(unread))}" if unread else "")
           + (f", differ: {listing(differ)}" if differ else ""))

    loose = []
    for group in sorted({group for group, _ in list(into) + ties}):
        width = sizes[group.split("_")[1]]
        for bit in range(width):
            drivers = len(into.get((group, bit), [])) + ties.count((group, bit))
            if drivers != 1:
                loose.append(f"{group}_in[{bit}] driven {drivers} times")
    report(bool(into) and not loose, "rtl-inputs", "every feedthrough input bit of the top driven once, "
           "by a signal or a tie to 0" + (f": {listing(loose)}" if loose else ""))

    # STEP 2: THE PLACED DESIGN
    if not args.odb or not Path(args.odb).is_file():
        report(False, "placed-pins", f"not run, the top database {args.odb or '(none given)'} is missing")
        return 1
    expected = []
    for (name, bit), spots in sorted(places.items()):
        for group, group_bit in spots:
            slice_name, kind = group.split("_")
            outer, inner = ("ft_edge_o", "ft_edge_i") if kind == "edge" else ("ft_col_i", "ft_col_o")
            expected.append((bit_name(name, bit, widths), SLICE[slice_name.upper()],
                             f"{outer}[{group_bit}]", f"{inner}[{group_bit}]", DIE_EDGE[port_prefix(name)]))
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "expected_pins.json").write_text(json.dumps(expected))
    status = run_openroad("placed-pins", ["--placed", str(work / "expected_pins.json"), args.odb])

    # STEP 3: LAYERS OF THE ROUTED LEVELS
    missing = [path for path in (args.routed_top, args.routed_slice) if not path or not Path(path).is_file()]
    if missing:
        report(False, "layers", f"not run, the routed database {missing[0] or '(none given)'} is missing")
        return 1
    status |= run_openroad("layers", ["--layers", args.routed_top, args.routed_slice])
    return 1 if failures or status else 0


def run_openroad(item, arguments):
    """One database step under openroad, whose verdict lines are printed here."""
    result = subprocess.run(["openroad", "-python", "-exit", "-no_init", "-no_splash", __file__, *arguments],
                            capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if re.match(r"(PASS|FAIL) ", line)]
    print("\n".join(lines))
    # A step that fails its items exits with 1 as well, so a crash shows by its traceback.
    if not lines or result.returncode not in (0, 1) or "Traceback" in result.stderr:
        report(False, item, f"openroad stopped with {result.returncode}: {result.stderr.strip()[-200:]}")
    return 1 if result.returncode or not lines or any(line.startswith("FAIL") for line in lines) else 0


sys.exit(main())
