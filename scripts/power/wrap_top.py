#!/usr/bin/env python3
import re
import sys

TOP = "mastic_cbuf"

source, renamed, wrapper = sys.argv[1:4]    # netlist, its renamed copy, the wrapper
with open(source) as handle:
    text = handle.read()
header = re.search(rf"^module\s+{TOP}\s*\(.*?\);", text, re.S | re.M)
if header is None:
    sys.exit(f"no module {TOP} in {source}")
body_start = header.end()
declarations = []
for line in text[body_start:].splitlines():
    stripped = line.strip()
    if not stripped:
        continue
    if not re.match(r"(input|output|inout)\b", stripped):
        break
    declarations.append(line)
if not declarations:
    sys.exit(f"no port declarations after the header of {TOP}")

# The bench's signals stay out of the trace by a file rule, and that rule
# also drops the signals of the module that the bench instantiates. The
# netlist's top therefore moves one level down, under a wrapper of its name.
with open(renamed, "w") as handle:
    handle.write(text[:header.start()] + header.group(0).replace(TOP, f"{TOP}_netlist", 1) + text[body_start:])
with open(wrapper, "w") as handle:
    handle.write(header.group(0) + "\n" + "\n".join(declarations) + "\n\n"
                 + f"  {TOP}_netlist u_netlist (.*);\n\nendmodule\n")
print(f"{len(declarations)} port declarations")
