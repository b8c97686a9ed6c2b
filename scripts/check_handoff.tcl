set level $::env(LEVEL)
set check_side $::env(SIDE)
set work [expr {[info exists ::env(HANDOFF_CHECK_DIR)] ? $::env(HANDOFF_CHECK_DIR) : "$::env(HANDOFF_DIR)/check"}]
set views $::env(HANDOFF_DIR)/$level
set interfaces {dwa dwb map csr}
set compared {core min_period}
foreach interface $interfaces {
    foreach figure {setup hold out_max out_min} {
        lappend compared $interface $figure
    }
}
set corners $::env(HANDOFF_CORNERS)

# A view may differ from the block by 3 ps. Its tables are interpolated between slews and loads, and no
# figure of the base differed by more than 2 ps. The faults that the check must find are larger: a clock
# driver counted into every arc is worth about 25 ps, and a view written with another corner loaded beside
# its own takes that corner's figures.
set tolerance 3.0

proc give_up {message} {
    puts "FAIL handoff $::level: $message"
    exit 1
}

# COMPARISON
if {$check_side eq "compare"} {
    set failures 0
    puts [format "%-6s %-5s %-10s %9s %9s %8s" corner port figure block view diff]
    foreach corner $corners {
        foreach kind {block view} {
            set name $work/${kind}_$corner.txt
            if {![file exists $name]} {
                give_up "no $kind figures at $corner ($name)"
            }
            set file [open $name]
            set found($kind) [read $file]
            close $file
        }
        foreach {interface figure} $compared {
            foreach kind {block view} {
                if {![dict exists $found($kind) $interface $figure]} {
                    give_up "no $kind figure $interface $figure at $corner"
                }
                set value($kind) [dict get $found($kind) $interface $figure]
            }
            set difference [expr {$value(view) - $value(block)}]
            set verdict ""
            if {abs($difference) > $tolerance} {
                set verdict "  FAIL"
                incr failures
            }
            puts [format "%-6s %-5s %-10s %9.1f %9.1f %+8.1f%s" $corner $interface $figure $value(block) $value(view) $difference $verdict]
        }
    }
    if {$failures} {
        give_up "$failures figures of the views differ from the block by more than $tolerance ps"
    }
    puts "PASS handoff $level: every figure at [join $corners {, }] within $tolerance ps of the block"
    exit 0
}

# AGAINST ANOTHER LEVEL
# A metal-only ECO keeps its base level's clock arrivals and port timing. The block figures and mean clock
# arrivals of this level are compared with the other level's within HANDOFF_AGAINST_TOLERANCE, apart from the
# interfaces that HANDOFF_AGAINST_EXCEPT names, whose paths pass through the change.
if {$check_side eq "against"} {
    set other $::env(HANDOFF_AGAINST)
    set other_level [file tail $other]
    set limit $::env(HANDOFF_AGAINST_TOLERANCE)
    set excepted $::env(HANDOFF_AGAINST_EXCEPT)
    set failures 0
    puts [format "%-6s %-8s %-10s %9s %9s %8s" corner port figure $other_level $level diff]
    foreach corner $corners {
        foreach {kind directory} [list other $other this $::env(HANDOFF_DIR)] {
            set name $directory/check/block_$corner.txt
            if {![file exists $name]} { give_up "no block figures at $corner ($name)" }
            set file [open $name]
            set found($kind) [read $file]
            close $file
            set name $directory/logs/check_block_$corner.log
            if {![file exists $name]} { give_up "no block log at $corner ($name)" }
            set file [open $name]
            set text [read $file]
            close $file
            if {![regexp {mean arrival \w+: core_clk ([-\d.]+) ps, reg_clk ([-\d.]+) ps} $text -> core reg]} {
                give_up "no mean arrival in $name"
            }
            dict set found($kind) arrival core_clk $core
            dict set found($kind) arrival reg_clk $reg
        }
        foreach {interface figure} [concat $compared {arrival core_clk arrival reg_clk}] {
            foreach kind {other this} {
                if {![dict exists $found($kind) $interface $figure]} {
                    give_up "no figure $interface $figure at $corner"
                }
                set value($kind) [dict get $found($kind) $interface $figure]
            }
            set difference [expr {$value(this) - $value(other)}]
            set verdict ""
            if {$interface in $excepted} {
                set verdict "  (through the change)"
            } elseif {abs($difference) > $limit} {
                set verdict "  FAIL"
                incr failures
            }
            puts [format "%-6s %-8s %-10s %9.1f %9.1f %+8.1f%s" $corner $interface $figure $value(other) $value(this) $difference $verdict]
        }
    }
    if {$failures} {
        give_up "$failures figures differ from $other_level's by more than $limit ps"
    }
    puts "PASS handoff $level: clock arrivals and port figures at [join $corners {, }] within $limit ps of $other_level's, apart from [join $excepted {, }]"
    exit 0
}

set corner $::env(CORNER)
set_thread_count $::env(FLOW_THREADS)

# CONSTRAINTS
# The functional SDC sets its port budgets against the mean register arrival, which the top cannot find inside
# a timing view. Both sides therefore take the budgets against the clock at the block's clock pins. The
# figures below do not depend on the budgets, only on where the clock edge is taken.
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
regsub -all {\[at_mean_arrival (\w+)\]} $constraints {[list -clock \1]} constraints
if {$check_side eq "view"} {
    # The views' delay arcs are nominal and their setup and hold checks carry the block's derates, so the top
    # keeps the derate of 5%. The macros' own derate acts inside the block and the top has no macro.
    regsub -all -line {^.*typical_only.*$} $constraints "" constraints
}
set sdc $work/${check_side}_$corner.sdc
set file [open $sdc w]
puts $file $constraints
close $file

# DESIGN
set status [catch {
    if {$check_side eq "block"} {
        foreach lib [concat $::env(HANDOFF_LIB_FILES) $::env(MACRO_LIB_FILES)] {
            read_liberty $lib
        }
        read_db $::env(BUILD_DIR)/final.odb
        set spef ${views}_$corner.spef
    } else {
        # The top instantiates the block once, with every port brought straight out.
        set file [open $views.v]
        set netlist [read $file]
        close $file
        set declarations [regexp -all -inline -line {^\s*(?:input|output)\s*(?:\[\d+:\d+\])?\s*\w+;} $netlist]
        set names [lmap declaration $declarations { lindex [regexp -inline {(\w+);} $declaration] 1 }]
        set top [open $work/chip_top.v w]
        puts $top "module chip_top ([join $names {, }]);"
        foreach declaration $declarations {
            puts $top "  [string trim $declaration]"
        }
        puts $top "  $::env(DESIGN) u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
        puts $top "endmodule"
        close $top

        read_lef $::env(TECH_LEF)
        read_lef [expr {[info exists ::env(HANDOFF_ABSTRACT)] ? $::env(HANDOFF_ABSTRACT) : "$views.lef"}]
        # The kit's cells at the same corner drive the inputs, as at the top.
        foreach lib $::env(HANDOFF_LIB_FILES) {
            read_liberty $lib
        }
        read_liberty [expr {[info exists ::env(HANDOFF_LIBERTY)] ? $::env(HANDOFF_LIBERTY) : "${views}_$corner.lib"}]
        read_verilog $work/chip_top.v
        link_design chip_top
        set spef ""
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    if {$spef ne ""} {
        read_spef $spef
    }
} message]
if {$status} {
    give_up "cannot load the $check_side side at $corner: $message"
}

# The top balances its neighbours to these arrivals, so they are logged beside the figures.
if {$check_side eq "block"} {
    puts [format "mean arrival %s: core_clk %.1f ps, reg_clk %.1f ps" $corner [mean_clock_arrival core_clk] [mean_clock_arrival reg_clk]]
}

# ABSTRACT AGAINST LIBERTY
# Every pin of the abstract must be a pin of the Liberty cell, and the supply pins must reach M8 and M9.
if {$check_side eq "view"} {
    set master [[ord::get_db] findMaster $::env(DESIGN)]
    set cell [get_lib_cells */$::env(DESIGN)]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            set layers {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
            set layers [lsort -unique $layers]
            if {"M8" ni $layers || "M9" ni $layers} {
                give_up "supply pin $name of the abstract lies on [join $layers {, }], not on M8 and M9"
            }
            continue
        }
        if {[llength [get_lib_pins -quiet [get_full_name $cell]/$name]] == 0} {
            give_up "pin $name of the abstract is not in the $corner Liberty"
        }
    }
}

# PORT FIGURES
# setup and hold are the time before and after the clock edge at the clock pin within which an input must
# be steady, clock uncertainty included. out_max and out_min are the latest and earliest change of an output
# after that edge.
proc worst {direction ports delay} {
    set paths [find_timing_paths $direction $ports -path_delay $delay -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        give_up "no $delay path $direction [get_full_name [lindex $ports 0]] on the $::check_side side"
    }
    lindex [lsort -real -command {apply {{a b} { expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1} }}} $paths] 0
}

proc data_delay {path} {
    expr {[get_property $path arrival] - [get_property [lindex [get_property $path points] 0] arrival]}
}

set results {}
foreach interface $interfaces {
    set inputs [get_ports -filter "direction == input" ${interface}_*]
    set outputs [get_ports -filter "direction == output" ${interface}_*]

    set path [worst -from $inputs max]
    set period [get_property [get_property $path endpoint_clock] period]
    dict set results $interface setup [expr {$period + [data_delay $path] - [get_property $path required]}]

    set path [worst -from $inputs min]
    dict set results $interface hold [expr {[get_property $path required] - [data_delay $path]}]

    set path [worst -to $outputs max]
    dict set results $interface out_max [get_property $path arrival]

    set path [worst -to $outputs min]
    dict set results $interface out_min [get_property $path arrival]
}

# CORE CLOCK PERIOD
# The view gives the shortest core_clk period of the paths inside the block as a minimum_period check, and
# the block gives it as the period less its worst setup slack between registers and macros.
if {$check_side eq "block"} {
    # Every port of the block is timed ahead of the first path inside it, so the search reaches past them.
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        # The resets' paths through the synchronizers' clear arcs start at an unclocked port.
        set clock [get_property $path endpoint_clock]
        set start_clock [get_property $path startpoint_clock]
        if {$clock eq "" || $start_clock eq ""} continue
        if {[get_name $clock] ne "core_clk" || [get_name $start_clock] ne "core_clk"} continue
        set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {[string first / [lindex $ends 0]] < 0 || [string first / [lindex $ends 1]] < 0} continue
        dict set results core min_period [expr {[get_property $clock period] - [get_property $path slack]}]
        break
    }
} else {
    sta::redirect_string_begin
    report_check_types -min_period -verbose
    set report [sta::redirect_string_end]
    if {[regexp {u_block/core_clk\s+[-\d.]+\s+period\s+-?([\d.]+)\s+min period} $report -> period]} {
        dict set results core min_period $period
    }
}
if {![dict exists $results core]} {
    give_up "no core_clk period inside the block on the $check_side side at $corner"
}

set file [open $work/${check_side}_$corner.txt w]
dict for {interface values} $results {
    puts $file [list $interface $values]
    puts "$check_side $corner $interface [dict map {figure value} $values { format %.1f $value }]"
}
close $file
