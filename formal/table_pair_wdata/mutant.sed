s/^module tsa_req_table /module tsa_req_table_mutant /
245i\      if (!(pair_valid && pair_ready)) pair_pending_wdata <= pair_wdata;
249d
