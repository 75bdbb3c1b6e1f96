# Registers whose next-state function the identifier patch changes, one
# name a line, as the flattened netlist names them without the mapping
# suffix. The identifier goes from 0x44570100 to 0x44570110, so only bit 4
# of the ring's read data changes: a read of address 0x00 now loads a 1.
u_dwu.u_ring.rg_out_data[4]
