# MODE
# Functional operation holds both test pins low, which leaves the reset bypass and the scan
# paths idle. The layout flow reads the level's own file alone, so it keeps them timed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
