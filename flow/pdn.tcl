source $::env(FLOW_DIR)/common.tcl

read_stage floorplan
read_constraints

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
set strap $::env(PDN_STRAP_PITCH)
set top $::env(PDN_TOP_PITCH)
set top_width $::env(PDN_TOP_WIDTH)
set core [[ord::get_db_block] getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap -offset 0.513
# M7 straps stand closer than the narrowest macro is wide, so every macro's M6 straps meet both nets.
set m7_pitch $::env(PDN_M7_PITCH)
add_pdn_stripe -grid core -layer M7 -width 0.416 -spacing [expr {$m7_pitch / 2 - 0.416}] -pitch $m7_pitch -offset 1.0
# M8 and M9 carry power only, so their straps stand 1.1 um apart, just over the 1.0 um that wide metal needs.
# The thin M9 (0.4 ohm a square) must spread each bump's current, and each macro row needs M8 straps over it.
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$top / 2 - $top_width}] -pitch $top \
    -offset [expr {fmod($core_height / 2, $top) - $top_width / 2}]
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$top / 2 - $top_width}] -pitch $top \
    -offset [expr {fmod($core_width / 2, $top) - $top_width / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins are M4 bars across their width, so M5 straps cross them over every macro.
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY} -halo {0.5 0.5 0.5 0.5} -default
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $strap -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch $strap -offset 0.513
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# BUMPS
# Each rail gets a square array of bumps at the bump pitch, and the two arrays are offset by half a pitch in
# x and in y, centred on the die with every pad inside it. A pad lands on each M9 strap of its rail that lies
# wholly beneath it, so a bump is written as points along those straps, one strap width apart.
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch $::env(PDN_BUMP_PITCH)
set pad [expr {double($::env(PDN_BUMP_PAD))}]

proc lattice {length step pad} {
    set count [expr {int(floor(($length - $pad) / $step)) + 1}]
    set first [expr {($length - ($count - 1) * $step) / 2}]
    set positions {}
    for {set index 0} {$index < $count} {incr index} {
        lappend positions [expr {$first + $index * $step}]
    }
    return $positions
}

set columns [lattice [microns [$die dx]] [expr {$pitch / 2.0}] $pad]
set rows [lattice [microns [$die dy]] [expr {$pitch / 2.0}] $pad]
set bumps [open $::env(BUILD_DIR)/bumps.txt w]
foreach net {VSS VDD} parity {0 1} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [microns [$box xMin]] [microns [$box xMax]]]
        }
    }
    set straps [lsort -unique $straps]
    set count 0
    set points 0
    for {set column $parity} {$column < [llength $columns]} {incr column 2} {
        set x [lindex $columns $column]
        for {set row $parity} {$row < [llength $rows]} {incr row 2} {
            set y [lindex $rows $row]
            incr count
            set landed 0
            foreach strap $straps {
                lassign $strap left right
                if {$left < $x - $pad / 2 || $right > $x + $pad / 2} continue
                set width [expr {$right - $left}]
                set reach [expr {int(floor(($pad - $width) / (2 * $width)))}]
                for {set step -$reach} {$step <= $reach} {incr step} {
                    puts $bumps [format "%s M9 %.3f %.3f" $net [expr {($left + $right) / 2}] [expr {$y + $step * $width}]]
                    incr points
                }
                incr landed
            }
            if {$landed == 0} {
                error "pdn: the $net bump at ($x, $y) lands on no M9 strap of its rail"
            }
        }
    }
    puts "pdn: $net fed by $count bumps, $points points on its M9 straps"
}
close $bumps

write_stage pdn
