source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/memories.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints

set block [ord::get_db_block]

# SIZES
# Cell area against macro area, from the synthesized netlist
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

# OUTLINE
# The core is whole sites wide and whole 8-row steps (2.16 um) high, so that the pins of macros flush with
# either edge lie on M4 tracks, and the margin is the base outline's.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set steps [expr {$core_height / 2.16}]
set sites [expr {$core_width / 0.054}]
if {abs($steps - round($steps)) > 1e-6 || abs($sites - round($sites)) > 1e-6} {
    error "floorplan: core $core_width x $core_height um is not whole sites wide and whole 8-row steps high"
}
set aspect [expr {$core_width / $core_height}]
if {$aspect > $::env(FP_ASPECT_MAX) || 1 / $aspect > $::env(FP_ASPECT_MAX)} {
    error "floorplan: aspect $aspect is beyond $::env(FP_ASPECT_MAX)"
}
set margin $::env(FP_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d sites, %d steps), die %.3f x %.3f um (%.1f um2), aspect %.3f, starting utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height [expr {round($sites)}] [expr {round($steps)}] \
    $die_width $die_height [expr {$die_width * $die_height}] $aspect $utilization]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

# MACROS BY QUERY
# Every macro of the netlist must be one memory of the plan, of the plan's master, and appear once.
set macros [dict create]
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
    set inst [$block findInst [get_full_name $cell]]
    lassign [memory_key [$inst getName]] key master
    if {$key eq ""} {
        error "floorplan: macro [$inst getName] matches no memory of the plan"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "floorplan: [$inst getName] is a [[$inst getMaster] getName], expected $master"
    }
    if {[dict exists $macros $key]} {
        error "floorplan: [$inst getName] and [[dict get $macros $key] getName] are both $key"
    }
    dict set macros $key $inst
}
set others [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
if {[llength $others] != [dict size $macros]} {
    error "floorplan: the netlist has [llength $others] blocks, the query found [dict size $macros] memories"
}
puts "floorplan: macros [lsort -dictionary [dict keys $macros]]"

# ROW PLAN
# West to east, the north row holds lens A's strip banks, the history macro alone under the register port,
# then the score and profile banks, and the south row lens B's strip banks, then the measurement banks.
# A row is a list of macro:orientation, channel (a pair's shared channel) and gap (the north row's channel
# under the register port). The south row fixes the channel width: what its macros and the back-to-back
# spaces leave of the core width, shared by its channels. The north row's gap takes what that row leaves.
set rows [dict create north $::env(FP_NORTH_ROW) south $::env(FP_SOUTH_ROW)]

proc macro_width {macros key} {
    microns [[[dict get $macros $key] getMaster] getWidth]
}

# Width of a row's macros and back-to-back spaces, and its counts of channels and gaps
proc row_fill {row macros} {
    set width 0.0
    set channels 0
    set gaps 0
    set previous ""
    foreach item $row {
        switch -regexp -matchvar match -- $item {
            {^channel$} { incr channels }
            {^gap$} { incr gaps }
            {^(\w+):(\w+)$} {
                if {[regexp {^\w+:\w+$} $previous]} {
                    set width [expr {$width + $::env(FP_ABUT_SPACE)}]
                }
                set width [expr {$width + [macro_width $macros [lindex $match 1]]}]
            }
            default { error "floorplan: unknown row item $item" }
        }
        set previous $item
    }
    list $width $channels $gaps
}

set planned [lmap item [concat {*}[dict values $rows]] { if {![regexp {^(\w+):} $item -> key]} continue; set key }]
if {[lsort $planned] ne [lsort [dict keys $macros]]} {
    error "floorplan: rows name [lsort $planned], the design has [lsort [dict keys $macros]]"
}
lassign [row_fill [dict get $rows south] $macros] south_width south_channels south_gaps
set channel [expr {($core_width - $south_width) / $south_channels}]
lassign [row_fill [dict get $rows north] $macros] north_width north_channels north_gaps
if {$north_gaps != 1 || $south_gaps != 0} {
    error "floorplan: the north row needs one gap and the south row none"
}
set gap [expr {$core_width - $north_width - $north_channels * $channel}]
puts [format "floorplan: channels %.3f um (south row %.3f um of macros), north gap %.3f um" $channel $south_width $gap]
if {$channel < $::env(FP_CHANNEL_MIN) || $gap < $::env(FP_CHANNEL_MIN)} {
    error "floorplan: channels of $channel um or a gap of $gap um are under $::env(FP_CHANNEL_MIN) um"
}

# Moves a macro right (the last of a row left) until its pins lie on M5 tracks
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
    set steps [expr {$rounding eq "floor" ? floor($steps) : ceil($steps)}]
    set track [expr {round($offset + $pitch * $steps)}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $track - $centre}] $y
    $inst setPlacementStatus FIRM
}

# PLACE THE ROWS
set channels {}
set band_bottom $core_bottom
set band_top $core_top
dict for {side row} $rows {
    set x $core_left
    set previous ""
    foreach item $row {
        switch -regexp -matchvar match -- $item {
            {^channel$} - {^gap$} {
                set opening $x
                set x [expr {$x + ($item eq "gap" ? $gap : $channel)}]
            }
            {^(\w+):(\w+)$} {
                lassign $match - key orientation
                set inst [dict get $macros $key]
                set width [macro_width $macros $key]
                set height [microns [[$inst getMaster] getHeight]]
                set rounding ceil
                if {[regexp {^\w+:\w+$} $previous]} {
                    set x [expr {$x + $::env(FP_ABUT_SPACE)}]
                }
                if {$item eq [lindex $row end]} {
                    set x [expr {$core_right - $width}]
                    set rounding floor
                }
                set y [expr {$side eq "north" ? $core_top - $height : $core_bottom}]
                place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
                pin_on_track $inst $rounding
                set box [$inst getBBox]
                set x [microns [$box xMin]]
                if {$previous in {channel gap}} {
                    lappend channels [list $side $previous $opening $x]
                }
                if {$side eq "north"} {
                    set band_top [expr {min($band_top, [microns [$box yMin]])}]
                } else {
                    set band_bottom [expr {max($band_bottom, [microns [$box yMax]])}]
                }
                $inst setPlacementStatus FIRM
                set x [microns [$box xMax]]
            }
        }
        set previous $item
    }
    if {abs($x - $core_right) > $::env(FP_FLUSH_TOLERANCE)} {
        error "floorplan: the $side row ends at $x, not at the core edge $core_right"
    }
}
foreach span $channels {
    lassign $span side kind left right
    puts [format "floorplan: %s %s from %.3f to %.3f um, %.3f um wide" $side $kind $left $right [expr {$right - $left}]]
    if {[expr {$right - $left}] < $::env(FP_CHANNEL_MIN) - 0.001} {
        error "floorplan: the $side $kind at $left um is under $::env(FP_CHANNEL_MIN) um"
    }
    if {$kind eq "gap"} {
        set gap_left $left
        set gap_right $right
    }
}

# ROWS AND TAPS
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO)

# CHANNEL KEEP-OUTS
# Soft blockages over each channel's mouth keep logic out of the corner where the pins' wires turn into
# the band; the channels behind them take logic, taps and hold buffers.
set mouth $::env(FP_MOUTH_DEPTH)
foreach span $channels {
    lassign $span side kind left right
    set opening [expr {$side eq "north" ? $band_top : $band_bottom}]
    set box [list $left [expr {$opening - $mouth}] $right [expr {$opening + $mouth}]]
    set blockage [odb::dbBlockage_create $block {*}[lmap value $box {dbu $value}]]
    $blockage setSoft
}

# PINS
# The same ports on the same edges in the same order as the released levels, at places from this outline:
# lens A's stream in the upper half of the band's west edge and lens B's in the lower half, the map link
# along the band's east edge, the register port with its clock and reset above the north gap, core_clk at
# the middle of the south edge with the resets and test ports beside it, and the scan ports along it.
proc spread {names edge from to} {
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set position [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west { set layer $::env(PIN_LAYER_HORIZONTAL); set location [list 0 $position] }
            east { set layer $::env(PIN_LAYER_HORIZONTAL); set location [list $::die_width $position] }
            south { set layer $::env(PIN_LAYER_VERTICAL); set location [list $position 0] }
            north { set layer $::env(PIN_LAYER_VERTICAL); set location [list $position $::die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc ports {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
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
spread [concat [lrange $register_port 0 $half-1] [ports reg_clk] [ports reg_rst_n] [lrange $register_port $half end]] \
    north $gap_left $gap_right

place_pin -pin_name core_clk -layer $::env(PIN_LAYER_VERTICAL) -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
spread [concat [ports core_rst_n] [ports scan_en] [ports test_mode]] south [expr {$die_width / 2 - 6}] [expr {$die_width / 2 - 1}]
set scan {}
for {set chain 0} {$chain < [llength [ports scan_in*]]} {incr chain} {
    lappend scan scan_in\[$chain\] scan_out\[$chain\]
}
spread $scan south $core_left $core_right

# REPORT
# The base flow's figures, with the band and the channels that the trial's density report reads
set band_area [expr {$core_width * ($band_top - $band_bottom)}]
set channel_area 0.0
foreach span $channels {
    lassign $span side kind left right
    set depth [expr {$side eq "north" ? $core_top - $band_top : $band_bottom - $core_bottom}]
    set channel_area [expr {$channel_area + ($right - $left) * $depth}]
}
set report [open $::env(BUILD_DIR)/floorplan.txt w]
puts $report [format "cell_area_um2 %.3f" $cell_area]
puts $report [format "macro_area_um2 %.3f" $macro_area]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "die_area_um2 %.3f" [expr {$die_width * $die_height}]]
puts $report [format "aspect %.4f" $aspect]
puts $report [format "utilization_pct %.3f" $utilization]
puts $report [format "channel_um %.3f" $channel]
puts $report [format "north_gap_um %.3f" $gap]
puts $report [format "band_um %.3f %.3f" $band_bottom $band_top]
puts $report [format "band_area_um2 %.3f" $band_area]
puts $report [format "channel_area_um2 %.3f" $channel_area]
foreach span $channels {
    lassign $span side kind left right
    puts $report [format "channel %s %s %.3f %.3f" $side $kind $left $right]
}
close $report

write_stage floorplan
