stand-in for cre_top_typical.lib
