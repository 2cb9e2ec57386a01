# Scan shift mode

# Hold test_mode high, so each domain takes its reset straight from its port and shifting can't reset the chains.
set_case_analysis 1 [get_ports test_mode]
