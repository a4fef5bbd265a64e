# ==============================================================================
# boundary_timing.tcl
# Partition boundary slack, top-only view against flat
# ==============================================================================

source [file join [file dirname [info script]] timing_session.tcl]

proc fail {message} {
  puts "FAIL boundary_timing $message"
  exit 1
}

set step [setting BOUNDARY_STEP]
set work [setting BOUNDARY_WORK]
set root [file normalize [file join [file dirname [info script]] ..]]

if {$step ni {top flat compare}} {
  error "BOUNDARY_STEP is $step, not top, flat or compare"
}

# Partition pins of each group and the direction data crosses them
set groups {
  sample   {in  {sample_in*}}
  load     {in  {load_valid load_addr* load_data*}}
  sum      {out {sum_slot0* sum_slot1*}}
  scan_in  {in  {scan_in*}}
  scan_out {out {scan_out*}}
}

set partition rake_cluster
set top       faial_rake
set sides     {setup max hold min}

proc paths_file {step corner} {
  global work
  file join $work ${step}_$corner.paths
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# The comparison reads the sessions' paths and pin slacks and needs no
# design. A view fails at a pin where it reads more than 10 ps better than
# flat.
if {$step eq "compare"} {

  set limit   0.010
  set corners [setting BOUNDARY_CORNERS]

  # Worst paths by corner, view, group, copy, side and kind of path, pin
  # slacks by corner, view, group, copy and side
  set paths  {}
  set slacks {}
  set order  {}
  foreach corner $corners {
    foreach view {top flat} {
      set file [paths_file $view $corner]
      if {![file readable $file]} {
        verdict session_${view}_$corner 0 "$file is missing"
        continue
      }
      set reader [open $file]
      set status ""
      foreach line [split [read $reader] \n] {
        switch -- [lindex $line 0] {
          session {
            if {$view eq "top"} {
              dict set order $corner [lindex $line 3]
            }
          }
          path {
            lassign $line -> group copy side kind points
            dict set paths [list $corner $view $group $copy $side $kind] $points
          }
          pin {
            lassign $line -> group copy name setup hold
            dict set slacks [list $corner $view $group $copy setup] $name $setup
            dict set slacks [list $corner $view $group $copy hold] $name $hold
          }
          status {
            set status [lindex $line 1]
          }
        }
      }
      close $reader
      verdict session_${view}_$corner [expr {$status eq "0"}] \
        [expr {$status eq "" ? "$file ends before the session did" : "$status failed in $file"}]
    }
  }

  proc slack_text {value} {
    if {![finite $value]} {
      return none
    }
    format %.3f $value
  }

  proc signed {value} {
    format %+.3f [expr {abs($value) < 0.0005 ? 0.0 : $value}]
  }

  proc median {values} {
    set sorted [lsort -real $values]
    set middle [expr {[llength $sorted] / 2}]
    if {[llength $sorted] % 2} {
      return [lindex $sorted $middle]
    }
    expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}
  }

  # Simple reStructuredText table
  proc table_lines {widths header rows} {
    set rule   [join [lmap width $widths {string repeat = $width}] "  "]
    set format [join [lmap width $widths {format %%-%ds $width}] "  "]
    set lines  [list $rule [string trimright [format $format {*}$header]] $rule]
    foreach row $rows {
      lappend lines [string trimright [format $format {*}$row]]
    }
    lappend lines $rule
  }

  # Pessimism is the flat slack less the view's, pin by pin. A pin that
  # only one view times fails, since it cannot be compared.
  set rows      {}
  set summary   {}
  set pin_lines [list [join {corner check group copy pin view_ns flat_ns pessimism_ns result} \t]]
  set details   {}
  foreach corner $corners {
    if {![dict exists $order $corner]} continue
    foreach side {setup hold} {
      foreach {group entry} $groups {
        foreach copy [dict get $order $corner] {
          set worst {}
          foreach view {top flat} {
            set key [list $corner $view $group $copy $side worst]
            dict set worst $view [expr {[dict exists $paths $key] ? [dict get $paths $key slack] : ""}]
            if {[dict get $worst $view] eq ""} {
              verdict path_${corner}_${view}_${copy}_${group}_$side 0 "the $view view has no $side path for this group"
            } elseif {[dict get $worst $view] < 0} {
              verdict slack_${corner}_${view}_${copy}_${group}_$side 0 [format "%.4f ns" [dict get $worst $view]]
            }
          }

          set view_pins {}
          set flat_pins {}
          foreach {view variable} {top view_pins flat flat_pins} {
            set key [list $corner $view $group $copy $side]
            if {[dict exists $slacks $key]} {
              set $variable [dict get $slacks $key]
            }
          }
          set names [lsort -dictionary -unique [concat [dict keys $view_pins] [dict keys $flat_pins]]]

          set margins   {}
          set least     {}
          set over      0
          set one_sided {}
          foreach name $names {
            set view_slack [expr {[dict exists $view_pins $name] ? [dict get $view_pins $name] : "none"}]
            set flat_slack [expr {[dict exists $flat_pins $name] ? [dict get $flat_pins $name] : "none"}]
            if {![finite $view_slack] || ![finite $flat_slack]} {
              lappend one_sided "$name (view [slack_text $view_slack], flat [slack_text $flat_slack])"
              continue
            }
            set margin [expr {$flat_slack - $view_slack}]
            lappend margins $margin
            dict lappend summary [list $corner $side $group] $margin
            lappend pin_lines [join [list $corner $side $group $copy $name [format %.4f $view_slack] \
              [format %.4f $flat_slack] [format %.4f $margin] [expr {$margin < -$limit ? "FAIL" : "pass"}]] \t]
            if {![llength $least] || $margin < [lindex $least 0]} {
              set least [list $margin $name $view_slack $flat_slack]
            }
            if {$margin < -$limit} {
              incr over
            }
          }

          if {[llength $one_sided]} {
            verdict pin_slack_${corner}_${side}_${copy}_$group 0 \
              "[llength $one_sided] of [llength $names] pins timed in one view only, first [lindex $one_sided 0]"
          }
          if {$over} {
            lassign $least margin name view_slack flat_slack
            verdict view_optimism_${corner}_${side}_${copy}_$group 0 [format \
              "%s %s %s %s: view better than flat by %.3f ns at %s (view %.3f, flat %.3f), %d of %d pins over %.3f ns" \
              $group $copy $corner $side [expr {-$margin}] $name $view_slack $flat_slack $over [llength $margins] $limit]
          }

          set cells [list $corner $side $group $copy [llength $margins] \
            [slack_text [dict get $worst top]] [slack_text [dict get $worst flat]]]
          if {[finite [dict get $worst top]] && [finite [dict get $worst flat]]} {
            set difference [expr {[dict get $worst top] - [dict get $worst flat]}]
            lappend cells [signed $difference]
            if {$difference > $limit} {
              lappend details [list $corner $group $copy $side $difference]
            }
          } else {
            lappend cells -
          }
          if {[llength $margins]} {
            lappend cells [signed [tcl::mathfunc::max {*}$margins]] [signed [median $margins]] \
              [signed [lindex $least 0]]
          } else {
            lappend cells - - -
          }
          lappend cells [expr {$over || [llength $one_sided] || ![llength $margins] ? "FAIL" : "pass"}]
          lappend rows $cells
        }
      }
    }
  }

  # Tables
  puts ""
  puts "Boundary paths of the func mode, slack in ns. View is the top timed with the partition's"
  puts "views as sign-off times it, flat the top timed through the partition's netlist. The"
  puts "difference is view less flat for the group's worst path. Pessimism is flat less view at"
  puts "each pin of the group, most, typical (median) and least, and a row fails where the least"
  puts [format "is below %.3f ns." [expr {-$limit}]]
  puts ""
  set widths {6 5 8 10 4 7 7 10 7 7 7 6}
  set header {Corner Check Group Copy Pins View Flat Difference Most Typical Least Result}
  puts [join [table_lines $widths $header $rows] \n]

  set datasheet {}
  foreach corner $corners {
    foreach side {setup hold} {
      foreach {group entry} $groups {
        set key [list $corner $side $group]
        if {![dict exists $summary $key]} continue
        set margins [dict get $summary $key]
        lappend datasheet [list $corner $side $group [llength $margins] \
          [signed [tcl::mathfunc::max {*}$margins]] [signed [median $margins]] \
          [signed [tcl::mathfunc::min {*}$margins]]]
      }
    }
  }
  set pessimism [table_lines {6 5 8 4 7 7 7} {Corner Check Group Pins Most Typical Least} $datasheet]
  puts ""
  puts "Pessimism of the views over the pins of all copies, in ns, flat slack less view slack:"
  puts ""
  puts [join $pessimism \n]

  file mkdir $work
  foreach {name lines} [list boundary_pessimism.rst $pessimism boundary_pins.tsv $pin_lines] {
    set channel [open [file join $work $name] w]
    puts $channel [join $lines \n]
    close $channel
  }

  # Causes of a worst path that the view reads better than flat. The
  # contribution of each key point to the slack, by direction and side. A
  # slack is the sum of these terms and the capture edge. For data into a
  # copy the view folds the partition's tree, input path and flop into its
  # check arc, for data out of it into its clock-to-output arc.
  set terms {
    in {
      setup {
        {top launch clock}                                         {- launch}
        {top data path}                                            {- near + launch}
        {partition clock pin}                                      {+ clock_pin}
        {view setup arc against partition tree, path and flop}     {+ capture - clock_pin - check - arrival + near}
        {uncertainty and CRPR}                                     {+ adjust}
      }
      hold {
        {top launch clock}                                         {+ launch}
        {top data path}                                            {+ near - launch}
        {partition clock pin}                                      {- clock_pin}
        {view hold arc against partition tree, path and flop}      {+ arrival - near - capture + clock_pin - check}
        {uncertainty and CRPR}                                     {- adjust}
      }
    }
    out {
      setup {
        {partition clock pin}                                      {- clock_pin}
        {view clock-to-output arc against partition tree and flop} {- near + clock_pin}
        {top data path}                                            {- arrival + near}
        {top capture clock}                                        {+ capture}
        {top setup time}                                           {- check}
        {uncertainty and CRPR}                                     {+ adjust}
      }
      hold {
        {partition clock pin}                                      {+ clock_pin}
        {view clock-to-output arc against partition tree and flop} {+ near - clock_pin}
        {top data path}                                            {+ arrival - near}
        {top capture clock}                                        {- capture}
        {top hold time}                                            {- check}
        {uncertainty and CRPR}                                     {- adjust}
      }
    }
  }

  proc term {points formula} {
    set value 0.0
    foreach {sign key} $formula {
      set part [dict get $points $key]
      set value [expr {$sign eq "+" ? $value + $part : $value - $part}]
    }
    return $value
  }

  if {[llength $details]} {
    puts ""
    puts [format "Rows whose difference exceeds %+.3f ns, with each path's key points in ns: launch clock" $limit]
    puts "at the start register or data at the start port, data and its transition at the top pin"
    puts "next to the boundary, data arrival at the end, clock at the partition's clock pin driver,"
    puts "capture clock at the end, check (setup or hold time, the view's arc at its pin), uncertainty"
    puts "with CRPR, and slack. Same is the flat path through the top-only view's partition pin and top"
    puts "register or port, nominal that path without derates, given for data into a copy."
  }

  set key_format "  %-8s %7s %9s %11s %8s %10s %8s %7s %12s %7s"
  set key_names  {launch near transition arrival clock_pin capture check adjust slack}
  foreach detail $details {
    lassign $detail corner group copy side difference
    lassign [dict get $groups $group] direction
    set views {}
    foreach {label kind} {top worst flat worst same same nominal nominal} {
      set key [list $corner [expr {$label eq "top" ? "top" : "flat"}] $group $copy $side $kind]
      dict set views $label [expr {[dict exists $paths $key] ? [dict get $paths $key] : ""}]
    }

    puts ""
    puts [format "%s %s %s %s: top %.3f, flat %.3f, difference %+.3f ns" $corner $group $copy $side \
      [dict get $views top slack] [dict get $views flat slack] $difference]
    puts [format $key_format path launch boundary transition arrival "clock pin" capture check uncertainty slack]
    dict for {label points} $views {
      if {$points ne "" && ($label ne "nominal" || $direction eq "in")} {
        puts [format $key_format $label {*}[lmap key $key_names {format %.3f [dict get $points $key]}]]
      }
    }
    foreach label {top flat same} {
      set points [dict get $views $label]
      if {$points ne ""} {
        puts [format "  %-8s from %s through %s at %s to %s" $label [dict get $points start] \
          [dict get $points boundary] [dict get $points near_pin] [dict get $points end]]
      }
    }

    if {[dict get $views same] eq "" || [dict get $views nominal] eq ""} {
      verdict same_path_${corner}_${copy}_${group}_$side 0 "no flat path through the top-only view's pin"
      continue
    }

    # The difference splits into the view's error on one path and the flat
    # view's choice of another partition pin or register. A check arc is
    # not derated at the top, so its term splits again into the partition's
    # derates and the rest. A clock-to-output arc is derated like any cell.
    set top_points     [dict get $views top]
    set same_points    [dict get $views same]
    set nominal_points [dict get $views nominal]
    set causes {}
    puts "  top against the same flat path, [signed [expr {[dict get $top_points slack] - [dict get $same_points slack]}]] ns:"
    foreach {label formula} [dict get $terms $direction $side] {
      set value [expr {[term $top_points $formula] - [term $same_points $formula]}]
      puts [format "    %-60s %s" $label [signed $value]]
      if {$direction eq "in" && [string match view* $label]} {
        set derates [expr {[term $nominal_points $formula] - [term $same_points $formula]}]
        set arc     [expr {[term $top_points $formula] - [term $nominal_points $formula]}]
        foreach {part value} [list "partition derates, which the check arc leaves out" $derates \
          "check arc against the partition path without derates" $arc] {
          puts [format "      %-58s %s" $part [signed $value]]
          lappend causes $part $value
        }
      } else {
        lappend causes $label $value
      }
    }
    set selection [expr {[dict get $same_points slack] - [dict get $views flat slack]}]
    puts "  flat worst path through another pin or register, [signed $selection] ns"
    lappend causes "flat worst path through another pin or register" $selection

    set ranked [lsort -real -decreasing -index 1 [lmap {label value} $causes {
      if {abs($value) < 0.020} continue
      list $label [expr {abs($value)}] $value
    }]]
    puts "  cause: [expr {[llength $ranked] ? [join [lmap entry $ranked {
      format "%s %+.3f" [lindex $entry 0] [lindex $entry 2]
    }] {, }] : "no single term above 0.020 ns"}]"
  }

  puts ""
  puts "BOUNDARY compare [join $corners {, }] [expr {$failures ? "FAIL, $failures failed" : "PASS"}]"
  exit [expr {$failures ? 1 : 0}]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set corner      [setting BOUNDARY_CORNER]
set cell_corner [dict get [corner_names $corner] cells]

set output [paths_file $step $corner]
file mkdir $work
file delete $output

set netlists [list [setting BOUNDARY_TOP_NETLIST]]
set top_spef [file join [setting BOUNDARY_TOP_PARASITICS] $cell_corner.spef]
set files    [list {*}$netlists $top_spef]
if {$step eq "top"} {
  set view [file join [setting BOUNDARY_VIEWS] ${partition}_$corner.lib]
  lappend files $view
} else {
  lappend netlists [setting BOUNDARY_PARTITION_NETLIST]
  set partition_spef [file join [setting BOUNDARY_PARTITION_PARASITICS] $cell_corner.spef]
  lappend files [lindex $netlists end] $partition_spef
}
foreach file $files {
  if {![file readable $file]} {
    fail "$step $corner: $file is missing"
  }
}

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------

read_libraries $corner $netlists
if {$step eq "top"} {
  read_liberty $view
}
read_netlists $netlists $top

set copies [partition_copies $partition]
if {![llength $copies]} {
  fail "$step $corner: $top holds no instance of $partition"
}
puts "SESSION $top view $step corner $corner, partition copies [join $copies {, }]"

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

if {$step eq "flat"} {
  read_parasitics $top_spef $partition_spef $copies
} else {
  read_parasitics $top_spef "" {}
}

set clock_tree_built 1
set constraints [file join $root constraints $top func.sdc]

# The port budgets refer to the register nearest the mean clock arrival. The
# flat mean also counts the partitions' registers, which moved the reference
# by 16 ps and made the scan inputs' views read up to 14 ps better than
# flat. The flat session therefore reads a copy of the constraints whose
# budgets refer to the register that the top-only session chose.
set references [file join $work references_$corner.tsv]
if {$step eq "flat"} {
  if {![file readable $references]} {
    fail "flat $corner: $references from the top-only session is missing"
  }
  set channel [open $references]
  set reference_pins [dict create]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] clock pin
    if {[find_pin $pin] eq "NULL" || [find_pin $pin] eq ""} {
      fail "flat $corner: reference pin $pin of $clock is not in the flat netlist"
    }
    dict set reference_pins $clock $pin
  }
  close $channel

  set channel [open $constraints]
  set text [read $channel]
  close $channel
  set count 0
  foreach clock [dict keys $reference_pins] {
    incr count [regsub -all "\\\[at_mean_arrival $clock\\\]" $text \
      "\[list -clock $clock -reference_pin \[get_pins {[dict get $reference_pins $clock]}\]\]" text]
  }
  set left [regexp -all {\[at_mean_arrival } $text]
  if {$left || !$count} {
    fail "flat $corner: $count port references replaced and $left left in $constraints"
  }
  set constraints [file join $work flat_func_$corner.sdc]
  set channel [open $constraints w]
  puts -nonewline $channel $text
  close $channel
}

read_sdc $constraints

if {$step eq "top"} {
  set channel [open $references w]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    puts $channel "$clock\t$pin"
  }
  close $channel
}

set unannotated [lmap pin [unannotated_drivers] {get_full_name $pin}]
verdict parasitics_annotated [expr {![llength $unannotated]}] \
  "[llength $unannotated] loaded drivers without full parasitics[expr {[llength $unannotated] ? ", first [lindex $unannotated 0]" : ""}]"

# ------------------------------------------------------------------------------
# Boundary pins
# ------------------------------------------------------------------------------

# Each leaf pin through which a path enters or leaves a copy, with the
# partition pin that it stands for. At the top that is the view's own pin,
# in the flat view every pin inside the copy on the partition pin's net.
set boundary {}
set entries  {}
foreach copy $copies {
  foreach {group entry} $groups {
    lassign $entry direction patterns
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $copy/$pattern]
    }
    if {![llength $pins]} {
      fail "$step $corner: $copy has no pin $patterns"
    }
    dict set boundary $copy $group $pins
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[$pin is_leaf]} {
        dict set entries $copy $name $name
        continue
      }
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_leaf] && [string match $copy/* [get_full_name $other]]} {
          dict set entries $copy [get_full_name $other] $name
        }
      }
      $connected finish
    }
  }
}

proc user_time {seconds} {
  sta::time_sta_ui $seconds
}

# Every pin of a group carries a setup and a hold check. A pin's slack is
# that of the worst path through it, as a path report gives it. OpenSTA's
# own pin slack at a view's output pin can read more hold slack than that
# path, by up to 80 ps on these views, so it is not used.
set channel [open $output w]
puts $channel [list session $step $corner $copies]

foreach copy $copies {
  foreach {group entry} $groups {
    lassign $entry direction
    set to      [expr {$step eq "top" && $direction eq "in" ? "-to" : "-through"}]
    set untimed {}
    set pins    [dict get $boundary $copy $group]
    foreach pin $pins {
      set name  [get_full_name $pin]
      set slack {}
      foreach {side limit} $sides {
        set ends [find_timing_paths -path_delay $limit $to $pin -group_path_count 1]
        if {[llength $ends]} {
          lappend slack [format %.4f [user_time [[lindex $ends 0] slack]]]
        } else {
          lappend slack none
          lappend untimed "$name ($side)"
        }
      }
      puts $channel [list pin $group $copy [string range $name [string length $copy/] end] {*}$slack]
    }
    verdict boundary_pins_${copy}_$group [expr {![llength $untimed]}] \
      "[llength $untimed] of [expr {2 * [llength $pins]}] pin checks without a timed path[expr {[llength $untimed] ? ", first [lindex $untimed 0]" : ""}]"
  }
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

# The leaf driver of the copy's clock pin, outside the copy
set clock_drivers {}
foreach copy $copies {
  set connected [[find_pin $copy/clk_bb] connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [$other is_driver] && ![string match $copy/* [get_full_name $other]]} {
      dict set clock_drivers $copy $other
    }
  }
  $connected finish
  if {![dict exists $clock_drivers $copy]} {
    fail "$step $corner: no driver of $copy/clk_bb"
  }
}

proc clock_pin {pin} {
  set pins [[$pin instance] pin_iterator]
  set found ""
  while {[$pins has_next]} {
    set other [$pins next]
    if {[sta::pin_direction $other] eq "input" && [sta::is_clock $other]} {
      set found $other
    }
  }
  $pins finish
  if {$found eq ""} {
    error "[get_full_name $pin] has no clock pin on its instance"
  }
  return $found
}

# Clock at each copy's clock pin driver, read before any path search
proc read_clock_arrivals {} {
  global copies clock_drivers clock_arrivals
  set clock_arrivals {}
  foreach copy $copies {
    foreach limit {min max} {
      dict set clock_arrivals $copy $limit [get_property [dict get $clock_drivers $copy] arrival_${limit}_rise]
    }
  }
}
read_clock_arrivals

# Key points of one path in ns. Near is the top pin next to the boundary,
# the driver of the pin's net for data into the copy and the first load
# after it for data out of it. The adjustment is the part of the required
# time beyond the capture clock and the check, uncertainty with CRPR.
# Everything is read off the path before any pin is asked for its arrival,
# since that query may start a search that frees the path.
proc key_points {end copy direction side} {
  global entries clock_arrivals
  set names {}
  set times {}
  set edges {}
  foreach point [get_property $end points] {
    lappend names [get_full_name [$point pin]]
    lappend times [user_time [$point arrival]]
    lappend edges [expr {[$point edge] eq "^" ? "rise" : "fall"}]
  }
  set start      [[$end path] start_path]
  set start_pin  [$start pin]
  set start_tag  [$start tag]
  set end_name   [get_full_name [$end pin]]
  set arrival    [user_time [$end data_arrival_time]]
  set capture    [user_time [[$end target_clk_path] arrival]]
  set check      [user_time [$end margin]]
  set required   [user_time [$end data_required_time]]
  set period     [user_time [[$end target_clk] period]]
  set slack      [user_time [$end slack]]

  set inside [lsearch -all -glob $names $copy/*]
  if {![llength $inside]} {
    error "path to $end_name does not enter $copy"
  }
  if {$direction eq "in"} {
    set cross [lindex $inside 0]
    set near  [expr {$cross - 1}]
  } else {
    set cross [lindex $inside end]
    set near  [expr {$cross + 1}]
  }

  if {$side eq "setup"} {
    set adjust [expr {$required - $period - $capture + $check}]
  } else {
    set period 0.0
    set adjust [expr {$required - $capture - $check}]
  }

  # The copy's clock pin carries the capture clock for data into it, early
  # for setup and late for hold, and the launch clock for data out of it
  set captures  [expr {$direction eq "in"}]
  set pin_limit [expr {($side eq "setup") == $captures ? "min" : "max"}]

  # A path from a port starts at its input delay
  set limit [expr {$side eq "setup" ? "max" : "min"}]
  if {[$start_pin is_top_level_port]} {
    set start_name [get_full_name $start_pin]
    set launch     [lindex $times 0]
  } else {
    if {![regexp {^\S+ \S+ \S+ \S+ ([v^])} $start_tag -> mark]} {
      error "no launch edge in the tag of [get_full_name $start_pin]"
    }
    set launch_pin [clock_pin $start_pin]
    set start_name [get_full_name $launch_pin]
    set launch     [get_property $launch_pin arrival_${limit}_[expr {$mark eq "^" ? "rise" : "fall"}]]
  }

  set near_pin [lindex $names $near]

  dict create \
    start      $start_name \
    launch     $launch \
    boundary   [dict get $entries $copy [lindex $names $cross]] \
    near_pin   $near_pin \
    near       [lindex $times $near] \
    transition [get_property [find_pin $near_pin] slew_${limit}_[lindex $edges $near]] \
    end        $end_name \
    arrival    $arrival \
    clock_pin  [dict get $clock_arrivals $copy $pin_limit] \
    capture    $capture \
    check      $check \
    adjust     $adjust \
    period     $period \
    slack      $slack
}

# Worst path of each group and copy. The top-only view ends or starts at
# the view's pins, the flat view runs through the copy's hierarchical pins
# from register to register.
foreach copy $copies {
  foreach {group entry} $groups {
    lassign $entry direction
    set pins [dict get $boundary $copy $group]
    set to   [expr {$step eq "top" && $direction eq "in" ? "-to" : "-through"}]
    foreach {side limit} $sides {
      set ends [find_timing_paths -path_delay $limit $to $pins -group_path_count 1]
      if {![llength $ends]} {
        verdict boundary_path_${copy}_${group}_$side 0 "no $side path [string range $to 1 end] the $group pins of $copy"
        continue
      }
      set points [key_points [lindex $ends 0] $copy $direction $side]
      puts $channel [list path $group $copy $side worst $points]
      verdict ${side}_slack_${copy}_$group [expr {[dict get $points slack] >= 0}] \
        [format "worst %.4f ns through %s" [dict get $points slack] [dict get $points boundary]]
    }
  }
}

# The flat path through the same partition pin and top register as the
# top-only view's worst path tells the view's error from a different path.
# The view's check arcs hold no derate, so the same paths are timed once
# more without the derates, to tell their share of the error.
if {$step eq "flat"} {
  set top_paths [paths_file top $corner]
  set top_worst {}
  if {[file readable $top_paths]} {
    set reader [open $top_paths]
    foreach line [split [read $reader] \n] {
      if {[lindex $line 0] eq "path"} {
        lappend top_worst [lrange $line 1 end]
      }
    }
    close $reader
  } else {
    puts "NOTE no top-only paths in $top_paths, so no flat path through the same pins"
  }

  foreach kind {same nominal} {
    if {$kind eq "nominal"} {
      set_timing_derate -early 1.0 -cell_delay -net_delay
      set_timing_derate -late  1.0 -cell_delay -net_delay
      read_clock_arrivals
    }
    foreach entry $top_worst {
      lassign $entry group copy side -> points
      lassign [dict get $groups $group] direction
      set limit   [dict get $sides $side]
      set crossed [find_pin [dict get $points boundary]]
      if {$direction eq "in"} {
        set ends [find_timing_paths -path_delay $limit -from [find_pin [dict get $points start]] \
          -through $crossed -group_path_count 1]
      } else {
        set ends [find_timing_paths -path_delay $limit -through $crossed \
          -to [find_pin [dict get $points end]] -group_path_count 1]
      }
      if {![llength $ends]} {
        verdict boundary_${kind}_path_${copy}_${group}_$side 0 \
          "no flat $side path through [dict get $points boundary] like the top-only view's"
        continue
      }
      puts $channel [list path $group $copy $side $kind [key_points [lindex $ends 0] $copy $direction $side]]
    }
  }
}

puts $channel [list status $failures]
close $channel

puts "BOUNDARY $step $corner [expr {$failures ? "FAIL, $failures failed" : "PASS"}], paths in $output"
exit [expr {$failures ? 1 : 0}]
