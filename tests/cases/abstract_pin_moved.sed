# Pin issue_data[0] on the north edge moved one M5 track (48 nm) east
/^  PIN issue_data\[0\]$/,/^  END issue_data\[0\]$/s/RECT  81\.408 132\.216 81\.432 132\.3 ;/RECT  81.456 132.216 81.48 132.3 ;/
