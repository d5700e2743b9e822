s/^module tsa_slot_search /module tsa_slot_search_mutant /
s/^\(      toggle_write <= \)toggle_flip;/\11'b0;/
