# Functional mode

# Hold test_mode low, since the tester drives it only for scan.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en low, so the chains stay in capture and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
