# ----------------------------------------------------------------------
# spares_damaged.tcl
# Spare cells broken for every other item of the check
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# A spare is released with the nets on its pins, because a dont_touch
# tie net refuses every change of its loads.
proc spare {name} {
    global block
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    return $inst
}

# Name outside the scheme
odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] spare_extra

# Flop turned SLVT, which the kit update withdraws
[spare spare_flop_x3y1] swapMaster [$db findMaster DFFASRHQNx1_ASAP7_75t_SL]

# Input left open, and one on the next cluster's tie
[[spare spare_x2y1_nor1] findITerm A] disconnect
set other_tie [$block findNet spare_x6y1_low]
$other_tie setDoNotTouch 0
[[spare spare_x5y1_nand1] findITerm B] connect $other_tie

# Gate output driving a net
set driven [odb::dbNet_create $block spare_damaged_output]
[[spare spare_x3y1_inv1] findITerm Y] connect $driven

# Flop clocked by a clock net and its output chained on
set clock_net [odb::dbNet_create $block spare_damaged_clock]
$clock_net setSigType CLOCK
[[spare spare_flop_x4y1] findITerm CLK] connect $clock_net
[[spare spare_flop_x4y1] findITerm QN] connect $driven

# Unplaced gate
[spare spare_x6y1_aoi1] setPlacementStatus NONE
