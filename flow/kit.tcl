set kit_dir $::env(KIT_DIR)
file mkdir $kit_dir/lib
file delete $kit_dir/withdrawn.txt

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp wb]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# Index just past the brace that closes the group opened at index start. Quoted strings and comments are
# skipped, so a brace inside them is never counted.
proc group_end {text start} {
    set depth 0
    set index $start
    while {[regexp -indices -start $index {[{}"]|/\*} $text token]} {
        set index [lindex $token 0]
        switch -- [string index $text $index] {
            "\{" {
                incr depth
                incr index
            }
            "\}" {
                incr depth -1
                incr index
                if {$depth == 0} {
                    return $index
                }
            }
            "\"" {
                set index [string first "\"" $text [expr {$index + 1}]]
                if {$index < 0} break
                incr index
            }
            default {
                set index [string first "*/" $text [expr {$index + 2}]]
                if {$index < 0} break
                incr index 2
            }
        }
    }
    error "unbalanced group at character $start"
}

# LIBERTY
set withdrawn_bases $::env(KIT_WITHDRAWN_CELLS)
set flop_tags $::env(KIT_WITHDRAWN_FLOP_TAGS)
set withdrawn [dict create]
set flop_counts [dict create]

foreach source $::env(KIT_SOURCE_LIB_FILES) {
    set text [read_text $source]
    set sequential_library [string match *_SEQ_* [file tail $source]]

    set spans {}
    foreach {cell name} [regexp -all -indices -inline -line {^[ \t]*cell[ \t]*\([ \t]*"?(\w+)"?[ \t]*\)[ \t]*\{} $text] {
        set name [string range $text {*}$name]
        if {![regexp {^(\w+)_ASAP7_75t_([A-Z]+)$} $name -> base tag]} continue
        set named [expr {$base in $withdrawn_bases}]
        if {!($named || ($sequential_library && $tag in $flop_tags))} continue
        set start [lindex $cell 0]
        set end [group_end $text $start]

        # Of a sequential library only the flip-flops go, the cells with an ff group. Its latches and
        # clock gates stay.
        if {!$named} {
            if {![regexp -line {^\s*ff\s*\(} [string range $text $start $end]]} continue
            dict incr flop_counts $tag
        }
        if {[string index $text $end] eq "\n"} {
            incr end
        }
        lappend spans $start $end
        dict lappend withdrawn $name [file tail $source]
    }

    set kept {}
    set from 0
    foreach {start end} $spans {
        append kept [string range $text $from [expr {$start - 1}]]
        set from $end
    }
    append kept [string range $text $from end]
    set target $kit_dir/lib/[file tail [regsub {\.gz$} $source ""]]
    write_text $target $kept
    puts [format "%-52s %3d cells withdrawn" [file tail $target] [expr {[llength $spans] / 2}]]
}

# Every named cell must leave each corner in each Vt, so a renamed or missing cell stops the build.
set corners [llength $::env(KIT_CORNERS)]
foreach base $withdrawn_bases {
    foreach tag $::env(KIT_VT_TAGS) {
        set name ${base}_ASAP7_75t_$tag
        set count [expr {[dict exists $withdrawn $name] ? [llength [dict get $withdrawn $name]] : 0}]
        if {$count != $corners} {
            error "$name withdrawn from $count libraries, expected $corners"
        }
    }
}
dict for {name sources} $withdrawn {
    if {[llength $sources] != $corners} {
        error "$name withdrawn from [llength $sources] libraries, expected $corners"
    }
}
foreach tag $flop_tags {
    if {![dict exists $flop_counts $tag]} {
        error "no flip-flop withdrawn in Vt $tag"
    }
}

# LAYER RC
set factors $::env(KIT_CAP_FACTORS)
set wire_factor $::env(KIT_WIRE_CAP_FACTOR)
set lines {}
foreach line [split [read_text $::env(KIT_SOURCE_SET_RC)] "\n"] {
    if {[regexp {^(\s*set_layer_rc\s+-layer\s+(\S+)\s.*-capacitance\s+)(\S+)(.*)$} $line -> head layer value tail]
        && [dict exists $factors $layer]} {
        set line $head[format %.5E [expr {$value * [dict get $factors $layer]}]]$tail
    } elseif {[regexp {^(\s*set_wire_rc\s.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
        set line $head[format %.5E [expr {$value * $wire_factor}]]$tail
    }
    lappend lines $line
}
write_text $kit_dir/setRC.tcl [join $lines "\n"]

# EXTRACTION RULES
# A table row holds spacing, coupling, fringe and resistance. Every table belongs to the wire on the layer
# that its Metal line names, so its terms to other layers take that wire's factor. RESOVER tables hold
# resistance only and are copied as they are.
set factor 1
set lines {}
foreach line [split [read_text $::env(KIT_SOURCE_RCX_RULES)] "\n"] {
    if {[regexp {^Metal\s+(\d+)\s+(\w+)} $line -> level kind]} {
        set factor 1
        if {$kind ne "RESOVER" && [dict exists $factors M$level]} {
            set factor [dict get $factors M$level]
        }
    } elseif {$factor != 1 && [regexp {^(\s*\S+\s+)(\S+)(\s+)(\S+)(\s+\S+.*)$} $line -> head coupling gap fringe tail]
              && [string is double -strict $coupling] && [string is double -strict $fringe]} {
        foreach column {coupling fringe} {
            if {[set $column] != 0} {
                set $column [format %.6g [expr {[set $column] * $factor}]]
            }
        }
        set line $head$coupling$gap$fringe$tail
    }
    lappend lines $line
}
write_text $kit_dir/rcx_patterns.rules [join $lines "\n"]

# WITHDRAWN LIST
write_text $kit_dir/withdrawn.txt [join [lsort [dict keys $withdrawn]] "\n"]\n
puts "[dict size $withdrawn] cells withdrawn"
