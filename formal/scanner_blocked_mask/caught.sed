s/^module tsa_scanner (/module tsa_scanner_mutant (/
/^        LOAD: begin$/,/^        end$/s/blocked_mask <= '0;/blocked_mask <= 16'h8000;/
