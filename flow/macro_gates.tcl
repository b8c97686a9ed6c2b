# MACRO CLOCK GATES BESIDE THEIR MACROS
# Where a clock gate drives a macro's clock pin and nothing else (the SRAM wrappers of the macro
# clock-gating RTL), the gate takes the size MACRO_GATE_CELL, made for the macro's 25 fF clock pin, and is
# fixed on the first free sites beside that pin, outside the macro's halo, so that the gated net is a
# short stub and the tree builder ends the macro's branch at the gate. A design whose macros hang on the
# clock tree directly has no such gate, and this step changes nothing in it.

proc gate_sites_free {block x0 y0 x1 y1} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
        set box [$inst getBBox]
        set halo [expr {[[$inst getMaster] isBlock] ? [dbu $::env(MACRO_HALO)] : 0}]
        if {[$box xMin] - $halo < $x1 && [$box xMax] + $halo > $x0 && [$box yMin] - $halo < $y1 && [$box yMax] + $halo > $y0} {
            return 0
        }
    }
    # The soft keep-outs at the channels' mouths only keep the global placer's logic out; a fixed gate may
    # stand in them.
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 0
        }
    }
    return 1
}

proc place_macro_gates {gate_cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $gate_cell]
    if {$master eq "NULL"} {
        error "macro gates: no cell $gate_cell"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set halo [dbu $::env(MACRO_HALO)]
    set rows [$block getRows]
    set report [open $::env(BUILD_DIR)/macro_gates.txt w]
    puts $report "# macro\tgate\tcell\tx (um)\ty (um)\tdistance to the clock pin (um)"
    set count 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set pin [$macro findITerm clk]
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]] || $loads != 1} continue

        # The pin's side of the macro gives the side on which the gate stands.
        set pin_box [$pin getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set macro_box [$macro getBBox]
        set west [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x}]

        # Rows by their distance from the pin, then sites outward from the halo, first free spot wins.
        set candidates [lsort -integer -index 0 [lmap row $rows {
            set row_box [$row getBBox]
            list [expr {abs([$row_box yMin] + $height / 2 - $pin_y)}] $row
        }]]
        set placed 0
        foreach candidate [lrange $candidates 0 11] {
            set row [lindex $candidate 1]
            set row_box [$row getBBox]
            set site [[$row getSite] getWidth]
            set origin [$row_box xMin]
            set y [$row_box yMin]
            for {set step 0} {$step < 40 && !$placed} {incr step} {
                if {$west} {
                    set x [expr {$origin + (([$macro_box xMin] - $halo - $width - $origin) / $site - $step) * $site}]
                } else {
                    set x [expr {$origin + ((([$macro_box xMax] + $halo - $origin) + $site - 1) / $site + $step) * $site}]
                }
                if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
                if {![gate_sites_free $block $x $y [expr {$x + $width}] [expr {$y + $height}]]} continue
                $driver swapMaster $master
                $driver setOrient [$row getOrient]
                $driver setLocation $x $y
                $driver setPlacementStatus FIRM
                set placed 1
            }
            if {$placed} break
        }
        if {!$placed} {
            error "macro gates: no free site beside the clock pin of [$macro getName]"
        }
        set box [$driver getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        puts $report [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f" [$macro getName] [$driver getName] $gate_cell \
            [microns [$box xMin]] [microns [$box yMin]] [microns $distance]]
        incr count
    }
    close $report
    puts "macro gates: $count clock gates of macros sized $gate_cell and fixed beside their clock pins"
}

place_macro_gates $::env(MACRO_GATE_CELL)
