stand-in for cre_top_fast.lib
