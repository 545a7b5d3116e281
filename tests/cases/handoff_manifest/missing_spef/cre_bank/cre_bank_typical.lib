stand-in for cre_bank_typical.lib
