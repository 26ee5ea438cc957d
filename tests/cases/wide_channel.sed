/^ *- u_bank3 rce_bank /s/( [0-9]* /( 300000 /
