if {[llength $argv] != 2} { puts stderr "usage: clock_gate_scan.tcl IN.v OUT.v"; exit 2 }
lassign $argv source target
set gate_cell sg13g2_slgcp_1
set test_pin SCE
set enable_net scan_en
set tie_cell sg13g2_tielo
set tie_pin L_LO

if {[catch {open $source r} channel]} { puts stderr "clock_gate_scan: $channel"; exit 1 }
set text [read $channel]
close $channel

set name {(?:\\\S+\s|[A-Za-z_][\w$]*)}

# tie-low nets and the cells that drive them
set ties {}
foreach {whole instance net} [regexp -all -inline "\\m$tie_cell\\s+($name)\\s*\\(\\s*\\.$tie_pin\\s*\\(\\s*($name)\\s*\\)\\s*\\)\\s*;" $text] {
    dict set ties [string trim $net] [string trim $instance]
}

# rewrite each gate's test pin
# Synthesis ties the test enable of the clock gates that it infers low. Every such pin joins scan_en, so
# that scan shift opens every gate.
set joined 0
set kept 0
set result ""
set position 0
set gate_pattern "\\m$gate_cell\\s+$name\\s*\\((\[^;\]*)\\)\\s*;"
set matches [regexp -all -inline -indices $gate_pattern $text]
foreach {whole body} $matches {
    lassign $body start end
    set connections [string range $text $start $end]
    if {![regexp "\\.$test_pin\\s*\\(\\s*($name|1'b0|1'h0)\\s*\\)" $connections pin_text net]} {
        puts stderr "clock_gate_scan: a $gate_cell has no $test_pin connection: [string range $text {*}$whole]"
        exit 1
    }
    set net [string trim $net]
    if {$net eq $enable_net} {
        incr kept
    } elseif {[dict exists $ties $net] || $net in {1'b0 1'h0}} {
        regsub "\\.$test_pin\\s*\\(\[^)\]*\\)" $connections ".$test_pin\($enable_net\)" connections
        incr joined
    } else {
        puts stderr "clock_gate_scan: $test_pin of a $gate_cell is on $net, neither $enable_net nor a tie: [string range $text {*}$whole]"
        exit 1
    }
    append result [string range $text $position [expr {$start - 1}]] $connections
    set position [expr {$end + 1}]
}
append result [string range $text $position end]
if {$joined + $kept == 0} { puts stderr "clock_gate_scan: no $gate_cell in $source"; exit 1 }
if {![regexp "\\m(input|wire)\\s+$enable_net\\M" $result] && ![regexp "\\minput\\s+\[^;\]*\\m$enable_net\\M" $result]} {
    puts stderr "clock_gate_scan: $source has no net $enable_net"
    exit 1
}

# tie cells left without loads
proc literal {text} { regsub -all {[][{}()*+?.^$|\\]} $text {\\&} }
set dropped 0
dict for {net instance} $ties {
    set uses [regexp -all "(?:^|\[^\\w$\])[literal $net](?!\[\\w$\])" $result]
    if {$uses > 2} continue
    regsub "\\n\[ \\t\]*$tie_cell\\s+[literal $instance]\\s*\\(\[^;\]*\\)\\s*;\[ \\t\]*" $result "" result
    regsub "\\n\[ \\t\]*wire\\s+[literal $net]\\s*;\[ \\t\]*" $result "" result
    incr dropped
}

set channel [open $target w]
puts -nonewline $channel $result
close $channel
puts "clock_gate_scan: $joined gates joined to $enable_net, $kept already on it, $dropped idle tie cells removed"
