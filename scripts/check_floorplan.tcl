foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
source $::env(FLOW_DIR)/memories.tcl
source $::env(FLOW_DIR)/netlist.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set checks [split $::env(CHECKS) ,]
set failures 0

proc um {value} {
    expr {double($value) / $::dbu}
}

proc result {ok item detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

proc wanted {group} {
    expr {"all" in $::checks || $group in $::checks}
}

# OUTLINE
set die [$block getDieArea]
set rows [$block getRows]
if {[llength $rows] > 0} {
    set core_left 1e12
    set core_bottom 1e12
    set core_right -1e12
    set core_top -1e12
    foreach row $rows {
        set box [$row getBBox]
        set core_left [expr {min($core_left, [um [$box xMin]])}]
        set core_bottom [expr {min($core_bottom, [um [$box yMin]])}]
        set core_right [expr {max($core_right, [um [$box xMax]])}]
        set core_top [expr {max($core_top, [um [$box yMax]])}]
    }
} else {
    set core_left [expr {[um [$die xMin]] + $::env(FP_MARGIN)}]
    set core_bottom [expr {[um [$die yMin]] + $::env(FP_MARGIN)}]
    set core_right [expr {[um [$die xMax]] - $::env(FP_MARGIN)}]
    set core_top [expr {[um [$die yMax]] - $::env(FP_MARGIN)}]
}
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_area [expr {$core_width * $core_height}]

if {[wanted outline]} {
    set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
    result [expr {$aspect <= $::env(FP_ASPECT_MAX)}] "outline aspect" \
        [format "core %.3f x %.3f um, aspect %.3f, limit %s" $core_width $core_height $aspect $::env(FP_ASPECT_MAX)]
    set rectangle [expr {[llength [$die getPoints]] <= 4}]
    result $rectangle "outline shape" "die with [llength [$die getPoints]] corners"
}

# FROZEN OUTLINE
if {[wanted frozen]} {
    set same [expr {abs($core_width - $::env(CORE_WIDTH)) < 0.001 && abs($core_height - $::env(CORE_HEIGHT)) < 0.001}]
    result $same "outline frozen" [format "core %.3f x %.3f um, frozen at %s x %s um" \
        $core_width $core_height $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]
}

# UTILIZATION
if {[wanted utilization]} {
    set report [open $::env(FLOORPLAN_REPORT)]
    set figures [dict create {*}[read $report]]
    close $report
    set start [dict get $figures utilization_pct]
    set target $::env(FP_UTILIZATION)
    # A level that keeps the frozen outline with a netlist of its own starts at its own utilization, so
    # the figure is only reported there.
    if {[info exists ::env(UTILIZATION_REPORT_ONLY)] && $::env(UTILIZATION_REPORT_ONLY)} {
        puts [format "NOTE utilization at the floorplan: %.2f%% of the frozen core, which was sized at %s%%" $start $target]
    } else {
        result [expr {abs($start - $target) <= 1.0}] "utilization at the floorplan" \
            [format "%.2f%% of the core, target %s%%" $start $target]
    }
    set same [expr {abs([dict get $figures core_width_um] - $core_width) < 0.01 && abs([dict get $figures core_height_um] - $core_height) < 0.01}]
    result $same "utilization core" [format "floorplan core %.3f x %.3f um, layout core %.3f x %.3f um" \
        [dict get $figures core_width_um] [dict get $figures core_height_um] $core_width $core_height]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    puts [format "NOTE utilization now: %.2f%% of the core" [expr {100 * $area / $core_area}]]
}

# MACROS
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [memory_key [$inst getName]] key master
    if {$key eq ""} {
        result 0 "macro name" "[$inst getName] matches no memory of the plan"
        continue
    }
    dict set macros $key $inst
}

proc macro_box {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set plan [dict create north $::env(FP_NORTH_ROW) south $::env(FP_SOUTH_ROW)]
set channels {}
set gaps {}
if {[wanted macros]} {
    set planned [lmap item [concat {*}[dict values $plan]] { if {![regexp {^(\w+):} $item -> key]} continue; set key }]
    result [expr {[lsort $planned] eq [lsort [dict keys $macros]]}] "macro set" "[dict size $macros] macros: [lsort [dict keys $macros]]"
    dict for {side row} $plan {
        set previous_right $core_left
        set pending ""
        foreach item $row {
            if {$item in {channel gap}} {
                set pending $item
                continue
            }
            regexp {^(\w+):(\w+)$} $item -> key orientation
            if {![dict exists $macros $key]} continue
            set inst [dict get $macros $key]
            lassign [macro_box $inst] left bottom right top
            set actual [$inst getOrient]
            result [expr {$actual eq $orientation}] "macro orientation $key" "[$inst getName] is $actual, planned $orientation"
            set flush [expr {$side eq "north" ? abs($top - $core_top) < 0.001 : abs($bottom - $core_bottom) < 0.001}]
            result $flush "macro row $key" [format "%s row, edge at %.3f um" $side [expr {$side eq "north" ? $top : $bottom}]]
            result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro fixed $key" [$inst getPlacementStatus]
            set space [expr {$left - $previous_right}]
            switch $pending {
                channel {
                    lappend channels [list $side $previous_right $left]
                    result [expr {$space >= $::env(FP_CHANNEL_MIN)}] "macro channel before $key" \
                        [format "%.3f um, at least %s" $space $::env(FP_CHANNEL_MIN)]
                }
                gap {
                    lappend gaps [list $side $previous_right $left]
                    result [expr {$space > 0}] "macro gap before $key" [format "%.3f um" $space]
                }
                default {
                    if {$previous_right == $core_left} {
                        result [expr {$space >= 0 && $space <= $::env(FP_FLUSH_TOLERANCE)}] "macro row start $side" [format "first edge %.3f um, core %.3f um" $left $core_left]
                        set previous_right $right
                        continue
                    }
                    set least $::env(FP_ABUT_SPACE)
                    set most [expr {$least + $::env(FP_FLUSH_TOLERANCE)}]
                    result [expr {$space >= $least - 0.0005 && $space <= $most}] "macro back to back before $key" \
                        [format "%.3f um apart, %.3f to %.3f" $space $least $most]
                }
            }
            set pending ""
            set previous_right $right
        }
        result [expr {abs($previous_right - $core_right) <= $::env(FP_FLUSH_TOLERANCE)}] "macro row end $side" [format "last edge %.3f um, core %.3f um" $previous_right $core_right]
    }
}

if {[wanted macros]} {
    set overlaps {}
    set outside {}
    set keys [dict keys $macros]
    foreach key $keys {
        lassign [macro_box [dict get $macros $key]] left bottom right top
        if {$left < $core_left - 0.001 || $bottom < $core_bottom - 0.001 || $right > $core_right + 0.001 || $top > $core_top + 0.001} {
            lappend outside $key
        }
        foreach other [lrange $keys [lsearch -exact $keys $key]+1 end] {
            lassign [macro_box [dict get $macros $other]] other_left other_bottom other_right other_top
            if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
                lappend overlaps "$key/$other"
            }
        }
    }
    result [expr {[llength $outside] == 0}] "macro inside core" "[llength $outside] outside {$outside}"
    result [expr {[llength $overlaps] == 0}] "macro overlaps" "[llength $overlaps] {$overlaps}"
}

# KEEP-OUTS
if {[wanted blockages] || [wanted keepouts]} {
    set openings [dict create north $core_top south $core_bottom]
    dict for {key inst} $macros {
        lassign [macro_box $inst] left bottom right top
        if {abs($top - $core_top) < 0.001} { dict set openings north [expr {min([dict get $openings north], $bottom)}] }
        if {abs($bottom - $core_bottom) < 0.001} { dict set openings south [expr {max([dict get $openings south], $top)}] }
    }
    set soft [lmap blockage [$block getBlockages] { if {![$blockage isSoft]} continue; set blockage }]
    foreach channel $channels {
        lassign $channel side left right
        set opening [dict get $openings $side]
        set covered 0
        foreach blockage $soft {
            set box [$blockage getBBox]
            if {[um [$box xMin]] <= $left + 0.01 && [um [$box xMax]] >= $right - 0.01 && [um [$box yMin]] < $opening && [um [$box yMax]] > $opening} {
                set covered 1
            }
        }
        result $covered "keep-out channel mouth" [format "%s channel %.1f to %.1f um" $side $left $right]
    }
}

if {[wanted keepouts]} {
    set halo $::env(MACRO_HALO)
    set intruders 0
    set rows_in_halo 0
    dict for {key inst} $macros {
        lassign [macro_box $inst] left bottom right top
        set left [expr {$left - $halo + 0.001}]
        set bottom [expr {$bottom - $halo + 0.001}]
        set right [expr {$right + $halo - 0.001}]
        set top [expr {$top + $halo - 0.001}]
        foreach row $rows {
            set box [$row getBBox]
            if {[um [$box xMin]] < $right && [um [$box xMax]] > $left && [um [$box yMin]] < $top && [um [$box yMax]] > $bottom} {
                incr rows_in_halo
            }
        }
    }
    result [expr {$rows_in_halo == 0}] "keep-out halo rows" "$rows_in_halo rows within $halo um of a macro"
}

# TAPS
if {[wanted taps]} {
    set tapped [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
        set box [$inst getBBox]
        dict lappend tapped [$box yMin] [um [$box xMin]]
    }
    set bare 0
    set beside 0
    foreach row $rows {
        set box [$row getBBox]
        set y [$box yMin]
        set left [um [$box xMin]]
        set right [um [$box xMax]]
        set near_macro 0
        dict for {key inst} $macros {
            lassign [macro_box $inst] macro_left macro_bottom macro_right macro_top
            if {[um $y] < $macro_top && [um [$box yMax]] > $macro_bottom} { set near_macro 1 }
        }
        if {!$near_macro} continue
        incr beside
        set found 0
        if {[dict exists $tapped $y]} {
            foreach x [dict get $tapped $y] {
                if {$x >= $left - 0.001 && $x <= $right + 0.001} { set found 1 }
            }
        }
        if {!$found} { incr bare }
    }
    result [expr {$bare == 0}] "taps beside macros" "$bare of $beside row pieces beside a macro have no tap"
}

# PINS
proc port_side {name} {
    switch -glob -- $name {
        dwa_* - dwb_* { return west }
        map_* { return east }
        csr_* - reg_clk - reg_rst_n { return north }
        core_clk - core_rst_n - scan_* - test_mode { return south }
    }
    return ""
}

if {[wanted pins]} {
    set misplaced {}
    set layers_above {}
    set top_layer [[[$block getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set name [$term getName]
        set side [port_side $name]
        set pins [$term getBPins]
        if {[llength $pins] == 0} {
            lappend misplaced "$name unplaced"
            continue
        }
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set edge [expr {$x <= [$die xMin] + $dbu ? "west" : $x >= [$die xMax] - $dbu ? "east" : $y <= [$die yMin] + $dbu ? "south" : $y >= [$die yMax] - $dbu ? "north" : "inside"}]
                if {$edge ne $side} { lappend misplaced "$name on $edge, planned $side" }
                if {[[$box getTechLayer] getRoutingLevel] > $top_layer} { lappend layers_above "$name on [[$box getTechLayer] getName]" }
                if {$side eq "north" && [llength $gaps] > 0} {
                    lassign [lindex $gaps 0] - gap_left gap_right
                    if {[um $x] < $gap_left || [um $x] > $gap_right} { lappend misplaced "$name outside the north gap" }
                }
                if {$name eq "core_clk"} {
                    set middle [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
                    result [expr {abs([um $x] - $middle) < 1.0}] "pin core_clk" [format "at %.2f um, middle of the south edge %.2f um" [um $x] $middle]
                }
            }
        }
    }
    result [expr {[llength $misplaced] == 0}] "pin sides" "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
    result [expr {[llength $layers_above] == 0}] "pin layers" "[llength $layers_above] above $::env(MAX_ROUTING_LAYER) [lrange $layers_above 0 4]"
}

# ROUTING LAYERS
if {[wanted layers]} {
    result [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "layers signal top" "flow routes signals up to $::env(MAX_ROUTING_LAYER)"
    result [expr {$::env(MIN_ROUTING_LAYER) in {M1 M2}}] "layers signal bottom" "flow routes signals from $::env(MIN_ROUTING_LAYER)"
    set top_layer [[[$block getTech] findLayer M7] getRoutingLevel]
    set high_signal 0
    set decoder [odb::dbWireDecoder]
    set wire_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op ni $wire_ops} continue
            if {[[$decoder getLayer] getRoutingLevel] > $top_layer} { incr high_signal }
        }
    }
    result [expr {$high_signal == 0}] "layers signal wires" "$high_signal signal wire shapes above M7"
    set top_power {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                dict set top_power [[$box getTechLayer] getName] 1
            }
        }
    }
    result [expr {[dict exists $top_power M8] && [dict exists $top_power M9]}] "layers supply" "supply straps on [lsort [dict keys $top_power]]"
}

# SCAN CHAINS
proc through_buffers {net} {
    set pins {}
    set ports {}
    set widest 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr fanout
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } else {
                lappend pins $iterm
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    list $pins $ports $widest
}

proc trace_chain {block chain} {
    set order {}
    set seen {}
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    while {$net ne "NULL"} {
        lassign [through_buffers $net] pins ports
        if {"scan_out\[$chain\]" in $ports} { return [list $order scan_out\[$chain\]] }
        set next [lmap iterm $pins { if {[[$iterm getMTerm] getName] ne "SI"} continue; $iterm getInst }]
        if {[llength $next] != 1 || [dict exists $seen [lindex $next 0]]} break
        set inst [lindex $next 0]
        dict set seen $inst 1
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
    }
    list $order ""
}

if {[wanted chains]} {
    set scan_flops [dict create]
    set clock_of [dict create]
    set async_flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            dict set scan_flops $inst 1
            dict set clock_of $inst [clock_root [$inst findITerm CLK]]
        }
        if {[string match DFF* $master]} { incr async_flops }
    }
    set chain_count [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] scan_in*]]
    set covered 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lassign [trace_chain $block $chain] order end
        incr covered [llength $order]
        set clocks [lsort -unique [lmap inst $order { dict get $clock_of $inst }]]
        set planned [expr {$chain in $::env(SCAN_REG_CHAINS) ? "reg_clk" : "core_clk"}]
        result [expr {$end ne ""}] "chain $chain ends" "[llength $order] flops from scan_in\[$chain\] to [expr {$end eq "" ? "no port" : $end}]"
        result [expr {[llength $order] > 0 && [llength $order] <= $::env(SCAN_MAX_CHAIN)}] "chain $chain length" "[llength $order] flops, at most $::env(SCAN_MAX_CHAIN)"
        result [expr {$clocks eq [list $planned]}] "chain $chain clock" "flops on {$clocks}, planned $planned"
        if {[llength $order]} {
            set last [lindex $order end]
            set own [dict get $clock_of $last]
            set crossing [expr {[llength [lsearch -all -not -exact [crossing_sources $last $clock_of 3] $own]] > 0}]
            result [expr {!$crossing}] "chain $chain last flop" "[$last getName] [expr {$crossing ? "receives" : "receives no"}] crossing from another clock"
        }
    }
    result [expr {$covered == [dict size $scan_flops]}] "chains cover" "$covered of [dict size $scan_flops] scan flops in chains, $async_flops flops with asynchronous reset left out"

    lassign [through_buffers [[$block findBTerm scan_en] getNet]] pins ports widest
    set enables [llength [lmap iterm $pins { if {[[$iterm getMTerm] getName] ne "SE"} continue; set iterm }]]
    result [expr {$enables == [dict size $scan_flops]}] "scan enable reach" "$enables of [dict size $scan_flops] SE pins reached from scan_en"
    result [expr {$widest <= $::env(SCAN_ENABLE_FANOUT)}] "scan enable tree" "largest fanout in the scan_en tree $widest, at most $::env(SCAN_ENABLE_FANOUT)"
}

# THRESHOLD VOLTAGES
if {[wanted vt]} {
    set total 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        incr total
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    set share [expr {$total ? 100.0 * $slvt / $total : 0}]
    result [expr {$share <= $::env(SLVT_MAX_PCT)}] "vt share" [format "SLVT %.1f%% of %d cells, at most %s%%" $share $total $::env(SLVT_MAX_PCT)]
}

puts "check: $failures failed"
exit [expr {$failures ? 1 : 0}]
