# Held net data_n named as a changed net
$a data_n
