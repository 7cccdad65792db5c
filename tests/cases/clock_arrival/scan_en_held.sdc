# Shift with scan_en held at 1, read after a level's own constraints
set_case_analysis 1 [get_ports scan_en]
