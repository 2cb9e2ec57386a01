# Unit fault check weakened in the ECO's RTL patch
# Plants a deliberate test bug: one term of a unit's phase check, or the abort term of the cascade's decision, is
# dropped from an added line of eco/eco1/rtl.patch, so that the patched copy no longer flags that unused code or lets a
# decision reach suppression after the abort. The line count of the patch stays as it is.

import sys
from pathlib import Path

PATCH = Path("eco/eco1/rtl.patch")

# The check's text on an added line of the patch, and what is left of it
FAULTS = {
    "gradient_no_bit": ("(phase == 3'd0) || ((phase & (phase - 3'd1)) != 3'd0)", "((phase & (phase - 3'd1)) != 3'd0)"),
    "scaler_two_bits": ("((phase & (phase - 8'd1)) != 8'd0) || ((phase == PHASE_IDLE) && busy && !frame_start)",
                        "((phase == PHASE_IDLE) && busy && !frame_start)"),
    "late_decision": ("decision_pulse <= finish & ~frame_abort;", "decision_pulse <= finish;"),
}

if len(sys.argv) != 2 or sys.argv[1] not in FAULTS:
    raise SystemExit(f"usage: phase_check.py {'|'.join(FAULTS)}")
name = sys.argv[1]
old, new = FAULTS[name]
print(f"phase_check: reading {PATCH}", flush=True)
lines = PATCH.read_text().splitlines(keepends=True)

# Find the one added line that holds the check
found = [number for number, line in enumerate(lines) if line.startswith("+") and old in line]
if len(found) != 1:
    raise SystemExit(f"phase_check: {len(found)} added lines of {PATCH} hold '{old}', expected 1")
number = found[0]
lines[number] = lines[number].replace(old, new)
print(f"phase_check: {name}: line {number + 1} now reads {lines[number].strip()}", flush=True)

# Write the damaged patch over the copy's own
# Delete the file first, so that a hard link into another checkout is never written through.
PATCH.unlink()
PATCH.write_text("".join(lines))
print(f"phase_check: wrote {PATCH}", flush=True)
