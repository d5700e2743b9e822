s/^module tsa_scanner (/module tsa_scanner_mutant (/
/^            word <= word + 1'b1;$/{
n
s/^          end$/          end else begin\
            blocked_mask[15] <= !blocked_mask[15];\
          end/
}
