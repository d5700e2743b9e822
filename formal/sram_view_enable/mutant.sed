s/^module tsa_sram_256x64 /module tsa_sram_256x64_mutant /
s/\.ce_in  (ce & ~scan_mode)/.ce_in  (1'b1)/
