#!/usr/bin/env python3
import re
import sys


def fail(message):
    sys.exit(f"spef_changes: {message}")


def total_caps(path):
    names, caps = {}, {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            mapping = re.match(r"\*(\d+) (\S+)$", line)
            if mapping:
                names["*" + mapping.group(1)] = mapping.group(2).replace("\\", "")
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) < 3:
                    fail(f"{path}: short *D_NET line: {line.strip()}")
                caps[names.get(words[1], words[1])] = float(words[2])
    if not caps:
        fail(f"{path}: no *D_NET")
    return caps


def slacks(path):
    table = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if len(words) != 3:
                fail(f"{path}: expected a net and two slacks: {line.strip()}")
            table[words[0]] = words[1:]
    return table


arguments = sys.argv[1:]
table = arguments[:1] == ["--table"]
if table:
    arguments = arguments[1:]
if len(arguments) != (4 if table else 2):
    fail("usage: spef_changes.py [--table] BEFORE.spef AFTER.spef [BEFORE_SLACKS AFTER_SLACKS]")

before, after = total_caps(arguments[0]), total_caps(arguments[1])
if set(before) != set(after):
    fail(f"the two extractions hold different nets: {len(set(before) ^ set(after))} differ")
changed = sorted((name for name in before if before[name] != after[name]),
                 key=lambda name: (after[name] - before[name]) / before[name], reverse=True)

if not table:
    for name in changed:
        print(name)
    sys.exit(0)

old, new = slacks(arguments[2]), slacks(arguments[3])
print(f"{'net':<16} {'cap before':>10} {'after':>8} {'change':>7}   {'setup SS before':>15} {'after':>7}   {'hold FF before':>14} {'after':>7}")
for name in changed:
    if name not in old or name not in new:
        fail(f"no slack for {name}")
    change = 100 * (after[name] - before[name]) / before[name]
    print(f"{name:<16} {before[name]*1000:>9.2f}f {after[name]*1000:>7.2f}f {change:>6.1f}%   "
          f"{old[name][0]:>15} {new[name][0]:>7}   {old[name][1]:>14} {new[name][1]:>7}")
