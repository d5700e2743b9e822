s/^module tsa_slot_search /module tsa_slot_search_mutant /
s/^\(      input_full <= \)'0;/\1'1;/
