s/^module tsa_sram_256x64 /module tsa_sram_256x64_mutant /
s/\.addr_in(addr)/.addr_in({addr[7:1], 1'b0})/
