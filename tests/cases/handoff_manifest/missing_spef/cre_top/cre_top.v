stand-in for cre_top.v
