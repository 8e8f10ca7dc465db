# Prints the RTL files of one level: its top's file and, recursively, the file of every module it instantiates.
# A second argument names the queue memory (base or rf64); the register-file derivative reads the queue's module from
# rtl/dtc_queue_ram_rf64.v.
set top [lindex $argv 0]
set queue [expr {[llength $argv] > 1 ? [lindex $argv 1] : "base"}]
set variants [dict create]
if {$queue eq "rf64"} {
    dict set variants dtc_queue_ram rtl/dtc_queue_ram_rf64.v
} elseif {$queue ne "base"} {
    error "unknown queue memory $queue"
}
set pending [list $top]
set found {}
while {[llength $pending]} {
    set pending [lassign $pending module]
    if {[dict exists $found $module]} continue
    set path rtl/$module.v
    if {[dict exists $variants $module]} {
        set path [dict get $variants $module]
    }
    if {![file exists $path]} continue
    dict set found $module $path
    set handle [open $path]
    set text [read $handle]
    close $handle
    foreach {match name} [regexp -all -inline -line {^\s*(\w+)\s+(?:#\s*\(|\w+\s*\()} $text] {
        if {![dict exists $found $name] && ([file exists rtl/$name.v] || [dict exists $variants $name])} {
            lappend pending $name
        }
    }
}
puts [lsort [dict values $found]]
