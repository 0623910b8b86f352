proc usage {} {
  puts stderr "usage: tclsh views_break.tcl lef|sdc|tcl|spef|gds|list|cells|netlist SOURCE COPY \[NAME\]"
  exit 2
}
if {[llength $argv] < 3 || [llength $argv] > 4} {
  usage
}
lassign $argv kind source copy name

proc read_text {path {binary 0}} {
  set channel [open $path r]
  if {$binary} {
    fconfigure $channel -translation binary -encoding iso8859-1
  }
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text {binary 0}} {
  set channel [open $path w]
  if {$binary} {
    fconfigure $channel -translation binary -encoding iso8859-1
  }
  puts -nonewline $channel $text
  close $channel
}

proc refuse {text} {
  puts stderr "views_break: $text"
  exit 1
}

# Each kind of view is broken in one way only, so that the check has exactly one reason to refuse it.
set text [read_text $source [expr {$kind eq "gds"}]]
switch -- $kind {
  lef {
    # The pin's block runs from PIN NAME to END NAME.
    regsub -all {[][\\.*+?(){}^$|]} $name {\\&} quoted
    set pattern "\\n\\s*PIN\\s+$quoted\\s*\\n.*?\\n\\s*END\\s+$quoted\\s*(?=\\n)"
    if {[regsub $pattern $text "" text] != 1} {
      refuse "$source has no pin $name"
    }
    set change "without pin $name"
  }
  sdc {
    # The first setup budget is 5 ps later.
    if {![regexp -line -indices -- {^set_(?:input|output)_delay -clock \S+ -max (-?[0-9.]+) } $text -> value]} {
      refuse "$source has no setup budget"
    }
    set number [string range $text {*}$value]
    set text [string replace $text {*}$value [format %.4f [expr {$number + 0.005}]]]
    set change "with its first setup budget $number ns moved 5 ps"
  }
  tcl {
    # The first setup budget is read from a Tcl variable, which only a Tcl interpreter can follow.
    if {![regexp -line -indices -- {^set_(?:input|output)_delay -clock \S+ -max (-?[0-9.]+) } $text line value]} {
      refuse "$source has no setup budget"
    }
    set number [string range $text {*}$value]
    set text [string replace $text {*}$value {$budget}]
    set at [lindex $line 0]
    set text "[string range $text 0 $at-1]set budget $number\n[string range $text $at end]"
    set change "with its first setup budget $number ns in a Tcl variable"
  }
  spef {
    # The capacitance unit loses its corner's factor.
    if {![regsub -line {^\*C_UNIT \S+ PF$} $text {*C_UNIT 1 PF} text]} {
      refuse "$source has no capacitance unit in PF"
    }
    set change "with a capacitance unit of 1 PF"
  }
  gds {
    # The top structure takes another name of the same length, so that no record changes its size.
    set length [expr {[string length $name] + [string length $name] % 2 + 4}]
    set record [binary format S $length]\x06\x06$name[string repeat \x00 [expr {[string length $name] % 2}]]
    set at -1
    while {[set at [string first $record $text [incr at]]] >= 0} {
      if {$at >= 28 && [string range $text $at-28 $at-25] eq "\x00\x1c\x05\x02"} {
        break
      }
    }
    if {$at < 0} {
      refuse "$source has no structure $name"
    }
    set other [string replace $name end end [expr {[string index $name end] eq "x" ? "y" : "x"}]]
    set text [string replace $text $at+4 [expr {$at + 3 + [string length $name]}] $other]
    set change "with its structure $name named $other"
  }
  list {
    # The last entry is dropped.
    set lines [split [string trimright $text \n] \n]
    if {![llength $lines]} {
      refuse "$source is empty"
    }
    set text [join [lrange $lines 0 end-1] \n]\n
    set change "without [lindex $lines end]"
  }
  cells {
    # The first cell type counts one instance less, and the total too.
    set first [regexp -line -indices -- {^(\S+)\s+(\d+)\s*$} [string range $text [string first "\ncell " $text]+1 end] -> type count]
    set offset [expr {[string first "\ncell " $text] + 1}]
    if {!$first || ![regexp -line -indices -- {^total\s+(\d+)\s*$} $text -> total]} {
      refuse "$source has no counts and total"
    }
    set type [string range $text [expr {[lindex $type 0] + $offset}] [expr {[lindex $type 1] + $offset}]]
    set total_value [string range $text {*}$total]
    set text [string replace $text {*}$total [expr {$total_value - 1}]]
    set count_at [list [expr {[lindex $count 0] + $offset}] [expr {[lindex $count 1] + $offset}]]
    set count_value [string range $text {*}$count_at]
    set text [string replace $text {*}$count_at [format "%*d" [string length $count_value] [expr {$count_value - 1}]]]
    set change "with one $type and the total one less"
  }
  netlist {
    # The copy stops at nine tenths of the lines, as a transfer cut short.
    set lines [split $text \n]
    set text [join [lrange $lines 0 [expr {[llength $lines] * 9 / 10}]] \n]\n
    set change "cut after [expr {[llength $lines] * 9 / 10 + 1}] of [llength $lines] lines"
  }
  default {
    usage
  }
}
write_text $copy $text [expr {$kind eq "gds"}]
puts "views_break: $copy is $source $change"
