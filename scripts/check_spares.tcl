set name [expr {[info exists ::env(DEF_FILE)] ? [file tail $::env(DEF_FILE)] : "layout"}]
set share_min 0.8
set share_max 1.5
set lvt_min 80.0

proc give_up {message} {
    puts "FAIL spares $::name: $message"
    exit 1
}

# INPUTS
foreach variable {DEF_FILE SPARE_LIST FLOORPLAN_REPORT KIT_WITHDRAWN SPARE_KINDS SPARE_TIE SPARE_SPREAD_MAX TECH_LEF SC_LEFS MACRO_LEFS FLOW_DIR} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
        give_up "no $variable given"
    }
}
foreach path [list $::env(DEF_FILE) $::env(SPARE_LIST) $::env(FLOORPLAN_REPORT) $::env(KIT_WITHDRAWN)] {
    if {![file readable $path] || [file size $path] == 0} {
        give_up "$path is missing or empty"
    }
}
set spread_max $::env(SPARE_SPREAD_MAX)
if {![string is double -strict $spread_max] || $spread_max <= 0} {
    give_up "spread limit '$spread_max' is not a distance"
}
set kinds $::env(SPARE_KINDS)
set tie_cell $::env(SPARE_TIE)
set expected [lsort [concat $kinds [list $tie_cell]]]
set list_name [file tail $::env(SPARE_LIST)]

# SPARE LIST
# instance cell x_um y_um orientation clock, after one header line
set listed [dict create]
set channel [open $::env(SPARE_LIST)]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields instance cell x y orientation clock
    if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y]
        || $orientation ni {R0 R90 R180 R270 MX MY MXR90 MYR90} || $clock ni {core_clk reg_clk -}} {
        close $channel
        give_up "line $number of $list_name not understood: $line"
    }
    if {[dict exists $listed $instance]} {
        close $channel
        give_up "$instance is listed twice in $list_name"
    }
    dict set listed $instance [list $cell $x $y $orientation $clock]
}
close $channel
if {[dict size $listed] == 0} {
    give_up "$list_name names no spare cell"
}
set listed_groups [lsort -unique [lmap instance [dict keys $listed] { regsub {_[^_]+$} $instance "" }]]

# FLOORPLAN REPORT
set band_top ""
set gap {}
set channel [open $::env(FLOORPLAN_REPORT)]
foreach line [split [read $channel] \n] {
    regexp {^band_um \S+ (\S+)$} $line -> band_top
    if {[regexp {^channel north gap (\S+) (\S+)$} $line -> left right]} { set gap [list $left $right] }
}
close $channel
if {![string is double -strict $band_top] || [llength $gap] != 2} {
    give_up "[file tail $::env(FLOORPLAN_REPORT)] gives no band or no north gap"
}

# WITHDRAWN CELLS
set channel [open $::env(KIT_WITHDRAWN)]
set withdrawn [regexp -all -inline {\S+} [read $channel]]
close $channel
if {[llength $withdrawn] == 0} {
    give_up "$::env(KIT_WITHDRAWN) names no cell"
}

# LAYOUT
if {[catch {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(DEF_FILE)
    source $::env(FLOW_DIR)/netlist.tcl
} message]} {
    give_up "cannot read the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getRows]] == 0} {
    give_up "the layout has no rows"
}
set dbu [$block getDefUnits]
foreach kind [concat $kinds [list $tie_cell]] {
    if {[[ord::get_db] findMaster $kind] eq "NULL"} {
        give_up "no cell $kind in the libraries"
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

set faults [dict create]
proc fault {check detail} {
    dict lappend ::faults $check $detail
}

proc report {check summary} {
    if {![dict exists $::faults $check]} {
        puts "PASS spares $::name: $check: $summary"
        return
    }
    set found [dict get $::faults $check]
    foreach detail [lrange $found 0 19] {
        puts "FAIL spares $::name: $check: $detail"
    }
    if {[llength $found] > 20} {
        puts "FAIL spares $::name: $check: [expr {[llength $found] - 20}] more faults"
    }
}

# SPARE CELLS AND GROUPS
# Standard cells are counted as placed instances of core cells, spares, ties and the clock tree among
# them, without fillers, decaps and taps.
set groups [dict create]
set spares {}
set standard 0
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        continue
    }
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
        && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
        incr standard
    }
    set instance [$inst getName]
    if {![string match spare_g* $instance]} continue
    if {![regexp {^(spare_g\d+)_[A-Za-z0-9]+$} $instance -> group]} {
        fault kinds "$instance is not named spare_g<NN>_<kind>"
        continue
    }
    dict lappend groups $group $inst
    lappend spares $inst
}
if {[llength $spares] == 0} {
    give_up "no spare cell (spare_g<NN>_<kind>) in the layout"
}

# Group centres from the bounding box of each group's cells
set centres [dict create]
dict for {group members} $groups {
    set left 1e12
    set bottom 1e12
    set right -1e12
    set top -1e12
    foreach inst $members {
        set box [$inst getBBox]
        set left [expr {min($left, [um [$box xMin]])}]
        set bottom [expr {min($bottom, [um [$box yMin]])}]
        set right [expr {max($right, [um [$box xMax]])}]
        set top [expr {max($top, [um [$box yMax]])}]
    }
    dict set centres $group [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}

# COUNT
set cells [llength $spares]
set group_count [dict size $groups]
set share [expr {$standard ? 100.0 * $cells / $standard : 0.0}]
if {$share < $share_min || $share > $share_max} {
    fault count [format "%d spare cells are %.2f%% of %d placed standard cells, planned %s to %s%%" \
        $cells $share $standard $share_min $share_max]
}
if {$group_count != [llength $listed_groups] || $cells != [dict size $listed]} {
    fault count "$cells spare cells in $group_count groups in the layout, $list_name lists [dict size $listed] in [llength $listed_groups]"
}
report count [format "%d spare cells in %d groups, %.2f%% of %d placed standard cells (spares, ties and clock tree included, fillers, decaps and taps not), planned %s to %s%%, as %s lists" \
    $cells $group_count $share $standard $share_min $share_max $list_name]

# KINDS
proc remove_one {items item} {
    set at [lsearch -exact $items $item]
    expr {$at < 0 ? $items : [lreplace $items $at $at]}
}

set lvt 0
dict for {group members} $groups {
    set masters [lsort [lmap inst $members { [$inst getMaster] getName }]]
    if {$masters ne $expected} {
        set missing $expected
        set extra {}
        foreach master $masters {
            if {$master in $missing} {
                set missing [remove_one $missing $master]
            } else {
                lappend extra $master
            }
        }
        set detail "$group holds [llength $masters] cells"
        if {[llength $missing]} { append detail ", lacks [join $missing {, }]" }
        if {[llength $extra]} { append detail ", has [join $extra {, }] beyond the kinds" }
        fault kinds $detail
    }
}
foreach inst $spares {
    set master [[$inst getMaster] getName]
    if {$master in $withdrawn} {
        fault kinds "[$inst getName] is $master, a withdrawn cell"
    }
    if {[string match *_ASAP7_75t_L $master]} { incr lvt }
}
set lvt_share [expr {100.0 * $lvt / $cells}]
if {$lvt_share < $lvt_min} {
    fault kinds [format "%d of %d spare cells LVT (%.1f%%), at least %s%%" $lvt $cells $lvt_share $lvt_min]
}
report kinds [format "each of the %d groups holds one of each of the %d kinds and one %s, none withdrawn, %d of %d LVT (%.1f%%, at least %s%%)" \
    $group_count [llength $kinds] $tie_cell $lvt $cells $lvt_share $lvt_min]

# PLACEMENT
dict for {instance entry} $listed {
    lassign $entry cell x y orientation
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        fault placement "$instance of $list_name is not in the layout"
        continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne $cell} {
        fault placement "$instance is $master, listed as $cell"
    }
    lassign [$inst getLocation] at_x at_y
    if {abs([um $at_x] - $x) > 0.0005 || abs([um $at_y] - $y) > 0.0005} {
        fault placement [format "%s at (%.3f %.3f) um, listed at (%.3f %.3f)" $instance [um $at_x] [um $at_y] $x $y]
    }
    if {[$inst getOrient] ne $orientation} {
        fault placement "$instance in orientation [$inst getOrient], listed $orientation"
    }
}
# The database reads DEF's FIXED as FIRM.
foreach inst $spares {
    if {![dict exists $listed [$inst getName]]} {
        fault placement "[$inst getName] is not in $list_name"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        fault placement "[$inst getName] is [$inst getPlacementStatus], not FIXED"
    }
}
report placement "all $cells spare cells FIXED at the places and orientations that $list_name gives"

# SPREAD
# Row sites are sampled every micron; rows stop at the macros, and a sample inside a macro is skipped
# all the same.
proc farthest_site {rows centres macros} {
    set worst -1.0
    set where {}
    set samples 0
    foreach row $rows {
        lassign $row left right y
        set blocked {}
        foreach box $macros {
            lassign $box macro_left macro_bottom macro_right macro_top
            if {$y > $macro_bottom && $y < $macro_top} { lappend blocked [list $macro_left $macro_right] }
        }
        set lines [lmap centre $centres { list [lindex $centre 0] [expr {([lindex $centre 1] - $y) ** 2}] }]
        set steps [expr {int(floor($right - $left))}]
        for {set step 0} {$step <= $steps} {incr step} {
            set x [expr {min($left + $step, $right)}]
            set inside 0
            foreach span $blocked {
                if {$x > [lindex $span 0] && $x < [lindex $span 1]} { set inside 1 }
            }
            if {$inside} continue
            incr samples
            set nearest 1e12
            foreach line $lines {
                lassign $line centre_x dy2
                set distance [expr {($x - $centre_x) ** 2 + $dy2}]
                if {$distance < $nearest} { set nearest $distance }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set where [list $x $y]
            }
        }
    }
    list [expr {sqrt($worst)}] $where $samples
}

set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [um [$box xMin]] [um [$box xMax]] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
}]
lassign [farthest_site $rows [dict values $centres] $macro_boxes] worst where samples
lassign $where worst_x worst_y
set nearest_group ""
set nearest 1e12
dict for {group centre} $centres {
    set distance [expr {hypot([lindex $centre 0] - $worst_x, [lindex $centre 1] - $worst_y)}]
    if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $group
    }
}
if {$samples == 0} {
    fault spread "no row site found to sample"
} elseif {$worst > $spread_max} {
    fault spread [format "the site at (%.2f %.2f) um is %.2f um from the nearest group centre (%s), more than %s um" \
        $worst_x $worst_y $worst $nearest_group $spread_max]
}
report spread [format "every row site within %.2f um of a group centre, at most %s um (%d sites sampled at 1 um, farthest at (%.2f %.2f) um from %s)" \
    $worst $spread_max $samples $worst_x $worst_y $nearest_group]

# TIES
set tied_inputs 0
set open_outputs 0
dict for {group members} $groups {
    set ties [lmap inst $members { if {[[$inst getMaster] getName] ne $tie_cell} continue; set inst }]
    set tie_net NULL
    if {[llength $ties] == 1} {
        foreach iterm [[lindex $ties 0] getITerms] {
            if {[$iterm isOutputSignal]} { set tie_net [$iterm getNet] }
        }
        if {$tie_net eq "NULL"} {
            fault ties "[[lindex $ties 0] getName] drives no net"
        }
    } else {
        fault ties "$group has [llength $ties] tie cells"
    }
    foreach inst $members {
        if {[[$inst getMaster] getName] eq $tie_cell} continue
        set register [is_register $inst]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$register} {
                if {$pin ne "D"} continue
            } elseif {[$iterm isOutputSignal]} {
                if {$net eq "NULL"} {
                    incr open_outputs
                    continue
                }
                set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
                if {$loads > 0} {
                    fault ties "[$inst getName] output $pin drives $loads pins on net [$net getName]"
                } else {
                    incr open_outputs
                }
                continue
            } elseif {![$iterm isInputSignal]} {
                continue
            }
            if {$tie_net eq "NULL" || $net ne $tie_net} {
                set on [expr {$net eq "NULL" ? "unconnected" : "on net [$net getName]"}]
                fault ties "[$inst getName] pin $pin is $on, not on its group's tie cell"
            } else {
                incr tied_inputs
            }
        }
    }
}
report ties "$tied_inputs logic inputs and flop D pins on their own group's tie cell, $open_outputs logic outputs open"

# CLOCKS AND CHAINS
# The scan path is followed through buffers and inverters, and the scan enable through buffers and an
# even number of inverters.
proc passes_through {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc scan_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return [list none "" $inversions] }
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} { return [list port [$driver getName] $inversions] }
        if {$kind ne "cell"} { return [list none "" $inversions] }
        set inst [$driver getInst]
        if {![passes_through $inst]} { return [list cell $driver $inversions] }
        if {[string match INV* [[$inst getMaster] getName]]} { incr inversions }
        set input [single_input $inst]
        if {$input eq ""} { return [list none "" $inversions] }
        set net [$input getNet]
    }
    list none "" $inversions
}

proc scan_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[passes_through $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                } else {
                    lappend found [list cell $iterm]
                }
            }
        }
        set nets $next
    }
    return $found
}

set on_clock [dict create core_clk 0 reg_clk 0]
set in_gap 0
set flops 0
dict for {group members} $groups {
    lassign [dict get $centres $group] centre_x centre_y
    set north_gap [expr {$centre_x >= [lindex $gap 0] && $centre_x <= [lindex $gap 1] && $centre_y > $band_top}]
    foreach inst $members {
        if {![is_register $inst]} continue
        incr flops
        set instance [$inst getName]
        set root [clock_root [$inst findITerm CLK]]
        if {$root in {core_clk reg_clk}} {
            dict incr on_clock $root
        } else {
            fault clocks "$instance CLK traces to '$root', not to core_clk or reg_clk"
        }
        if {[dict exists $listed $instance] && [lindex [dict get $listed $instance] 4] ne $root} {
            fault clocks "$instance is clocked from '$root', listed on [lindex [dict get $listed $instance] 4]"
        }
        if {$north_gap} {
            incr in_gap
            if {$root ne "reg_clk"} {
                fault clocks "$instance stands in the north gap and is clocked from '$root', not reg_clk"
            }
        }

        lassign [scan_source [[$inst findITerm SI] getNet]] kind source
        if {$kind eq "port" && [string match scan_in* $source]} {
            set before ""
        } elseif {$kind eq "cell" && [is_register [$source getInst]] && [[$source getMTerm] getName] eq "QN"} {
            set before [$source getInst]
        } else {
            set what [expr {$kind eq "cell" ? "[[$source getInst] getName]/[[$source getMTerm] getName]" : "$kind $source"}]
            fault clocks "$instance SI is driven by $what, not by a flop's QN or a scan_in port"
            set before ""
        }
        set loads [scan_loads [[$inst findITerm QN] getNet]]
        set after ""
        if {[llength $loads] != 1} {
            fault clocks "$instance QN reaches [llength $loads] loads, not exactly one scan input or scan_out port"
        } else {
            lassign [lindex $loads 0] kind load
            if {$kind eq "cell"} {
                if {[is_register [$load getInst]] && [[$load getMTerm] getName] eq "SI"} {
                    set after [$load getInst]
                } else {
                    fault clocks "$instance QN reaches [[$load getInst] getName]/[[$load getMTerm] getName], not a flop's SI"
                }
            } elseif {![string match scan_out* $load]} {
                fault clocks "$instance QN reaches port $load, not a scan_out port"
            }
        }
        foreach neighbour [list $before $after] {
            if {$neighbour eq ""} continue
            set neighbour_root [clock_root [$neighbour findITerm CLK]]
            if {$neighbour_root ne $root} {
                fault clocks "$instance on '$root' is chained to [$neighbour getName] on '$neighbour_root'"
            }
        }

        lassign [scan_source [[$inst findITerm SE] getNet]] kind source inversions
        if {$kind ne "port" || $source ne "scan_en" || $inversions % 2} {
            set what [expr {$kind eq "cell" ? "[[$source getInst] getName]" : "$kind $source"}]
            fault clocks "$instance SE comes from $what with $inversions inversions, not from scan_en"
        }
    }
}
if {$flops == 0} {
    fault clocks "no spare flop in the layout"
} elseif {[dict get $on_clock reg_clk] == 0} {
    fault clocks "no spare flop is clocked from reg_clk"
}
report clocks "$flops spare flops, [dict get $on_clock core_clk] on core_clk and [dict get $on_clock reg_clk] on reg_clk as listed, $in_gap in the north gap all on reg_clk, each in a chain between flops of its own clock and enabled from scan_en"

# RESULT
set total 0
dict for {check found} $faults {
    incr total [llength $found]
}
if {$total} {
    puts "FAIL spares $name: $total faults"
    exit 1
}
puts "PASS spares $name: $cells cells in $group_count groups, count, kinds, placement, spread, ties, clocks and chains as planned"
