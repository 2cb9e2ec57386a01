#!/usr/bin/env python3
# Frozen except list of ECO 1

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("record", help="eco1_record.txt of the stage")
arguments = parser.parse_args()

# Collect the removed gates
removed = []
for line in open(arguments.record):
    match = re.match(r"removed (\S+) \((sg13g2_\w+)\)$", line.strip())
    if match:
        removed.append(match.group(1))
    elif line.startswith("removed"):
        sys.exit(f"frozen_except: cannot read {line.strip()!r}")
if not removed:
    sys.exit("frozen_except: no removed gate in the record")

# Print the TOML array
print("except = [")
for name in sorted(set(removed)):
    print(f'    "{name}",')
print("]")
print(f"frozen_except: {len(set(removed))} gates", file=sys.stderr)
