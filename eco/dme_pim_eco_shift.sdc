source constraints/dme_pim_shift.sdc
