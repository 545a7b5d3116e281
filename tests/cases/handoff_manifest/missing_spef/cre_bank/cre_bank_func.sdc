stand-in for cre_bank_func.sdc
