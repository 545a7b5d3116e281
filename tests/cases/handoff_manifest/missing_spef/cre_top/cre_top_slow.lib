stand-in for cre_top_slow.lib
