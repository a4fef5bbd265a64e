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
  sample {in  {sample_in*}}
  load   {in  {load_valid load_addr* load_data*}}
  sum    {out {sum_slot0* sum_slot1*}}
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

# The comparison reads the sessions' paths and needs no design
if {$step eq "compare"} {

  set threshold 0.050
  set corners   [setting BOUNDARY_CORNERS]

  # Key points by corner, view, group, copy, side and kind of path
  set paths {}
  set order {}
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

  # Contribution of each key point to the slack, by direction and side. A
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

  proc slack_text {value} {
    if {$value eq ""} {
      return none
    }
    format %.3f $value
  }

  proc signed {value} {
    format %+.3f [expr {abs($value) < 0.0005 ? 0.0 : $value}]
  }

  # Table
  set details {}
  set format  "%-6s  %-6s  %-10s  %9s  %9s  %9s  %9s  %9s  %9s"
  puts ""
  puts "Boundary paths, func mode, worst slack in ns, difference top-only view minus flat"
  puts ""
  puts [format $format corner group copy "setup top" "flat" "diff" "hold top" "flat" "diff"]
  foreach corner $corners {
    if {![dict exists $order $corner]} continue
    foreach copy [dict get $order $corner] {
      foreach {group entry} $groups {
        set cells [list $corner $group $copy]
        foreach side {setup hold} {
          set top_key  [list $corner top $group $copy $side worst]
          set flat_key [list $corner flat $group $copy $side worst]
          set top_slack  [expr {[dict exists $paths $top_key] ? [dict get $paths $top_key slack] : ""}]
          set flat_slack [expr {[dict exists $paths $flat_key] ? [dict get $paths $flat_key slack] : ""}]
          foreach {view value} [list top $top_slack flat $flat_slack] {
            if {$value eq ""} {
              verdict path_${corner}_${view}_${copy}_${group}_$side 0 "the $view view has no $side path for this group"
            } elseif {$value < 0} {
              verdict slack_${corner}_${view}_${copy}_${group}_$side 0 [format "%.4f ns" $value]
            }
          }
          if {$top_slack ne "" && $flat_slack ne ""} {
            set difference [expr {$top_slack - $flat_slack}]
            lappend cells [slack_text $top_slack] [slack_text $flat_slack] [signed $difference]
            if {abs($difference) > $threshold} {
              lappend details [list $corner $group $copy $side $difference]
            }
          } else {
            lappend cells [slack_text $top_slack] [slack_text $flat_slack] -
          }
        }
        puts [format $format {*}$cells]
      }
    }
  }

  # Causes
  if {[llength $details]} {
    puts ""
    puts [format "Rows whose difference exceeds %.3f ns, with each path's key points in ns: launch clock" $threshold]
    puts "at the start register, data and its transition at the top pin next to the boundary, data"
    puts "arrival at the end, clock at the partition's clock pin driver, capture clock at the end, check"
    puts "(setup or hold time, the view's arc at its pin), uncertainty with CRPR, and slack. Same is the"
    puts "flat path through the top-only view's partition pin and top register, nominal that path"
    puts "without derates, given for data into a copy."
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
read_sdc [file join $root constraints $top func.sdc]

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

# Every pin of a group carries a setup and a hold check, seen at the view's
# pin or at the leaf pins inside the copy
foreach copy $copies {
  foreach {group entry} $groups {
    set untimed {}
    set pins [dict get $boundary $copy $group]
    foreach pin $pins {
      set name [get_full_name $pin]
      set witnesses [lmap {leaf crossed} [dict get $entries $copy] {
        if {$crossed ne $name} continue
        find_pin $leaf
      }]
      foreach property {slack_max slack_min} {
        set timed 0
        foreach witness $witnesses {
          if {[finite [get_property $witness $property]]} {
            set timed 1
          }
        }
        if {!$timed} {
          lappend untimed "$name ([expr {$property eq "slack_max" ? "setup" : "hold"}])"
        }
      }
    }
    verdict boundary_pins_${copy}_$group [expr {![llength $untimed]}] \
      "[llength $untimed] of [expr {2 * [llength $pins]}] pin checks without a timed path[expr {[llength $untimed] ? ", first [lindex $untimed 0]" : ""}]"
  }
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

proc user_time {seconds} {
  sta::time_sta_ui $seconds
}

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

  if {![regexp {^\S+ \S+ \S+ \S+ ([v^])} $start_tag -> mark]} {
    error "no launch edge in the tag of [get_full_name $start_pin]"
  }
  set launch_pin [clock_pin $start_pin]
  set limit      [expr {$side eq "setup" ? "max" : "min"}]
  set edge       [expr {$mark eq "^" ? "rise" : "fall"}]

  set near_pin [lindex $names $near]

  dict create \
    start      [get_full_name $launch_pin] \
    launch     [get_property $launch_pin arrival_${limit}_$edge] \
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
set channel [open $output w]
puts $channel [list session $step $corner $copies]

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
