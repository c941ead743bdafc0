# ==============================================================================
# resolve_period.tcl: core period variable written out as plain values
# ==============================================================================

# The functional constraints take the core period from CORE_PERIOD and
# compute the bounds that follow it. For a view, the block that reads the
# variable and the core_* settings are dropped, and their values written
# into the lines that use them. Run as a script, it reads constraints on
# standard input and writes them out for the period given as its word.
proc resolve_core_period {lines period} {
    namespace eval ::resolved_period {}
    set values {}
    set written {}
    set skip 0
    foreach line $lines {
        if {$skip} {
            if {[regexp {^\s*\}\s*$} $line]} { set skip 0 }
            continue
        }
        if {[regexp {^\s*if \{\[info exists ::env\(CORE_PERIOD\)\]\} \{\s*$} $line]} {
            namespace eval ::resolved_period [list variable core_period [format %.3f $period]]
            dict set values core_period [set ::resolved_period::core_period]
            set skip 1
            continue
        }
        if {[dict exists $values core_period] && [regexp {^\s*set\s+(core_\w+)\s+(.+)$} $line -> name value]} {
            namespace eval ::resolved_period [list variable $name]
            dict set values $name [namespace eval ::resolved_period "set $name $value"]
            continue
        }
        dict for {name value} $values {
            set line [string map [list "\$$name" $value] $line]
        }
        lappend written $line
    }
    if {[llength $lines] && ![dict exists $values core_period] && [lsearch -regexp $lines {CORE_PERIOD}] >= 0} {
        error "resolve_period: CORE_PERIOD is read in a form this script does not know"
    }
    return $written
}

if {[info exists argv0] && [file tail $argv0] eq "resolve_period.tcl"} {
    if {[llength $argv] != 1 || ![string is double -strict [lindex $argv 0]]} {
        puts stderr "resolve_period: give the core period in ns"
        exit 2
    }
    set lines [split [read -nonewline stdin] "\n"]
    if {[catch {resolve_core_period $lines [lindex $argv 0]} written]} {
        puts stderr $written
        exit 2
    }
    puts [join $written "\n"]
}
