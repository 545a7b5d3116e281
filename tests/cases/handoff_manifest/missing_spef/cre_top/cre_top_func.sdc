stand-in for cre_top_func.sdc
