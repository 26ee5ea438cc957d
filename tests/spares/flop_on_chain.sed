s/ ( spare_g07_flop_0 SI )//
s/^\( *- scan_in\[0\] ( PIN scan_in\[0\] )\)/\1 ( spare_g07_flop_0 SI )/
