# QUEUE BANKS
# Each queue's two banks stand in one column on its side of the pair's pin channel, bank 0 under bank 1. Bank 0 is
# flipped north to south, so that the read data pins of both banks meet at the row boundary, where the read mux sits
# in the channel. The write data pins are then about 22 um apart, and both take the transport's one bus.
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]
set bank_gap 1.08
set placed 0
foreach inst $queues {
    if {![regexp {g_pair\D*(\d)\D*g_output\D*(\d)\D*u_bank(\d)} [$inst getName] -> pair side bank]} {
        error "queue macro [$inst getName] has no pair, output and bank in its name"
    }
    set x [expr {[lindex $pair_left $pair] + $side * ($queue_width + $queue_pin_channel)}]
    set y [expr {$queue_bottom + $bank * ($queue_height + $bank_gap)}]
    set orient [dict get {0 {R180 MY} 1 {MX R0}} $side]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $orient $bank]
    incr placed
}
if {$placed != 16} {
    error "the register-file derivative needs 16 queue banks, the netlist has $placed"
}
