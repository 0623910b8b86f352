#!/usr/bin/env tclsh
# Usage: tclsh scripts/cell_usage.tcl -dont_use LIST ?-report FILE? ?-top MODULE? NETLIST.v..

set dont_use ""
set report ""
set top ""
set netlists {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    switch -- $word {
        -dont_use { set dont_use [lindex $argv [incr index]] }
        -report { set report [lindex $argv [incr index]] }
        -top { set top [lindex $argv [incr index]] }
        default {
            if {[string match -* $word]} { puts stderr "cell_usage: unknown option $word"; exit 2 }
            lappend netlists $word
        }
    }
}
if {$dont_use eq "" || ![llength $netlists]} {
    puts stderr "usage: cell_usage.tcl -dont_use LIST ?-report FILE? ?-top MODULE? NETLIST.v.."
    exit 2
}

proc fail {message} {
    puts stderr "cell_usage: $message"
    exit 1
}

if {[catch {open $dont_use r} channel]} { fail $channel }
set removed [lsearch -all -inline -not [lmap line [split [read $channel] "\n"] { string trim $line }] ""]
close $channel
if {![llength $removed]} { fail "the don't-use list $dont_use is empty" }

# READ THE NETLISTS

# Escaped names become one word, comments and attributes go, and the text is cut into statements at
# semicolons and after endmodule.
set instances {}
set declared {}
set modules {}
foreach netlist $netlists {
    if {[catch {open $netlist r} channel]} { fail $channel }
    set module ""
    set statement ""
    set in_comment 0
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        regsub -all {\\\S+} $line {ESCAPED} line
        if {$in_comment} {
            set close [string first "*/" $line]
            if {$close < 0} continue
            set line [string range $line [expr {$close + 2}] end]
            set in_comment 0
        }
        regsub -all {/\*.*?\*/} $line " " line
        regsub {//.*$} $line "" line
        set open [string first "/*" $line]
        if {$open >= 0} {
            set line [string range $line 0 [expr {$open - 1}]]
            set in_comment 1
        }
        if {[regexp {^\s*`} $line]} continue
        regsub -all {\mendmodule\M} $line "endmodule;" line
        append statement " " $line
        while {[set end [string first ";" $statement]] >= 0} {
            set text [string trim [string range $statement 0 [expr {$end - 1}]]]
            set statement [string range $statement [expr {$end + 1}] end]
            regsub -all {\(\*.*?\*\)} $text "" text
            set text [string trim $text]
            if {$text eq ""} continue
            if {[regexp {^module\s+(\w+|ESCAPED)} $text -> name]} {
                if {$module ne ""} { fail "$netlist:$number: module $name inside module $module" }
                set module $name
                dict set modules $module {}
                lappend declared $module
            } elseif {$text eq "endmodule"} {
                if {$module eq ""} { fail "$netlist:$number: endmodule outside a module" }
                set module ""
            } elseif {$module eq ""} {
                fail "$netlist:$number: cannot parse outside a module: [string range $text 0 80]"
            } elseif {[regexp {^(input|output|inout|wire|reg|tri|wand|wor|supply0|supply1|assign|parameter|localparam)\M} $text]} {
                continue
            } elseif {[regexp {^(\w+)\s*(?:#\s*\(.*\)\s*)?(?:[A-Za-z_][\w$]*|ESCAPED)\s*(?:\[[^\]]*\]\s*)?\(.*\)$} $text -> type]} {
                dict incr instances $module,$type
                dict set modules $module [lsort -unique [concat [dict get $modules $module] [list $type]]]
            } else {
                fail "$netlist:$number: cannot parse: [string range $text 0 80]"
            }
        }
    }
    close $channel
    if {$module ne ""} { fail "$netlist ends inside module $module" }
    if {[string trim $statement] ne ""} { fail "$netlist ends in an unfinished statement: [string range [string trim $statement] 0 80]" }
}
if {![dict size $modules]} { fail "no module in [join $netlists {, }]" }

# COUNT THROUGH THE HIERARCHY

set used {}
dict for {module types} $modules {
    foreach type $types { if {[dict exists $modules $type]} { dict set used $type 1 } }
}
if {$top eq ""} {
    set tops [lmap module [dict keys $modules] { expr {[dict exists $used $module] ? [continue] : $module} }]
    if {[llength $tops] != 1} { fail "cannot tell the top among [join $tops {, }]: give -top" }
    set top [lindex $tops 0]
}
if {![dict exists $modules $top]} { fail "no module $top" }

proc count {module factor} {
    global modules instances counts
    foreach type [dict get $modules $module] {
        set number [expr {$factor * [dict get $instances $module,$type]}]
        if {[dict exists $modules $type]} {
            count $type $number
        } else {
            dict incr counts $type $number
        }
    }
}
set counts {}
count $top 1

# REPORT

set total [tcl::mathop::+ 0 {*}[dict values $counts]]
set found [lsort [lmap type [dict keys $counts] { expr {$type in $removed ? $type : [continue]} }]]
set lines [list "Cell usage of $top ([join $netlists {, }])" "Don't-use list: $dont_use" ""]
lappend lines [format "%-36s %10s  %s" "cell" "count" ""]
foreach type [lsort [dict keys $counts]] {
    lappend lines [format "%-36s %10d  %s" $type [dict get $counts $type] [expr {$type in $removed ? "REMOVED" : ""}]]
}
lappend lines [format "%-36s %10d" "total" $total] ""
if {[llength $found]} {
    lappend lines "FAIL: [llength $found] removed cell types in use: [join $found {, }]"
} else {
    lappend lines "PASS: no removed cell in [dict size $counts] cell types"
}
if {$report ne ""} {
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel [join $lines "\n"]
    close $channel
}
puts [join $lines "\n"]
exit [expr {[llength $found] ? 1 : 0}]
