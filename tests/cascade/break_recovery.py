#!/usr/bin/env python3
# Copy of fde_cascade whose recovery a define can break

import sys

DEFINE = "CASCADE_HOLD_ILLEGAL_STATE"
LINE = "            default: state_next = STATE_IDLE;\n"


def main():
    source, output = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.readlines()
    found = [index for index, line in enumerate(lines) if line == LINE]
    if len(found) != 1:
        print(f"break_recovery: expected one recovery line in {source}, found {len(found)}", file=sys.stderr)
        return 1

    # Hold an unused code instead of returning to idle, only when the define is given
    index = found[0]
    lines[index:index + 1] = [
        f"`ifdef {DEFINE}\n",
        "            default: state_next = state;\n",
        "`else\n",
        LINE,
        "`endif\n",
    ]
    with open(output, "w") as handle:
        handle.write(f"// Copy of {source} made by tests/cascade/break_recovery.py, {DEFINE} breaks its recovery\n")
        handle.writelines(lines)
    print(f"break_recovery: {output} holds an illegal state when {DEFINE} is defined")
    return 0


if __name__ == "__main__":
    sys.exit(main())
