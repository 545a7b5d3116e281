stand-in for cre_bank_fast.lib
