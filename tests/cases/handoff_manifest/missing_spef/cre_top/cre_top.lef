stand-in for cre_top.lef
