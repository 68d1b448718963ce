set here [file dirname [info script]]

# causes of repair buffers, each mended before repair: weak registers, the two broadcasts, long nets
source [file join $here size_registers.tcl]
source [file join $here broadcast_trees.tcl]
source [file join $here long_nets.tcl]
