/\\burst_cap\[5\]\$_DFF_P_ /,/;/s/\.SE([^)]*)/.SE(1'b0)/
