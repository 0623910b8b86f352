#!/usr/bin/env tclsh
# Usage: tclsh scripts/cell_list.tcl ?-lib LIBERTY? ?-out FOLDER?

set liberty ""
set out build/celllist
foreach {option value} $argv {
    switch -- $option {
        -lib { set liberty $value }
        -out { set out $value }
        default { puts stderr "cell_list: unknown option $option"; exit 2 }
    }
}
if {$liberty eq ""} {
    if {![info exists env(PDK_ROOT)]} { puts stderr "cell_list: PDK_ROOT is not set"; exit 1 }
    set liberty [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
}
if {![file readable $liberty]} { puts stderr "cell_list: cannot read $liberty"; exit 1 }

# READ THE LIBERTY

set channel [open $liberty r]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text " " text
regsub -all {\\\r?\n} $text " " text

set patterns {
    open    {\A\s*([A-Za-z_][\w.]*)\s*\(((?:"[^"]*"|[^)"])*)\)\s*\{}
    close   {\A\s*\}\s*;?}
    simple  {\A\s*([A-Za-z_][\w.]*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;"\n]*?)\s*;}
    complex {\A\s*([A-Za-z_][\w.]*)\s*\(((?:"[^"]*"|[^)"])*)\)\s*;}
    bare    {\A\s*([A-Za-z_][\w.]*)\s*:\s*([^;\s{}]+)\s*\n}
}

proc unquote {value} { string trim [string trim $value] "\"" }

# Cell data, keyed by cell name: attributes, groups, pins and each output's first delay entry.
set stack {}
set cells {}
set position 0
set length [string length $text]
while {1} {
    if {[regexp -start $position {\A\s*\Z} $text]} break
    set matched ""
    foreach {kind pattern} $patterns {
        if {[regexp -start $position -indices $pattern $text whole first second]} {
            set matched $kind
            break
        }
    }
    if {$matched eq ""} {
        set line [expr {[regexp -all {\n} [string range $text 0 $position]] + 1}]
        puts stderr "cell_list: cannot parse [file tail $liberty] near line $line: [string range $text $position [expr {$position + 60}]]"
        exit 1
    }
    set position [expr {[lindex $whole 1] + 1}]
    if {$matched eq "close"} {
        if {![llength $stack]} { puts stderr "cell_list: unbalanced braces in $liberty"; exit 1 }
        set stack [lrange $stack 0 end-1]
        continue
    }
    set name [string range $text {*}$first]
    set value [unquote [string range $text {*}$second]]
    set path [lmap entry $stack { lindex $entry 0 }]
    if {$matched eq "open"} {
        lappend stack [list $name $value]
        set path [lmap entry $stack { lindex $entry 0 }]
        if {$path eq {library cell}} {
            set cell $value
            dict set cells $cell [dict create attributes {} groups {} pins {} delays {}]
        } elseif {[lrange $path 0 1] eq {library cell} && [llength $path] == 3} {
            dict set cells $cell groups [concat [dict get $cells $cell groups] [list $name]]
            if {$name eq "pin"} { dict set cells $cell pins $value {} }
        }
        continue
    }
    if {$path eq {library cell}} {
        dict set cells $cell attributes $name $value
    } elseif {$path eq {library cell pin}} {
        set pin [lindex $stack end 1]
        dict set cells $cell pins $pin $name $value
    } elseif {$path eq {library cell pin timing} && $name eq "related_pin"} {
        set related $value
    } elseif {[lrange $path 0 3] eq {library cell pin timing} && [lindex $path 4] eq "cell_rise" && $name eq "values"} {
        set first_value [lindex [split [unquote [lindex [split $value ","] 0]] " ,"] 0]
        dict set cells $cell delays [lindex $stack 2 1] $related [string trim $first_value]
    }
}
if {[llength $stack]} { puts stderr "cell_list: $liberty ends inside a group"; exit 1 }
if {![dict size $cells]} { puts stderr "cell_list: no cells in $liberty"; exit 1 }

# BOOLEAN FUNCTIONS

# Liberty function text to a Tcl expression over array v, by recursive descent.
proc tokens {function} {
    regexp -all -inline {[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]} $function
}
proc parse_or {} {
    set left [parse_and]
    while {[lindex $::parse 0] in {+ |}} {
        set ::parse [lrange $::parse 1 end]
        set left "($left || [parse_and])"
    }
    return $left
}
proc parse_and {} {
    set left [parse_xor]
    while {1} {
        set next [lindex $::parse 0]
        if {$next in {* &}} {
            set ::parse [lrange $::parse 1 end]
        } elseif {$next eq "" || $next in {+ | ) ^ '}} {
            return $left
        }
        set left "($left && [parse_xor])"
    }
}
proc parse_xor {} {
    set left [parse_unary]
    while {[lindex $::parse 0] eq "^"} {
        set ::parse [lrange $::parse 1 end]
        set left "($left ^ [parse_unary])"
    }
    return $left
}
proc parse_unary {} {
    if {[lindex $::parse 0] eq "!"} {
        set ::parse [lrange $::parse 1 end]
        return "(![parse_unary])"
    }
    set operand [parse_primary]
    while {[lindex $::parse 0] eq "'"} {
        set ::parse [lrange $::parse 1 end]
        set operand "(!$operand)"
    }
    return $operand
}
proc parse_primary {} {
    set token [lindex $::parse 0]
    set ::parse [lrange $::parse 1 end]
    if {$token eq "("} {
        set inner [parse_or]
        if {[lindex $::parse 0] ne ")"} { error "unbalanced parenthesis" }
        set ::parse [lrange $::parse 1 end]
        return $inner
    }
    if {$token in {0 1}} { return $token }
    if {[regexp {^[A-Za-z_]} $token]} { return "\$::v($token)" }
    error "unexpected '$token'"
}
proc to_expr {function} {
    set ::parse [tokens $function]
    set result [parse_or]
    if {[llength $::parse]} { error "trailing '[lindex $::parse 0]'" }
    return $result
}

# Values of the function for every input combination; the first input is the most significant bit.
proc truth_table {function inputs} {
    set expression [to_expr $function]
    set count [llength $inputs]
    set table {}
    for {set row 0} {$row < (1 << $count)} {incr row} {
        for {set bit 0} {$bit < $count} {incr bit} {
            set ::v([lindex $inputs $bit]) [expr {($row >> ($count - 1 - $bit)) & 1}]
        }
        lappend table [expr {[expr $expression] ? 1 : 0}]
    }
    return $table
}

proc ones {row} { set count 0; while {$row} { incr count [expr {$row & 1}]; set row [expr {$row >> 1}] }; return $count }

# A gate whose output takes one value in exactly one input combination. NAND: that value is 0 and the
# combination is mostly ones; NOR: it is 1 and the combination is mostly zeros. Inverted inputs count too.
proc single_row_gate {table count} {
    set low [lsearch -all $table 0]
    set high [lsearch -all $table 1]
    if {[llength $low] == 1 && 2 * [ones [lindex $low 0]] > $count} { return nand }
    if {[llength $high] == 1 && 2 * [ones [lindex $high 0]] < $count} { return nor }
    return ""
}

# True if two inputs select one of the other four inputs, each in one of the four select values.
proc is_mux4 {table inputs} {
    set count [llength $inputs]
    if {$count != 6} { return 0 }
    for {set high 0} {$high < $count} {incr high} {
        for {set low 0} {$low < $count} {incr low} {
            if {$high == $low} continue
            set chosen {}
            foreach select {0 1 2 3} {
                set found ""
                for {set data 0} {$data < $count} {incr data} {
                    if {$data == $high || $data == $low} continue
                    set follows 1
                    for {set row 0} {$row < 64} {incr row} {
                        set high_bit [expr {($row >> ($count - 1 - $high)) & 1}]
                        set low_bit [expr {($row >> ($count - 1 - $low)) & 1}]
                        if {2 * $high_bit + $low_bit != $select} continue
                        if {[lindex $table $row] != (($row >> ($count - 1 - $data)) & 1)} { set follows 0; break }
                    }
                    if {$follows} { set found $data; break }
                }
                if {$found eq "" || $found in $chosen} { set chosen {}; break }
                lappend chosen $found
            }
            if {[llength $chosen] == 4} { return 1 }
        }
    }
    return 0
}

# CLASSIFY EVERY CELL

set removed {}
proc remove {cell rule} {
    global removed
    dict lappend removed $cell $rule
}

set facts {}
dict for {cell data} $cells {
    set attributes [dict get $data attributes]
    set groups [dict get $data groups]
    set pins [dict get $data pins]
    set inputs {}
    set outputs {}
    set tristate 0
    dict for {pin fields} $pins {
        set direction [expr {[dict exists $fields direction] ? [dict get $fields direction] : ""}]
        if {$direction eq "input"} { lappend inputs $pin }
        if {$direction eq "output"} { lappend outputs $pin }
        if {[dict exists $fields three_state]} { set tristate 1 }
    }
    set gate [dict exists $attributes clock_gating_integrated_cell]
    set sequential [expr {[llength [lsearch -all -inline -regexp $groups {^(ff|latch|ff_bank|latch_bank|statetable)$}]] > 0}]
    set functions {}
    foreach pin $outputs {
        if {[dict exists $pins $pin function]} { dict set functions $pin [dict get $pins $pin function] }
    }
    set combinational [expr {!$sequential && !$gate && !$tristate && [dict size $functions] > 0 && [llength $inputs] > 0}]
    set drive ""
    regexp {_(\d+)$} $cell -> drive
    set family [expr {[dict exists $attributes cell_footprint] ? [dict get $attributes cell_footprint] : [regsub {_\d+$} $cell ""]}]
    dict set facts $cell [dict create inputs $inputs outputs $outputs functions $functions combinational $combinational \
        drive $drive family $family]

    if {$tristate} { remove $cell "three-state output" }
    if {"latch" in $groups && !$gate} { remove $cell "latch, not a clock gate" }
    if {$combinational && [dict size $functions] == 1} {
        set table [truth_table [lindex $functions 1] $inputs]
        if {[llength $inputs] == 4} {
            set kind [single_row_gate $table 4]
            if {$kind eq "nand"} { remove $cell "4-input NAND" }
            if {$kind eq "nor"} { remove $cell "4-input NOR" }
        }
        if {[is_mux4 $table $inputs]} { remove $cell "4:1 multiplexer" }
    }
}

# Delay cells: copies of one input whose delay at the lightest load and fastest slew is more than twice
# that of the fastest such copy.
set copies {}
dict for {cell fact} $facts {
    if {![dict get $fact combinational] || [llength [dict get $fact inputs]] != 1} continue
    if {[dict size [dict get $fact functions]] != 1} continue
    set output [lindex [dict get $fact functions] 0]
    set input [lindex [dict get $fact inputs] 0]
    if {[string trim [lindex [dict get $fact functions] 1] " ()"] ne $input} continue
    if {![dict exists [dict get $cells $cell delays] $output $input]} continue
    dict set copies $cell [dict get [dict get $cells $cell delays] $output $input]
}
if {[dict size $copies]} {
    set fastest [tcl::mathfunc::min {*}[dict values $copies]]
    dict for {cell delay} $copies {
        if {$delay > 2 * $fastest} {
            remove $cell [format "delay cell, %.0f ps against %.0f ps for the fastest buffer" [expr {$delay * 1000}] [expr {$fastest * 1000}]]
        }
    }
}

# Smallest drive in each family of combinational cells with three or more inputs.
set families {}
dict for {cell fact} $facts {
    if {![dict get $fact combinational] || [llength [dict get $fact inputs]] < 3 || [dict get $fact drive] eq ""} continue
    dict lappend families [dict get $fact family] $cell
}
dict for {family members} $families {
    set drives [lmap cell $members { dict get $facts $cell drive }]
    set smallest [tcl::mathfunc::min {*}$drives]
    foreach cell $members {
        set fact [dict get $facts $cell]
        if {[dict get $fact drive] != $smallest} continue
        set note [expr {[llength $members] == 1 ? "only drive of its family" : "smallest of drives [join [lsort -integer $drives] {, }]"}]
        remove $cell "smallest drive, [llength [dict get $fact inputs]] inputs, $note"
    }
}

# WRITE THE LIST AND THE REPORT

file mkdir $out
set names [lsort [dict keys $removed]]
set channel [open [file join $out dont_use.txt] w]
foreach cell $names { puts $channel $cell }
close $channel

set channel [open [file join $out dont_use.rpt] w]
puts $channel "Yield-approved cell list, applied as don't-use"
puts $channel "Liberty: $liberty"
puts $channel "Cells in the library: [dict size $cells]"
puts $channel "Cells removed: [llength $names]"
puts $channel ""
set rules {}
dict for {cell reasons} $removed {
    foreach reason $reasons { dict lappend rules [lindex [split $reason ","] 0] $cell }
}
puts $channel "Cells by rule (a cell may meet several):"
foreach rule [lsort [dict keys $rules]] {
    puts $channel [format "  %-38s %d" $rule [llength [dict get $rules $rule]]]
}
puts $channel ""
foreach cell $names { puts $channel [format "%-24s %s" $cell [join [dict get $removed $cell] "; "]] }
puts $channel ""
puts $channel "Cells the library itself marks dont_use (not part of this list):"
dict for {cell data} $cells {
    if {[dict exists [dict get $data attributes] dont_use] && [dict get [dict get $data attributes] dont_use] eq "true"} {
        puts $channel "  $cell"
    }
}
close $channel
puts "cell_list: [llength $names] of [dict size $cells] cells removed, written to [file join $out dont_use.txt]"
