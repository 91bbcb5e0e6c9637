# Bad case for the model check: the shift-mode hand-off constraints with scan_en held at 1 on the port,
# as release 1.2 held it
/^# Scan enable$/a set_case_analysis 1 [get_ports scan_en]
