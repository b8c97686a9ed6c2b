set memory_kinds {
    A u_bank_a fakeram_256x64
    B u_bank_b fakeram_256x64
    S u_score fakeram7_256x32
    M u_meas fakeram_256x64
    H u_hist fakeram_256x64
    P u_prof fakeram7_256x32
}

proc memory_key {name} {
    set segments [split [string map {\\ ""} $name] ./]
    foreach {letter instance master} $::memory_kinds {
        set at [lsearch -regexp $segments "^${instance}(\\\[\\d+\\\])?\$"]
        if {$at < 0} continue
        set index ""
        regexp {\[(\d+)\]$} [lindex $segments $at] -> index
        if {$index eq "" && $at > 0} {
            regexp {\[(\d+)\]$} [lindex $segments $at-1] -> index
        }
        return [list $letter$index $master]
    }
    return {}
}
