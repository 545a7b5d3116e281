stand-in for cre_bank.v
