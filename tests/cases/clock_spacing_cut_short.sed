# The DEF ends inside NETS, as a write cut short would leave it
/^END NETS/,$d
