stand-in for cre_bank.lef
