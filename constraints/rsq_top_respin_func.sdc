source [file join [file dirname [info script]] rsq_top_func.sdc]

# SPARE BANK OUTPUTS
# Change B drives eco_out[0] of every bank with its sticky special-result flag, so bits 4, 10, 16
# and 22 of the status register carry data again and are timed. eco_out[1] stays tied low in
# the respin, so bits 5, 11, 17 and 23 keep the base's case analysis.
unset_case_analysis [get_pins {u_regs.bank_status_q[4]*/D u_regs.bank_status_q[10]*/D u_regs.bank_status_q[16]*/D u_regs.bank_status_q[22]*/D}]
