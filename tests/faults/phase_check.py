# Weakened unit fault check
# Plants a deliberate test bug in a copy of the project: one term of a unit's phase check, or the abort term of the
# cascade's decision, is dropped from the RTL, so that the unit no longer flags that unused code or lets a decision
# reach suppression after the abort.

import sys
from pathlib import Path

# The file, the check's text and what is left of it
FAULTS = {
    "gradient_no_bit": ("rtl/fde_gradient.v", "(phase == 3'd0) || ((phase & (phase - 3'd1)) != 3'd0)",
                        "((phase & (phase - 3'd1)) != 3'd0)"),
    "scaler_two_bits": ("rtl/fde_scaler.v",
                        "((phase & (phase - 8'd1)) != 8'd0) || ((phase == PHASE_IDLE) && busy && !frame_start)",
                        "((phase == PHASE_IDLE) && busy && !frame_start)"),
    "late_decision": ("rtl/fde_cascade.v", "decision_pulse <= finish & ~frame_abort;", "decision_pulse <= finish;"),
}

if len(sys.argv) != 2 or sys.argv[1] not in FAULTS:
    raise SystemExit(f"usage: phase_check.py {'|'.join(FAULTS)}")
name = sys.argv[1]
file, old, new = FAULTS[name]
path = Path(file)
print(f"phase_check: reading {path}", flush=True)
lines = path.read_text().splitlines(keepends=True)

# Find the one line that holds the check
found = [number for number, line in enumerate(lines) if old in line]
if len(found) != 1:
    raise SystemExit(f"phase_check: {len(found)} lines of {path} hold '{old}', expected 1")
number = found[0]
lines[number] = lines[number].replace(old, new)
print(f"phase_check: {name}: line {number + 1} now reads {lines[number].strip()}", flush=True)

# Write the damaged file over the copy's own
# Delete the file first, so that a hard link into another checkout is never written through.
path.unlink()
path.write_text("".join(lines))
print(f"phase_check: wrote {path}", flush=True)
