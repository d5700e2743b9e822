s/^module tsa_sweep #(/module tsa_sweep_mutant #(/
s/if (row_out\[6\*u+5\] && row_out\[6\*u +: 5\] == 5'(v) && pending\[v\]) begin/if (row_out[6*u+5] \&\& row_out[6*u +: 4] == 4'(v) \&\& pending[v]) begin/
