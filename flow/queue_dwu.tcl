# ----------------------------------------------------------------------
# queue_dwu.tcl
# Queue macro pairs of the 128-entry block
# ----------------------------------------------------------------------

# Queue pairs
# Each pair stands back to back against the north edge, the west macro
# with its pins west (R0) and the east one mirrored (MY), so that every
# pin edge faces open rows of commit logic.
set pair_gap   [expr {4 * $site_width}]
set pair_width [expr {2 * $queue_width + $pair_gap}]
set west_span  [expr {$column_x(0) - $core_llx}]
set segment    [expr {($west_span - 2 * $pair_width) / 3.0}]
if {$segment < 14.0} {
    puts "warning: logic between the queue pairs is only [format %.1f $segment] um wide"
}
set queue_y [snap [expr {$core_ury - $queue_height}] $pin_pitch_y]
for {set pair 0} {$pair < 2} {incr pair} {
    set x [snap [expr {$core_llx + ($pair + 1) * $segment + $pair * $pair_width}] $site_width]
    set west_macro [lindex $queue_macros [expr {2 * $pair}]]
    set east_macro [lindex $queue_macros [expr {2 * $pair + 1}]]
    place_macro -macro_name $west_macro -location [list $x $queue_y] -orientation R0
    place_macro -macro_name $east_macro \
        -location [list [expr {$x + $queue_width + $pair_gap}] $queue_y] -orientation MY
    puts "queue pair $pair: $west_macro $east_macro"
}
