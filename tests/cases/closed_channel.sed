/^ *- u_rate_state0\.g_macro\.g_half\\\[0\\\]\.u_array /s/( [0-9]* /( 9440 /
