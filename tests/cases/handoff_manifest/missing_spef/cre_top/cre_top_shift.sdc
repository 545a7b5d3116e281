stand-in for cre_top_shift.sdc
