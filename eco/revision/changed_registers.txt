# Registers of release 1.2 whose next state the change alters: the low byte of the local read value,
# which now takes the revision field from its tie cells.
u_registers.local_read_data[0]$*
u_registers.local_read_data[1]$*
u_registers.local_read_data[2]$*
u_registers.local_read_data[3]$*
u_registers.local_read_data[4]$*
u_registers.local_read_data[5]$*
u_registers.local_read_data[6]$*
u_registers.local_read_data[7]$*
