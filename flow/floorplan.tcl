source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/memories.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints

set block [ord::get_db_block]

# SIZES
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The core is frozen in the settings. Its height must stay a whole number of 8-row steps (2.16 um), a whole
# number of M4 tracks, so that the pins of macros flush with either edge lie on tracks.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set steps [expr {$core_height / 2.16}]
set sites [expr {$core_width / 0.054}]
if {abs($steps - round($steps)) > 1e-6 || abs($sites - round($sites)) > 1e-6} {
    error "floorplan: core $core_width x $core_height um is not whole sites wide and whole 8-row steps high"
}
set aspect [expr {$core_width / $core_height}]
set margin $::env(FP_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2), aspect %.3f, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] $aspect \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {$aspect > $::env(FP_ASPECT_MAX) || 1 / $aspect > $::env(FP_ASPECT_MAX)} {
    error "floorplan: aspect $aspect is beyond $::env(FP_ASPECT_MAX)"
}

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACROS
# Each macro is moved right (the last one in a row left) until its pins lie on M5 tracks. Back-to-back macros
# cannot then abut, so they keep the M4 spacing of wide shapes between their obstructions, and the channel
# before the last macro absorbs the moves.
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    lassign [memory_key $name] key master
    if {$key eq ""} {
        error "floorplan: macro $name matches no memory of the plan"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "floorplan: $name is a [[$inst getMaster] getName], expected $master"
    }
    if {[dict exists $macros $key]} {
        error "floorplan: $name and [[dict get $macros $key] getName] are both $key"
    }
    dict set macros $key $inst
}
puts "floorplan: macros [lsort [dict keys $macros]]"

set rows [dict create \
    north $::env(FP_NORTH_ROW) \
    south $::env(FP_SOUTH_ROW)]
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

proc pin_on_track {inst rounding} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
    set offset [lindex [$grid getGridX] 0]
    set pitch [expr {[lindex [$grid getGridX] 1] - $offset}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} break
    }
    set box [$iterm getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set steps [expr {double($centre - $offset) / $pitch}]
    set steps [switch $rounding {
        ceil { expr {ceil($steps)} }
        floor { expr {floor($steps)} }
        default { expr {round($steps)} }
    }]
    set track [expr {round($offset + $pitch * $steps)}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $track - $centre}] $y
    $inst setPlacementStatus FIRM
}

proc row_width {row macros} {
    set width 0.0
    foreach item $row {
        if {[regexp {^(\w+):} $item -> key]} {
            set width [expr {$width + [microns [[[dict get $macros $key] getMaster] getWidth]]}]
        }
    }
    return $width
}

set south_channels [llength [lsearch -all [dict get $rows south] channel]]
set channel [expr {($core_width - [row_width [dict get $rows south] $macros]) / $south_channels}]
set north_channels [llength [lsearch -all [dict get $rows north] channel]]
set gap [expr {$core_width - [row_width [dict get $rows north] $macros] - $north_channels * $channel}]
puts [format "floorplan: channels %.3f um, north gap %.3f um" $channel $gap]
if {$channel < $::env(FP_CHANNEL_MIN)} {
    error "floorplan: channels of $channel um are under $::env(FP_CHANNEL_MIN) um"
}

set placed {}
set channels {}
set band_bottom $core_bottom
set band_top $core_top
dict for {side row} $rows {
    set x $core_left
    foreach item $row {
        switch -regexp -matchvar match -- $item {
            {^channel$} {
                set opening $x
                set x [expr {$x + $channel}]
            }
            {^gap$} {
                set opening $x
                set x [expr {$x + $gap}]
            }
            {^(\w+):(\w+)$} {
                lassign $match - key orientation
                set inst [dict get $macros $key]
                set rounding ceil
                if {[lindex $row [lsearch -exact $row $item]-1] ni {channel gap} && $x > $core_left} {
                    set x [expr {$x + $::env(FP_ABUT_SPACE)}]
                }
                if {$item eq [lindex $row end]} {
                    set x [expr {$core_right - [microns [[$inst getMaster] getWidth]]}]
                    set rounding floor
                }
                set height [microns [[$inst getMaster] getHeight]]
                set y [expr {$side eq "north" ? $core_top - $height : $core_bottom}]
                place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
                pin_on_track $inst $rounding
                set box [$inst getBBox]
                set x [microns [$box xMin]]
                set y [microns [$box yMin]]
                set before [lindex $row [lsearch -exact $row $item]-1]
                if {$before eq "channel"} {
                    lappend channels [list $side $opening $x]
                } elseif {$before eq "gap"} {
                    set gap_left $opening
                    set gap_right $x
                }
                if {$side eq "north"} {
                    set band_top [expr {min($band_top, $y)}]
                } else {
                    set band_bottom [expr {max($band_bottom, $y + $height)}]
                }
                $inst setPlacementStatus FIRM
                lappend placed $key
                set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
            }
            default { error "floorplan: unknown row item $item" }
        }
    }
    if {abs($x - $core_right) > $::env(FP_FLUSH_TOLERANCE)} {
        error "floorplan: the $side row ends at $x, not at the core edge $core_right"
    }
}
if {[llength $placed] != [dict size $macros]} {
    error "floorplan: rows name [lsort $placed], the design has [lsort [dict keys $macros]]"
}

# ROWS AND TAPS
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO)

# CHANNEL KEEP-OUTS
set mouth $::env(FP_MOUTH_DEPTH)
foreach span $channels {
    lassign $span side left right
    set opening [expr {$side eq "north" ? $band_top : $band_bottom}]
    set box [list $left [expr {$opening - $mouth}] $right [expr {$opening + $mouth}]]
    set blockage [odb::dbBlockage_create $block {*}[lmap value $box {dbu $value}]]
    $blockage setSoft
}

# PINS
proc spread {names edge from to} {
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set position [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west { place_pin -pin_name $name -layer $::env(PIN_LAYER_HORIZONTAL) -location [list 0 $position] -force_to_die_boundary }
            east { place_pin -pin_name $name -layer $::env(PIN_LAYER_HORIZONTAL) -location [list $::die_width $position] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) -location [list $position 0] -force_to_die_boundary }
            north { place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) -location [list $position $::die_height] -force_to_die_boundary }
        }
        incr index
    }
}

proc ports {pattern} {
    set names [lmap term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {![string match $pattern $name]} continue
        set name
    }]
    lsort -dictionary $names
}

set lens_a [concat [ports dwa_valid] [ports dwa_sof] [ports dwa_frame*] [ports dwa_data*] [ports dwa_ready]]
set lens_b [concat [ports dwb_valid] [ports dwb_sof] [ports dwb_frame*] [ports dwb_data*] [ports dwb_ready]]
set band_middle [expr {($band_bottom + $band_top) / 2}]
spread [lreverse $lens_a] west $band_middle $band_top
spread $lens_b west $band_bottom $band_middle

set map [concat [ports map_ready] [ports map_valid] [ports map_last] [ports map_data*]]
spread $map east $band_bottom $band_top

set register_port [concat [ports csr_req] [ports csr_we] [ports csr_addr*] [ports csr_wdata*] [ports csr_ack] [ports csr_rdata*]]
set half [expr {[llength $register_port] / 2}]
spread [concat [lrange $register_port 0 $half-1] [ports reg_clk] [ports reg_rst_n] [lrange $register_port $half end]] north $gap_left $gap_right

place_pin -pin_name core_clk -layer $::env(PIN_LAYER_VERTICAL) -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
set test [concat [ports core_rst_n] [ports scan_en] [ports test_mode]]
spread $test south [expr {$die_width / 2 - 6}] [expr {$die_width / 2 - 1}]
set chains [llength [ports scan_in*]]
set scan {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend scan scan_in\[$chain\] scan_out\[$chain\]
}
spread $scan south $core_left $core_right

# REPORT
set report [open $::env(BUILD_DIR)/floorplan.txt w]
puts $report [format "cell_area_um2 %.3f" $cell_area]
puts $report [format "macro_area_um2 %.3f" $macro_area]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "aspect %.4f" $aspect]
puts $report [format "utilization_pct %.3f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "channel_um %.3f" $channel]
puts $report [format "north_gap_um %.3f" $gap]
close $report

write_stage floorplan
