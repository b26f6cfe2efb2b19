# ECO 2 netlist change: the CLIP register, its read path, the clip at the
# lanes' weight and at the refinement's charge, ID revision 3
# Hand-written. New logic goes in front of the D pins of existing registers,
# and no cell is removed.

# Address decode
set address {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend address [q_net_in u_ahb/request_addr\[$bit\] u_regs]
}
set request [boundary_net request]
set word_high_zero [gate nor4_1 u_regs/clip_word_high_zero [list \
    A [lindex $address 11] B [lindex $address 10] C [lindex $address 9] D [lindex $address 8]]]
set word_middle_zero [gate nor3_1 u_regs/clip_word_middle_zero [list \
    A [lindex $address 7] B [lindex $address 6] C [lindex $address 5]]]
set word_low_zero [gate nor3_1 u_regs/clip_word_low_zero [list \
    A [lindex $address 4] B [lindex $address 3] C [lindex $address 2]]]
set word_low_seven [gate and3_1 u_regs/clip_word_low_seven [list \
    A [lindex $address 4] B [lindex $address 3] C [lindex $address 2]]]
set id_read [gate and4_1 u_regs/clip_id_read [list \
    A $request B $word_high_zero C $word_middle_zero D $word_low_zero]]
set clip_read [gate and4_1 u_regs/clip_read [list \
    A $request B $word_high_zero C $word_middle_zero D $word_low_seven]]

# Configuration-write rule
# CLIP becomes a configuration register, so a write to it while HOLD and
# IDLE are not both set is refused with ERROR. For the CLIP word the base
# decode refuses only while sweeping or misaligned, which is what the D pin
# of response_error carries while request is high.
set error_flop [register u_regs/response_error]
set refused [pin_net $error_flop D]
set clip_write_request [gate and2_1 u_regs/clip_write_request [list A $clip_read B [q_net_in u_ahb/request_write u_regs]]]
set idle [gate nor3b_1 u_regs/clip_idle [list \
    A [q_net_in u_input/event_open u_regs] B [q_net_in u_input/search_busy u_regs] C_N [q_net u_regs/hold]]]
set busy_refused [gate and2b_1 u_regs/clip_busy_refused [list A_N $idle B $clip_write_request]]
redrive $error_flop D [gate or2_1 u_regs/clip_refused [list A $refused B $busy_refused]]
set clip_write [gate and3b_1 u_regs/clip_write [list A_N $refused B $clip_write_request C $idle]]

# CLIP flops
# They reset to 4,095 with the core and take the clock and the reset net of
# the KERNEL flop of the same bit (a set pin at bit 6, since KERNEL resets
# to 64). The clock step moves each to the nearest leaf of that clock, and
# the scan step stitches it.
set clip {}
for {set bit 0} {$bit < 12} {incr bit} {
    set kernel [register u_regs/kernel_width\[$bit\]]
    set name [escaped u_regs/charge_clip\[$bit\]]
    set reset [pin_net $kernel [expr {[$kernel findITerm RESET_B] ne "NULL" ? "RESET_B" : "SET_B"}]]
    set value [gate sdfstp_1 "$name\$_DFFE_PN1P_" [list CLK [pin_net $kernel CLK] SET_B $reset] \
        [escaped charge_clip\[$bit\]]]
    set flop [[ord::get_db_block] findInst "$name\$_DFFE_PN1P_"]
    redrive $flop D [gate mux2_1 u_regs/clip_load_$bit [list A0 $value A1 [q_net_in u_ahb/request_wdata\[$bit\] u_regs] S $clip_write]]
    lappend clip $value
}

# Read path and ID revision 3
# The CLIP word answers with the register in bits 11:0. The revision field
# goes from 2 to 3, so bit 8 of the ID answer sets again.
for {set bit 0} {$bit < 12} {incr bit} {
    set flop [register u_regs/response_rdata\[$bit\]]
    if {$bit == 8} {
        redrive $flop D [gate or2_1 u_regs/id_revision_8_set [list A [pin_net $flop D] B $id_read]]
    }
    redrive $flop D [gate a21o_1 u_regs/clip_answer_$bit [list A1 $clip_read A2 [lindex $clip $bit] B1 [pin_net $flop D]]]
}

# Clip in front of a 12-bit charge register
# above is charge > CLIP and equal is charge = CLIP over a slice of bits.
# A slice is above where its upper half is above, or equal with its lower
# half above. The slices halve down to single bits, so the comparison takes
# four levels instead of a ripple through twelve. The register then takes
# min(charge, CLIP).
proc compare_slice {prefix charge clip high low want_equal} {
    set equal ""
    if {$high == $low} {
        set above [gate nor2b_1 ${prefix}_above_$high [list A [lindex $clip $high] B_N [lindex $charge $high]]]
        if {$want_equal} {
            set equal [gate xnor2_1 ${prefix}_equal_$high [list A [lindex $charge $high] B [lindex $clip $high]]]
        }
        return [list $above $equal]
    }
    set middle [expr {($high + $low + 1) / 2}]
    lassign [compare_slice $prefix $charge $clip $high $middle 1] upper_above upper_equal
    lassign [compare_slice $prefix $charge $clip [expr {$middle - 1}] $low $want_equal] lower_above lower_equal
    set above [gate a21o_1 ${prefix}_above_${high}_$low [list A1 $upper_equal A2 $lower_above B1 $upper_above]]
    if {$want_equal} {
        set equal [gate and2_1 ${prefix}_equal_${high}_$low [list A $upper_equal B $lower_equal]]
    }
    return [list $above $equal]
}

proc clip_charge {prefix registers clip} {
    set charge [lmap name $registers {pin_net [register $name] D}]
    set above [lindex [compare_slice $prefix $charge $clip 11 0 0] 0]
    for {set bit 0} {$bit < 12} {incr bit} {
        redrive [register [lindex $registers $bit]] D [gate mux2_1 ${prefix}_$bit [list \
            A0 [lindex $charge $bit] A1 [lindex $clip $bit] S $above]]
    }
}

# The lanes' weight is {0, qc}, taken at the broadcast register, and the
# refinement clips the raw charge that it reads back from the hit buffer.
set registers {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend registers u_input/broadcast_weight\[$bit\]
}
clip_charge u_input/clip_weight $registers $clip
set registers {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend registers u_refine/hit_charge\[$bit\]
}
clip_charge u_refine/clip_charge $registers $clip
