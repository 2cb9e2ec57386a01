#!/usr/bin/env python3
# Abstract against release 1.1's

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(text):
    print(f"abstract: cannot run: {text}")
    print("abstract: FAIL")
    sys.exit(2)


def pins(text, label):
    # Read the macro's size and every pin's direction, use and shapes
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"{label} has no SIZE")
    found = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                shapes.append((layer, tuple(round(float(value), 3) for value in line.split()[1:5])))
        found[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not found:
        fail(f"{label} has no PIN")
    return (size.group(1), size.group(2)), found


parser = argparse.ArgumentParser()
parser.add_argument("--lef", default=str(ROOT / "build/views/fde.lef"))
parser.add_argument("--reference", default="f1db2a3", help="commit whose views/fde.lef is the reference")
parser.add_argument("--reference-lef", help="a reference LEF file in place of the commit's")
arguments = parser.parse_args()

lef = Path(arguments.lef)
if not lef.is_file():
    fail(f"no abstract at {lef}")
if arguments.reference_lef:
    reference_text = Path(arguments.reference_lef).read_text()
    reference_label = arguments.reference_lef
else:
    result = subprocess.run(["git", "-C", str(ROOT), "show", f"{arguments.reference}:views/fde.lef"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git show {arguments.reference}:views/fde.lef: {result.stderr.strip()}")
    reference_text = result.stdout
    reference_label = f"{arguments.reference}:views/fde.lef"
print(f"abstract: {lef} against {reference_label}")

# Compare size, pin names, directions, uses and shapes
size, found = pins(lef.read_text(), str(lef))
reference_size, reference = pins(reference_text, reference_label)
problems = []
if size != reference_size:
    problems.append(f"size {size[0]} x {size[1]} against {reference_size[0]} x {reference_size[1]}")
for name in sorted(set(reference) - set(found)):
    problems.append(f"pin {name} is missing")
for name in sorted(set(found) - set(reference)):
    problems.append(f"pin {name} is new")
for name in sorted(set(found) & set(reference)):
    if found[name] != reference[name]:
        problems.append(f"pin {name} differs: {found[name]} against {reference[name]}")
print(f"abstract: size {size[0]} x {size[1]} um, {len(found)} pins, {sum(len(pin[2]) for pin in found.values())} shapes")
for problem in problems[:20]:
    print(f"abstract: {problem}")
if problems:
    print(f"abstract: FAIL, {len(problems)} differences")
    sys.exit(1)
print("abstract: PASS, size and every pin's direction, use, layer and shapes equal the reference")
