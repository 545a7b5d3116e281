stand-in for cre_bank_shift.sdc
