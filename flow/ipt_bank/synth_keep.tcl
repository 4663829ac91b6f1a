# Register copies
# Both flops of each pair get keep, because opt_merge otherwise folds the copy into
# its original and the wide load that the copy carries returns to the critical path.
setattr -set keep 1 ipt_relocation_engine*/w:do_continue %ci1 t:$*dff* %i
setattr -set keep 1 ipt_relocation_engine*/w:hand_from_move %ci1 t:$*dff* %i
setattr -set keep 1 ipt_table_clear*/w:clear_busy %ci1 t:$*dff* %i
setattr -set keep 1 ipt_table_clear*/w:clear_data %ci1 t:$*dff* %i
select -assert-count 4 a:keep t:$*dff* %i
