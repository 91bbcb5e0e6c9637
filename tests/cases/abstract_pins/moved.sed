# Pin data_in[0] moved one M5 track (48 nm) east
/^  PIN data_in\[0\]$/,/^  END data_in\[0\]$/s/RECT  1\.92 3\.966 1\.944 4\.05 ;/RECT  1.968 3.966 1.992 4.05 ;/
