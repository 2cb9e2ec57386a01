# Planted faults for the unused-state run
# Each drops a term of a unit's phase check, or the abort term of the cascade's decision, and the run on the RTL must
# then miss the unit fault contract for that code.

[[fault]]
name = "gradient_no_bit"
build = "python3 tests/faults/phase_check.py gradient_no_bit"
command = "make unused-state-rtl"
says = "unused-state: gradient_no_bit_between_frames: FAIL"

[[fault]]
name = "scaler_two_bits"
build = "python3 tests/faults/phase_check.py scaler_two_bits"
command = "make unused-state-rtl"
says = "unused-state: scaler_two_bits_between_frames: FAIL"

[[fault]]
name = "late_decision"
build = "python3 tests/faults/phase_check.py late_decision"
command = "make unused-state-rtl"
says = "unused-state: scaler_two_bits_decide1_window: FAIL"
