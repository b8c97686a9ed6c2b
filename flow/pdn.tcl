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
set block [ord::get_db_block]
set die_height [microns [[$block getDieArea] dy]]
set pitch $::env(PDN_BUMP_PITCH)
set rows {}
for {set y [expr {fmod($die_height / 2, $pitch)}]} {$y < $die_height} {set y [expr {$y + $pitch}]} {
    if {$y > $pitch / 4 && $y < $die_height - $pitch / 4} {
        lappend rows $y
    }
}
set bumps [open $::env(BUILD_DIR)/bumps.txt w]
foreach net {VDD VSS} {
    set columns {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend columns [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    foreach x [lsort -real -unique $columns] {
        foreach y $rows {
            foreach offset {-6 -3 0 3 6} {
                puts $bumps [format "%s M9 %.3f %.3f" $net $x [expr {$y + $offset}]]
            }
        }
    }
}
close $bumps

write_stage pdn
