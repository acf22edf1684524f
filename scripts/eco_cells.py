"""Cells of the ECO's layout that its start lacks, fill and decap aside, for the layout picture."""

import re
import sys


def components(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
        if match:
            cells[match.group(1).replace("\\", "")] = (match.group(1), match.group(2))
    return cells


start = components(sys.argv[1])
final = components(sys.argv[2])
with open(sys.argv[3], "w") as handle:
    for name, (written, master) in final.items():
        if name not in start and not re.match(r"(DECAP|FILLER|TAPCELL)", master):
            handle.write(written + "\n")
