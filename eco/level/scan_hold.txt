# New scan links of the change and their estimated hold slack at FF in shift mode (ps). Release 1.3's
# sign-off gives 24.85 ps for the link that the spare flop splits (replace_count[2] to replace_count[8]);
# the estimate takes off the largest difference of late arrivals between the two leaf clock nets
# (207.46 - 205.71 ps), since the spare flop is clocked from the strobe_error register's leaf.
u_registers.replace_count[2] spare_g55_flop0 23.1
spare_g55_flop0 u_registers.replace_count[8] 23.1
