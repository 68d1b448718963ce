# Registers of release 1.3 whose next state the change alters: bit 2 of the local read value, which now
# takes STATUS.level_ready where the offset is STATUS. The change adds u_registers.level_ready, held in a
# spare flop.
u_registers.local_read_data[2]$*
