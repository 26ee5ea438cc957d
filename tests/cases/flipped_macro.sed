/^ *- u_rate_state0[^ ]* fakeregfile_128x64 .* FN /s/ FN / N /
