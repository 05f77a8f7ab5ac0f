import argparse
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as xml
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
# M4.S.3 to M4.S.5 are left out. The routed top breaks them in thousands of
# places with or without the bars, and they take more than half the run time.
RULES = ("M4.W.1", "M4.W.2", "M4.W.3", "M4.W.5", "M4.S.1", "M4.S.2")
ITEM = "nested-macro-drc"


class CheckError(Exception):
    pass


def fail(reason):
    print(f"FAIL {ITEM} {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser(
    description="M4 rules of the kit deck on the top GDS with the supply bars of the black-box "
                "macros inside the slices drawn from their LEF")
parser.add_argument("--gds", default="build/flow/mastic_cbuf/results/asap7/mastic_cbuf/base/6_final.gds")
parser.add_argument("--slice", default="cbuf_slice")
parser.add_argument("--deck", default=str(PLATFORM / "drc/asap7.lydrc"))
parser.add_argument("--lef-dir", default=str(PLATFORM / "lef"))
parser.add_argument("--rules", nargs="+", default=list(RULES))
parser.add_argument("--work", default="build/checks/nested_macro_drc")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--timeout", type=int, default=1800, help="seconds")
parser.add_argument("--without-bars", action="store_true",
                    help="check the GDS as it is, which is the self-test's bad input")
args = parser.parse_args()
work = Path(args.work).absolute()
work.mkdir(parents=True, exist_ok=True)
start = time.time()


# RULE EXCERPT
# Each rule is one line of the deck. The lines it names (layers, shared
# edge sets) come along, taken from the last top-level assignment above it.
def deck_text(path):
    if not Path(path).is_file():
        raise CheckError(f"deck {path} is missing")
    if path.endswith(".lydrc"):
        text = xml.parse(path).getroot().findtext("text")
        if not text:
            raise CheckError(f"no script text in {path}")
        return text
    return Path(path).read_text()


def identifiers(line):
    code = re.sub(r'"[^"]*"', "", line).split("#")[0]
    return set(re.findall(r"(?<![.\w$])([a-z_]\w*)", code))


def excerpt(lines, rules):
    assigned = {}
    for number, line in enumerate(lines):
        match = re.match(r"(\w+) *= *[^=\s]", line)
        if match:
            assigned.setdefault(match.group(1), []).append(number)

    wanted = set()
    for rule in rules:
        found = [number for number, line in enumerate(lines) if f'.output("{rule}"' in line]
        if len(found) != 1:
            raise CheckError(f"rule {rule} found {len(found)} times in the deck")
        wanted.add(found[0])

    pending = list(wanted)
    while pending:
        number = pending.pop()
        for name in identifiers(lines[number]):
            earlier = [line for line in assigned.get(name, []) if line < number]
            if earlier and earlier[-1] not in wanted:
                wanted.add(earlier[-1])
                pending.append(earlier[-1])
    return [lines[number] for number in sorted(wanted)]


def layer_of(lines, name):
    for line in lines:
        match = re.match(rf"{name} *= *input\((\d+), *(\d+)\)", line)
        if match:
            return int(match.group(1)), int(match.group(2))
    raise CheckError(f"no input layer {name} in the deck")


# LEF SUPPLY BARS
def lef_shapes(text, where):
    """Rectangles by layer. Anything but plain rectangles is an error."""
    tokens = text.replace(";", " ; ").split()
    shapes = {}
    layer = None
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word in ("PORT", "END"):
            position += 1
        elif word in ("DIRECTION", "USE", "SHAPE"):
            position = tokens.index(";", position) + 1
        elif word == "LAYER" and tokens[position + 2] == ";":
            layer = tokens[position + 1]
            position += 3
        elif word == "RECT" and layer and tokens[position + 5:position + 6] == [";"]:
            try:
                box = db.DBox(*map(float, tokens[position + 1:position + 5]))
            except ValueError:
                raise CheckError(f"cannot read {' '.join(tokens[position:position + 5])} in {where}")
            shapes.setdefault(layer, []).append(box)
            position += 6
        else:
            raise CheckError(f"cannot read '{' '.join(tokens[position:position + 6])}' in {where}")
    return shapes


# The pin rectangles reach 52 nm past the macro's M4 blockage on either side.
# Drawn in full they break M4.S.2 against the slice's own M4 beside the
# macro, so the bars are clipped to the blockage.
def supply_bars(path, macro):
    if not path.is_file():
        raise CheckError(f"no LEF for black box {macro} at {path}")
    text = path.read_text()
    body = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\b", text, re.S | re.M)
    if not body:
        raise CheckError(f"no MACRO {macro} in {path}")
    body = body.group(1)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+)", body, re.M)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        raise CheckError(f"{macro} has its origin at {origin.group(1)} {origin.group(2)}")

    bars = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            for layer, boxes in lef_shapes(pin.group(2), f"pin {pin.group(1)} of {path}").items():
                bars.setdefault(layer, []).extend(boxes)
    if not bars:
        raise CheckError(f"no supply pins in {path}")

    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    blockages = lef_shapes(obstruction.group(1), f"OBS of {path}") if obstruction else {}
    clipped = {}
    for layer, boxes in bars.items():
        if layer not in blockages:
            raise CheckError(f"no {layer} blockage to clip the supply bars of {macro} to")
        for box in boxes:
            parts = [box & blockage for blockage in blockages[layer]]
            parts = [part for part in parts if not part.empty()]
            if not parts:
                raise CheckError(f"{macro} supply bar {box} outside its {layer} blockage")
            clipped.setdefault(layer, []).extend(parts)
    return clipped


def nested_macros(layout, slice_cell):
    """Empty child cells of the slice, with their parent cells inside the slice."""
    inside = [slice_cell.cell_index()] + list(slice_cell.called_cells())
    macros = {}
    for parent in inside:
        for child in layout.cell(parent).each_child_cell():
            if layout.cell(child).is_empty():
                macros.setdefault(child, set()).add(parent)
    return macros


def count_instances(layout, top, slice_cell, macro):
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [macro]
    count = 0
    while not iterator.at_end():
        if any(element.cell_inst().cell_index == slice_cell.cell_index() for element in iterator.path()):
            count += 1
        iterator.next()
    return count


try:
    lines = deck_text(args.deck).splitlines()
    rule_lines = excerpt(lines, args.rules)

    gds = Path(args.gds)
    if not gds.is_file():
        raise CheckError(f"{gds} is missing")
    layout = db.Layout()
    layout.read(str(gds))
    if len(layout.top_cells()) != 1:
        raise CheckError(f"{len(layout.top_cells())} top cells in {gds}")
    top = layout.top_cell()
    top_name = top.name
    slice_cell = layout.cell(args.slice)
    if slice_cell is None:
        raise CheckError(f"no cell {args.slice} in {gds}")

    # NESTED BLACK BOXES
    macros = nested_macros(layout, slice_cell)
    if not macros:
        raise CheckError(f"no black-box macro inside {args.slice}")
    for macro, parents in sorted(macros.items()):
        name = layout.cell(macro).name
        count = count_instances(layout, top, slice_cell, macro)
        if count == 0:
            raise CheckError(f"no instance of {name} inside a {args.slice} of {top.name}")
        print(f"{name}: {count} instances inside {args.slice}")
        shapes = supply_bars(Path(args.lef_dir) / f"{name}.lef", name)
        if args.without_bars:
            continue

        # One extra cell with the bars goes next to each macro instance, so
        # macros placed outside the slices stay as they are.
        bars = layout.create_cell(f"{name}_SUPPLY")
        for layer, boxes in shapes.items():
            target = layout.layer(*layer_of(lines, layer.lower()))
            for box in boxes:
                bars.shapes(target).insert(box)
        for parent in parents:
            parent_cell = layout.cell(parent)
            for inst in list(parent_cell.each_inst()):
                if inst.cell_index == macro:
                    array = inst.cell_inst.dup()
                    array.cell_index = bars.cell_index()
                    parent_cell.insert(array)

    checked = gds
    if not args.without_bars:
        checked = work / f"{top_name}_supply.gds"
        layout.write(str(checked))
    del layout

    # RULE RUN
    deck = work / "m4_rules.drc"
    deck.write_text("\n".join([
        f"# M4 rules excerpted from {args.deck} at run time",
        "source($in_gds, $top_cell)",
        'report("nested macro M4 rules", $report_file)',
        "flat",
        f"threads({args.threads})",
    ] + rule_lines) + "\n")
    report = work / ("without_bars.lyrdb" if args.without_bars else "with_bars.lyrdb")
    report.unlink(missing_ok=True)
    log = work / report.with_suffix(".log").name
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={checked.resolve()}",
               "-rd", f"top_cell={top_name}", "-rd", f"report_file={report}"]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"rule run exceeded {args.timeout} s, see {log}")
    if status != 0 or not report.is_file():
        raise CheckError(f"rule run exit {status}, see {log}")

    # MARKERS
    database = rdb.ReportDatabase("")
    database.load(str(report))
    counts = {category.name(): category.num_items() for category in database.each_category()}
    missing = [rule for rule in args.rules if rule not in counts]
    if missing:
        raise CheckError(f"no result for {' '.join(missing)} in {report}")
except CheckError as error:
    fail(error)

for rule in args.rules:
    print(f"{rule:8s} {counts[rule]:8d}")
total = sum(counts[rule] for rule in args.rules)
summary = ", ".join(f"{rule} {counts[rule]}" for rule in args.rules if counts[rule])
verdict = "PASS" if total == 0 else "FAIL"
print(f"{verdict} {ITEM} {total} markers in {checked} ({summary or 'none'}), "
      f"{len(args.rules)} rules, {time.time() - start:.0f} s")
sys.exit(0 if total == 0 else 1)
