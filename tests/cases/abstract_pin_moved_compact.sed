# Pin issue_data[0] on the compact die's north edge moved one M5 track (48 nm) east
/^  PIN issue_data\[0\]$/,/^  END issue_data\[0\]$/s/RECT  77\.856 120\.606 77\.88 120\.69 ;/RECT  77.904 120.606 77.928 120.69 ;/
