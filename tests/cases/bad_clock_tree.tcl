# A damaged copy of the final database for the clock-tree check: the clock pin of jitter-buffer
# bank 3 loses its net, so that bank has no lead at all.
read_db $::env(MARGAM_ODB)
set inst [[ord::get_db_block] findInst u_jitter_buffer.u_bank3.u_macro]
[$inst findITerm A_CLK] disconnect
write_db $::env(MARGAM_DAMAGED)
