# ==============================================================================
# clock_trunk_arrivals.tcl
# Trunk arrival tables from the flat clock sessions
# ==============================================================================

set reports [expr {[info exists ::env(TRUNK_REPORTS)] ? $::env(TRUNK_REPORTS) : ""}]
if {$reports eq ""} {
  error "TRUNK_REPORTS is not set"
}

# Columns: corner and arrival, late with the 5% derate, early with its 5%
# reduction. The typical corner is given both ways.
set columns {
  slow late  {Slow late}
  typ  late  {Typ late}
  typ  early {Typ early}
  fast early {Fast early}
}

# Rows and the session points each one spans
set rows {
  {clk_bb scan mux output}         {scan_mux}
  {trunk root buffer}              {root}
  {H-tree centre buffers}          {centre_west centre_east}
  {middle repeaters}               {middle_west middle_east}
  {leaf buffers}                   {leaf0 leaf1 leaf2 leaf3}
  {partition clock pins}           {pin_u_cluster0 pin_u_cluster1 pin_u_cluster2 pin_u_cluster3}
  {partition registers, mean}      {registers_u_cluster0 registers_u_cluster1 registers_u_cluster2 registers_u_cluster3}
  {capture region registers, mean} {capture}
  {detect region registers, mean}  {detect}
  {tables region registers, mean}  {tables}
  {ungated groups, mean}           {ungated0 ungated1 ungated2 ungated3}
  {clk_cfg registers, mean}        {clk_cfg}
}

set failures 0
set arrivals {}
foreach mode {func shift} {
  foreach corner {slow typ fast} {
    set file [file join $reports ${mode}_$corner trunk_arrivals.tsv]
    if {![file readable $file]} {
      puts "FAIL clock_trunk_arrivals $file is missing"
      incr failures
      continue
    }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {$line eq ""} continue
      lassign [split $line \t] point late early
      dict set arrivals $mode $corner $point [dict create late $late early $early]
    }
    close $channel
  }
}

# A row over several points gives their range
proc cell {mode corner side points} {
  global arrivals failures
  set values {}
  foreach point $points {
    if {![dict exists $arrivals $mode $corner $point]} {
      puts "FAIL clock_trunk_arrivals no $point in the $mode $corner session"
      incr failures
      return ?
    }
    lappend values [dict get $arrivals $mode $corner $point $side]
  }
  set low  [format %.3f [tcl::mathfunc::min {*}$values]]
  set high [format %.3f [tcl::mathfunc::max {*}$values]]
  if {$low eq $high} {
    return $low
  }
  return "$low to $high"
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

foreach {mode clock} {func clk_bb shift scan_clk} {
  set table {}
  foreach {label points} $rows {
    set line [list $label]
    foreach {corner side title} $columns {
      lappend line [cell $mode $corner $side $points]
    }
    lappend table $line
  }

  set header [list Point {*}[lmap {corner side title} $columns {set title}]]
  set widths {}
  foreach column [lsearch -all $header *] {
    set width 0
    foreach line [concat [list $header] $table] {
      set width [expr {max($width, [string length [lindex $line $column]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]

  puts ""
  puts "The $mode mode, arrivals of $clock in ns:"
  puts ""
  puts $rule
  foreach line [concat [list $header] [list {}] $table] {
    if {$line eq ""} {
      puts $rule
      continue
    }
    puts [string trimright [join [lmap text $line width $widths {format "%-*s" $width $text}] "  "]]
  }
  puts $rule
}

puts ""
puts "TRUNK [expr {$failures ? "FAIL, $failures failed" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
