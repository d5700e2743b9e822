s/^module tsa_req_table /module tsa_req_table_mutant /
249s/pair_pending_wdata <= pair_wdata;/pair_pending_wdata <= pair_wdata ^ 8'd1;/
