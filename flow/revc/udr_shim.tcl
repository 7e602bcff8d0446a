# ID
# The ID reads 0x5544_5203. Bit 1 stays set as in revision B, and bit 0
# returns to revision A's read data: revision B's AND2 in front of the
# port buffer takes the read data on both inputs in place of the ID's
# address decode.

set port_net [[$block findBTerm "apb_prdata\[0\]"] getNet]
set buffer [[driver_of $port_net] getInst]
set bit_0 [[$buffer findITerm A] getNet]
if {[$bit_0 getName] ne "revb_read_data_0"} {
    error "patch: apb_prdata\[0\]'s buffer isn't fed by revision B's AND2"
}
set and2 [[driver_of $bit_0] getInst]
set read_data [[$and2 findITerm A] getNet]
move_load [$and2 findITerm B] $read_data
