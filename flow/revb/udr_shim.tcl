# ID
# The ID reads 0x5544_5202: while the ID's address is read, bit 0 of the
# read data is cleared and bit 1 set. The ID's address decode is the NAND4
# whose inverse is the ID's term in the OR of bit 0's sources.

proc port_driver {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
            return [$term getInst]
        }
    }
    error "patch: nothing drives $port"
}

proc input_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

set change_clusters {spare_c00}

# Released structure: each port's buffer, behind it bit 0's AOI21 and bit
# 1's NOR2, each with the inverted read enable as its last input
set buffer_0 [port_driver "apb_prdata\[0\]"]
set buffer_1 [port_driver "apb_prdata\[1\]"]
set data_0 [[driver_of [input_net $buffer_0 A]] getInst]
set data_1 [[driver_of [input_net $buffer_1 A]] getInst]
if {![string match AOI21* [[$data_0 getMaster] getName]] || ![string match NOR2x* [[$data_1 getMaster] getName]]} {
    error "patch: read data bits 0 and 1 aren't an AOI21 and a NOR2"
}
set read_n [input_net $data_0 B]
if {[input_net $data_1 B] ne $read_n} {
    error "patch: bits 0 and 1 have different read enables"
}
set sources_1 [input_net $data_1 A]

set id_n ""
set sources_0 [[driver_of [input_net $data_0 A2]] getInst]
foreach term [$sources_0 getITerms] {
    if {[[$term getMTerm] getIoType] ne "INPUT"} {
        continue
    }
    set source [[driver_of [$term getNet]] getInst]
    if {[string match INV* [[$source getMaster] getName]]} {
        set decode [[driver_of [input_net $source A]] getInst]
        if {[string match NAND4* [[$decode getMaster] getName]]} {
            lappend id_n [[$decode findITerm Y] getNet]
        }
    }
}
if {[llength $id_n] != 1} {
    error "patch: [llength $id_n] candidates for the ID's address decode"
}

# Bit 0: cleared on the ID's address
set bit_0 [gate AND2x2 revb_read_data_0 [$buffer_0 getName] [list A [input_net $buffer_0 A] B $id_n]]
move_load [$buffer_0 findITerm A] $bit_0

# Bit 1: set on the ID's address while read
set bit_1 [gate AOI22x1 revb_read_data_1 [$buffer_1 getName] \
    [list A1 $sources_1 A2 $id_n B1 $read_n B2 $read_n]]
move_load [$buffer_1 findITerm A] $bit_1
