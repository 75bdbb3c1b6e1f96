# ----------------------------------------------------------------------
# queue_dwu_q256.tcl
# Queue banks of the 256-entry derivative
# ----------------------------------------------------------------------

# Banks and pairs
# Entry bit 7 selects the bank, and the macros sort bank by bank, each
# bank as new values of pixels 0-1 and 2-3, then test-time values of
# pixels 0-1 and 2-3. Each bank stands as one row of two back-to-back
# pairs, the west macro of a pair with its pins west (R0) and the east
# one mirrored (MY). Bank 0 stands against the north edge and bank 1
# directly below it, one store stack gap lower.
set bank_count     2
set pairs_per_bank 2
if {[llength $queue_macros] != 2 * $bank_count * $pairs_per_bank} {
    error "expected [expr {2 * $bank_count * $pairs_per_bank}] queue macros, found [llength $queue_macros]"
}

# Pin channel
# The pairs of a row keep the 17.5 um pin channel of the frozen block
# between them, where the commit stage stands under the combiner result
# pins. The rest of the span west of the store columns is split evenly
# west and east of the pairs, for the entry logic on the west and the
# read data toward the store on the east.
set pin_channel 17.5
set pair_gap    [expr {4 * $site_width}]
set pair_width  [expr {2 * $queue_width + $pair_gap}]
set west_span   [expr {$column_x(0) - $core_llx}]
set side        [expr {($west_span - $pairs_per_bank * $pair_width - $pin_channel) / 2.0}]
if {$side < 14.0} {
    error "logic beside the queue banks is only [format %.1f $side] um wide"
}

set pair_x(0) [snap [expr {$core_llx + $side}] $site_width]
set pair_x(1) [snap [expr {$core_llx + $side + $pair_width + $pin_channel}] $site_width]
set queue_channel [list [expr {$pair_x(0) + $pair_width}] $pair_x(1)]

for {set bank 0} {$bank < $bank_count} {incr bank} {
    set y [snap [expr {$core_ury - ($bank + 1) * $queue_height - $bank * $stack_gap}] $pin_pitch_y]
    for {set pair 0} {$pair < $pairs_per_bank} {incr pair} {
        set first [expr {4 * $bank + 2 * $pair}]
        set west_macro [lindex $queue_macros $first]
        set east_macro [lindex $queue_macros [expr {$first + 1}]]
        place_macro -macro_name $west_macro -location [list $pair_x($pair) $y] -orientation R0
        place_macro -macro_name $east_macro \
            -location [list [expr {$pair_x($pair) + $queue_width + $pair_gap}] $y] -orientation MY
        puts [format "queue bank %d pair %d at (%.3f, %.3f): %s %s" $bank $pair $pair_x($pair) $y \
                  $west_macro $east_macro]
    }
}
puts [format "queue: pin channel %.3f to %.3f um, %.3f um wide, %.3f um beside the banks" \
          {*}$queue_channel [expr {[lindex $queue_channel 1] - [lindex $queue_channel 0]}] $side]
