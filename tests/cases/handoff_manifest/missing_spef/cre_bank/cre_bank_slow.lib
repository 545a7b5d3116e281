stand-in for cre_bank_slow.lib
