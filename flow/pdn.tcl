# ----------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to M9 supply straps
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

open_stage floorplan

# ---------------------------------------------------------------------- supplies

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------- core grid

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Lower straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Supply straps
# M8 runs parallel to M6, so the M8 pairs sit between the M6 pairs and
# reach down to M5 through stacked vias, which leaves M7 to signals.
# M8 repeats at the M6 pitch, twice as often as M9, because the current
# of the queue macros comes down through those stacks.
add_pdn_stripe -grid core -layer M8 -width 0.960 -spacing 0.500 -pitch 5.4 -offset 2.200
add_pdn_stripe -grid core -layer M9 -width 0.960 -spacing 0.500 -pitch 10.8 -offset 2.200

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing of V6 to V8,
# so the cuts of those connections get a wider pitch. A stack under the
# full M8 width leaves an M6 pad 0.85 um tall, past the 0.64 um that M6
# allows across its direction, and V7 cuts beyond the M7 pad, so each
# stack is held to five rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------- macro grid

# Every macro has its supply pins as M4 bars across its width. The M5
# straps of the core grid pass over the macros and take vias down to
# those bars.
set macro_masters [list $store_master $queue_master]
if {[llength $queue_straps]} {
    set macro_masters [list $store_master]
}
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# Queue band
# A level with queue straps gives each queue macro M5 pairs of its own,
# drawn from the macro's outline. pdngen then takes the core grid's M5
# and M6 straps off the macros, M6 out to the next core M5 pair, so the
# pairs reach the core grid through stacks to M8 alone.
if {[llength $queue_straps]} {
    lassign $queue_straps strap_pitch strap_offset
    define_pdn_grid -name queue_band -macro -cells $queue_master -voltage_domains CORE
    add_pdn_stripe -grid queue_band -layer M5 -width 0.120 -spacing 0.072 \
        -pitch $strap_pitch -offset $strap_offset
    add_pdn_connect -grid queue_band -layers {M4 M5}
    add_pdn_connect -grid queue_band -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 5
}

pdngen

# ---------------------------------------------------------------------- checks

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
