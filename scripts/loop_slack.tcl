# CORNER
set corner $::env(LOOP_CORNER)
set corners {
  slow {cells slow_1p08V_125C macros slow_1p08V_125C}
  fast {cells fast_1p32V_m40C macros fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  error "unknown corner $corner, expected one of [dict keys $corners]"
}
set_thread_count $::env(THREADS)

# DESIGN AND ONE CORNER'S VIEWS
read_db $::env(LOOP_DATABASE)
set block [ord::get_db_block]
read_liberty $::env(LOOP_CELL_LIBS)/sg13g2_stdcell_[dict get $corners $corner cells].lib
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach macro [lsort [dict keys $macros]] {
  read_liberty $::env(LOOP_MACRO_LIBS)/${macro}_[dict get $corners $corner macros].lib
}

# The functional mode with propagated clocks, sign-off's 5% derate and its extraction of this corner.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
read_spef $::env(LOOP_SPEF)

# READ-MODIFY-WRITE LOOP
# Every path of a bank's loop ends at its write register.
set pins {}
foreach inst [$block getInsts] {
  if {[regexp {^u_hist\.gen_bank\[[0-7]\]\.u_bank\.write_data\[[0-9]+\]\$} [string map {\\ {}} [$inst getName]]]} {
    lappend pins [get_pins "[$inst getName]/D"]
  }
}
if {[llength $pins] != 256} {
  error "expected 256 write register bits in the banks, found [llength $pins]"
}
foreach kind {max min} {
  set path [lindex [find_timing_paths -to $pins -path_delay $kind -sort_by_slack] 0]
  if {$path eq ""} {
    error "no $kind path into the write registers"
  }
  puts [format "LOOP %s %s %.3f %s" $corner [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
