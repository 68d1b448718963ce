# Release 1.4 on release 1.3's spare cells. The flag is kept inverted in the flop, whose QN output then
# reads level_ready. Next state of the flop (D = !level_ready'):
#   reset | !update & !level_ready | !update & clear
# where !update is the residual level's load enable inverted (it already carries the reset, which the
# first term dominates), and clear is the core's write of STATUS with write data bit 2, taken from the
# APB side's held request word. Bit 2 is taken after its buffer rather than at the register, whose
# single-drive output cannot carry the 20 um branch. The read adds level_ready to bit 2 of the local read value where the
# offset is STATUS; the offset decode of STATUS alone exists in no net, so a NOR of the two halves of the
# write decode makes it. The OR-AND's third term repeats the first rather than stay on the group's
# tie-high cell, so that the revision tie stays the only tie cell in the read value's cone. The old value
# reaches the OR-AND through the group's buffer, since its AO221x1 driver gave 62.5 ps of slew at four
# OR-AND inputs (limit 60 ps).

# flag
cell flag flop0 D=eco3_flag_next CLK=@clock(u_registers.restart$_SDFFE_PP1P_,u_registers.strobe_error$_SDFFE_PP0P_) SE=@scan_enable SI=@chain QN=eco3_level_ready
cell flag inv0 A=eco3_level_ready Y=eco3_level_ready_n
cell flag inv1 A=net148686 Y=eco3_write_bit2_n
cell flag nor0 A=u_registers._0507_ B=eco3_write_bit2_n Y=eco3_clear
cell flag ao222 A1=@reset A2=@reset B1=eco3_update_n B2=eco3_level_ready_n C1=eco3_update_n C2=eco3_clear Y=eco3_flag_next

# read of STATUS bit 2
cell flag nor1 A=u_registers._0273_ B=u_registers._0276_ Y=eco3_status_read
cell flag buf A=eco2_43 Y=eco3_read_value
cell flag oa222 A1=eco3_read_value A2=eco3_status_read B1=eco3_read_value B2=eco3_level_ready C1=eco3_read_value C2=eco3_status_read Y=eco3_read_bit2
move u_registers.eco2_1127 B1 eco3_read_bit2

# The load enable is in the output unit, about 50 um from the register block: a spare buffer there
# drives the branch.
cell update buf A=eco1_63 Y=eco3_update_n

# revision 3
revision 0 high
