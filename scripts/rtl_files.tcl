# Prints the RTL files of one level: its top's file and, recursively, the file of every module it instantiates.
set top [lindex $argv 0]
set pending [list $top]
set found {}
while {[llength $pending]} {
    set pending [lassign $pending module]
    if {[dict exists $found $module]} continue
    set path rtl/$module.v
    if {![file exists $path]} continue
    dict set found $module $path
    set handle [open $path]
    set text [read $handle]
    close $handle
    foreach {match name} [regexp -all -inline -line {^\s*(\w+)\s+(?:#\s*\(|\w+\s*\()} $text] {
        if {![dict exists $found $name] && [file exists rtl/$name.v]} {
            lappend pending $name
        }
    }
}
puts [lsort [dict values $found]]
