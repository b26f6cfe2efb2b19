# ECO 1 netlist change: same-bin merge in the crossbar, ID revision 2
# Hand-written. New logic goes in front of the D pins of existing registers,
# and no cell is removed.

# Same-bin pair of the lane cycle
# At two lanes the only pair is lane 1 against lane 0. The pair merges when
# both updates are valid and their bank, word and half agree, in a cycle
# that loads the crossbar register (stall low).
set stall [q_net u_xbar/stall]
set differs {}
foreach {field width} {update_bank 3 update_word 9 update_half 1} {
    for {set bit 0} {$bit < $width} {incr bit} {
        set index [expr {$width > 1 ? "\[$bit\]" : ""}]
        lappend differs [gate xor2_1 u_xbar/merge_differs_${field}_$bit [list \
            A [q_net_in "g_lane\[0\].u_lane/$field$index" u_xbar] \
            B [q_net_in "g_lane\[1\].u_lane/$field$index" u_xbar]]]
    }
}
lassign $differs bank_0 bank_1 bank_2 word_0 word_1 word_2 word_3 word_4 word_5 word_6 word_7 word_8 half
set same_bank_half [gate nor4_1 u_xbar/merge_same_bank_half [list A $bank_0 B $bank_1 C $bank_2 D $half]]
set same_word_low [gate nor4_1 u_xbar/merge_same_word_low [list A $word_0 B $word_1 C $word_2 D $word_3]]
set same_word_high [gate nor4_1 u_xbar/merge_same_word_high [list A $word_4 B $word_5 C $word_6 D $word_7]]
set pair_loads [gate and4bb_1 u_xbar/merge_pair_loads [list A_N $stall B_N $word_8 \
    C [q_net_in "g_lane\[0\].u_lane/update_valid" u_xbar] D [q_net_in "g_lane\[1\].u_lane/update_valid" u_xbar]]]
set merge [gate and4_1 u_xbar/merge [list A $same_bank_half B $same_word_low C $same_word_high D $pair_loads]]

# Lane 1 enters invalid
# Its entry stays empty and raises no conflict, so stall does not rise for
# the pair.
set flop [register u_xbar/entry_valid\[1\]]
redrive $flop D [gate and2b_1 u_xbar/merge_entry_valid_1 [list A_N $merge B [pin_net $flop D]]]
set flop [register u_xbar/stall]
redrive $flop D [gate and2b_1 u_xbar/merge_conflict [list A_N $merge B [pin_net $flop D]]]

# Lane 0 enters at twice its weight
# The weight is at most 4,095, so its shift by one fits the 13 bits.
set flop [register u_xbar/entry_weight\[0\]]
redrive $flop D [gate and2b_1 u_xbar/merge_weight_0 [list A_N $merge B [pin_net $flop D]]]
for {set bit 1} {$bit < 13} {incr bit} {
    set flop [register u_xbar/entry_weight\[$bit\]]
    set lower [q_net_in "g_lane\[0\].u_lane/update_weight\[[expr {$bit - 1}]\]" u_xbar]
    redrive $flop D [gate mux2_1 u_xbar/merge_weight_$bit [list A0 [pin_net $flop D] A1 $lower S $merge]]
}

# ID revision 2
# The ID word is read at word address 0. Its revision field goes from 1 to
# 2, so the answer's bit 8 clears and bit 9 sets.
set address {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend address [q_net_in u_ahb/request_addr\[$bit\] u_regs]
}
set word_high_zero [gate nor4_1 u_regs/id_word_high_zero [list \
    A [lindex $address 11] B [lindex $address 10] C [lindex $address 9] D [lindex $address 8]]]
set word_middle_zero [gate nor3_1 u_regs/id_word_middle_zero [list \
    A [lindex $address 7] B [lindex $address 6] C [lindex $address 5]]]
set word_low_zero [gate nor3_1 u_regs/id_word_low_zero [list \
    A [lindex $address 4] B [lindex $address 3] C [lindex $address 2]]]
set id_read [gate and4_1 u_regs/id_read [list \
    A [boundary_net request] B $word_high_zero C $word_middle_zero D $word_low_zero]]

set flop [register u_regs/response_rdata\[8\]]
redrive $flop D [gate and2b_1 u_regs/id_revision_8 [list A_N $id_read B [pin_net $flop D]]]
set flop [register u_regs/response_rdata\[9\]]
redrive $flop D [gate or2_1 u_regs/id_revision_9 [list A [pin_net $flop D] B $id_read]]
