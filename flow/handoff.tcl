set_thread_count $::env(FLOW_THREADS)

set level $::env(LEVEL)
set out $::env(HANDOFF_DIR)/$level

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(HANDOFF_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]

proc microns {value} {
    expr {double($value) / [[ord::get_db] getDbuPerMicron]}
}

# NETLISTS
set physical_only [concat $::env(FILL_CELLS) $::env(TAP_CELL)]
write_verilog -remove_cells $physical_only $out.v
write_verilog -include_pwr_gnd $out.physical.v

# PARASITICS
# ASAP7 has one set of extraction rules, so the three corners get the same SPEF. Temperature and voltage
# reach the views through the Liberty alone.
source $::env(HANDOFF_SET_RC)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
foreach corner $::env(HANDOFF_CORNERS) {
    write_spef ${out}_$corner.spef
}

# ABSTRACT
# The writer gives the supply pins on M9 only and blocks M8 and M9 over the whole die. The top joins its grid
# on both layers, so the M8 straps are added to the pins, and only the gaps between straps stay blocked.
set draft $::env(HANDOFF_DIR)/abstract.draft.lef
write_abstract_lef -bloat_occupied_layers $draft

set straps [dict create]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M8 M9}} continue
            dict lappend straps $net,$layer [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
}
foreach key {VDD,M8 VDD,M9 VSS,M8 VSS,M9} {
    if {![dict exists $straps $key]} {
        error "handoff: no $key straps in the routed database"
    }
}

proc port_lines {rects layer} {
    set lines [list "      LAYER $layer ;"]
    foreach rect [lsort -unique $rects] {
        lappend lines [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
    }
    return $lines
}

# The M8 straps run east to west and the M9 straps south to north. A gap is the band between two
# neighbouring straps of either net, and the ends of each strap short of the die edge are blocked too.
proc gap_lines {rects layer die_width die_height} {
    set axis [expr {$layer eq "M8" ? 1 : 0}]
    set spans [lsort -real -index 0 [lmap rect $rects { list [lindex $rect $axis] [lindex $rect [expr {$axis + 2}]] }]]
    set end [expr {$axis ? $die_height : $die_width}]
    set lines [list "    LAYER $layer ;"]
    set from 0.0
    foreach span [concat $spans [list [list $end $end]]] {
        lassign $span low high
        if {$low - $from > 1e-6} {
            if {$axis} {
                lappend lines [format "     RECT  0 %.3f %.3f %.3f ;" $from $die_width $low]
            } else {
                lappend lines [format "     RECT  %.3f 0 %.3f %.3f ;" $from $low $die_height]
            }
        }
        set from [expr {max($from, $high)}]
    }
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$axis} {
            lappend lines [format "     RECT  0 %.3f %.3f %.3f ;" $y1 $x1 $y2] [format "     RECT  %.3f %.3f %.3f %.3f ;" $x2 $y1 $die_width $y2]
        } else {
            lappend lines [format "     RECT  %.3f 0 %.3f %.3f ;" $x1 $x2 $y1] [format "     RECT  %.3f %.3f %.3f %.3f ;" $x1 $y2 $x2 $die_height]
        }
    }
    return $lines
}

set file [open $draft]
set lines [split [read $file] "\n"]
close $file
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set abstract {}
set net ""
set dropping ""
foreach line $lines {
    set trimmed [string trim $line]
    if {$dropping eq "port"} {
        if {$trimmed ne "END"} continue
        set dropping ""
    } elseif {$dropping eq "obstruction"} {
        if {[string match "RECT *" $trimmed]} continue
        set dropping ""
    }
    if {[regexp {^  PIN (VDD|VSS)$} $line -> net]} {
        lappend abstract $line
    } elseif {$net ne "" && $trimmed eq "PORT"} {
        lappend abstract $line {*}[port_lines [dict get $straps $net,M8] M8] {*}[port_lines [dict get $straps $net,M9] M9]
        set net ""
        set dropping port
    } elseif {[regexp {^    LAYER (M8|M9) ;$} $line -> layer]} {
        set rects [concat [dict get $straps VDD,$layer] [dict get $straps VSS,$layer]]
        lappend abstract {*}[gap_lines $rects $layer $die_width $die_height]
        set dropping obstruction
    } else {
        lappend abstract $line
    }
}
set file [open $out.lef w]
puts -nonewline $file [join $abstract "\n"]
close $file

# PIN ORDER
# West and east pins are counted from south to north, north and south pins from west to east.
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$box xMin] == [$die xMin]} {
                set edge west
                set along $y
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
                set along $y
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
                set along $x
            } elseif {[$box yMax] == [$die yMax]} {
                set edge north
                set along $x
            } else {
                error "handoff: pin [$bterm getName] is not on the die edge"
            }
            lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
        }
    }
}
set file [open ${out}_pins.txt w]
puts $file [format "%-6s %5s  %-16s %-5s %9s %9s" edge order pin layer x_um y_um]
foreach edge {west north east south} {
    set order 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge along name layer x y
        puts $file [format "%-6s %5d  %-16s %-5s %9.3f %9.3f" $edge [incr order] $name $layer $x $y]
    }
}
close $file
puts "handoff: $level [llength $pins] pins, [llength [dict get $straps VDD,M8]] VDD and [llength [dict get $straps VSS,M8]] VSS straps on M8"
