# ==============================================================================
# handoff_sdc.tcl
# Stand-alone constraints of one level and mode
# ==============================================================================

set level  $::env(HANDOFF_LEVEL)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source $::env(HANDOFF_SDC)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# Read before the tree, so that each at_mean_arrival gives only its clock
# and the port lists that the SDC computes are left in its variables
read_sdc $source

proc number {value} {
  set text [string trimright [string trimright [format %.4f $value] 0] .]
  expr {$text eq "" || $text eq "-0" ? "0" : $text}
}

proc paragraph {channel text} {
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length $line] + [string length $word] >= 79} {
      puts $channel $line
      set line "#"
    }
    append line " $word"
  }
  puts $channel $line
}

# ------------------------------------------------------------------------------
# Reference arrivals
# ------------------------------------------------------------------------------

# The table of this file's corner: clock, mean, early, late, register pin
set active   $::env(HANDOFF_LIBRARY_CORNER)
set arrivals {}
set channel  [open $::env(HANDOFF_ARRIVAL)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] clock mean early late pin
  dict set arrivals $clock $active [list $mean $early $late $pin]
}
close $channel

# ------------------------------------------------------------------------------
# Port lists
# ------------------------------------------------------------------------------

# Ports as get_ports patterns, with a whole bus as name[*]
proc port_list {objects} {
  set order {}
  foreach object $objects {
    if {[sta::object_type $object] ne "Port"} {
      error "[get_full_name $object] is a [sta::object_type $object], and only port lists are written out"
    }
    set name [get_full_name $object]
    set bus  $name
    regexp {^(.*)\[\d+\]$} $name -> bus
    dict lappend order $bus $name
  }
  set patterns {}
  dict for {bus names} $order {
    if {[llength $names] > 1 && [llength $names] == [llength [get_ports -quiet "$bus\[*\]"]]} {
      lappend patterns "$bus\[*\]"
    } else {
      lappend patterns {*}$names
    }
  }
  return $patterns
}

proc get_ports_text {patterns prefix} {
  set text "\[get_ports {[join $patterns]}\]"
  if {[string length $prefix] + [string length $text] <= 100} {
    return $text
  }
  set lines {}
  set line " "
  foreach pattern $patterns {
    if {[string length $line] + [string length $pattern] > 78} {
      lappend lines $line
      set line " "
    }
    append line " $pattern"
  }
  lappend lines $line
  return "\[get_ports {\n[join $lines \n]\n}\]"
}

# ------------------------------------------------------------------------------
# Committed constraints
# ------------------------------------------------------------------------------

# The file as comments, blank lines and whole commands, less its banner
set channel [open $source]
set text    [read $channel]
close $channel

set items   {}
set command ""
set banner  0
foreach line [split [string trimright $text \n] \n] {
  if {$command eq "" && $banner < 2 && [string match "# ====*" $line]} {
    incr banner
    continue
  }
  if {$command eq "" && $banner == 1} {
    continue
  }
  if {$command eq "" && [string match "#*" [string trim $line]]} {
    lappend items [list comment $line]
    continue
  }
  if {$command eq "" && [string trim $line] eq ""} {
    lappend items [list blank ""]
    continue
  }
  append command $line \n
  if {[info complete $command]} {
    lappend items [list command [string trim $command]]
    set command ""
  }
}
if {$command ne ""} {
  error "$source ends inside a command"
}

# Words of a command, with brackets and braces kept whole
proc words {command} {
  set found {}
  set word  ""
  set depth 0
  foreach character [split $command ""] {
    if {$depth == 0 && [string is space $character]} {
      if {$word ne ""} {
        lappend found $word
        set word ""
      }
      continue
    }
    if {$character in {[ \{}} {
      incr depth
    } elseif {$character in {] \}}} {
      incr depth -1
    }
    append word $character
  }
  if {$word ne ""} {
    lappend found $word
  }
  return $found
}

set references {}
set last_clock -1
set index 0
foreach item $items {
  lassign $item kind body
  if {$kind eq "command"} {
    if {[regexp {at_mean_arrival\s+(\w+)} $body -> clock]} {
      lappend references $clock
    }
    if {[lindex [words $body] 0] eq "create_clock"} {
      set last_clock $index
    }
  }
  incr index
}
set references [lsort -unique $references]
if {$last_clock < 0 || ![llength $references]} {
  error "$source creates no clock or counts no budget from a mean arrival"
}
foreach clock $references {
  if {![dict exists $arrivals $clock]} {
    error "no arrival was measured for $clock"
  }
}

# ------------------------------------------------------------------------------
# Stand-alone constraints
# ------------------------------------------------------------------------------

set out   [open $::env(HANDOFF_OUT) w]
set rule  [string repeat = 78]
set ruler [string repeat - 78]

puts $out "# $rule"
puts $out "# [file tail $::env(HANDOFF_OUT)]"
puts $out "# Stand-alone $mode-mode constraints of $level, $corner corner"
puts $out "# $rule"
puts $out ""
puts $out "# $ruler"
puts $out "# Reference arrival"
puts $out "# $ruler"
puts $out ""
paragraph $out "The port budgets count from the mean clock arrival at this block's\
  registers. The committed constraints name the clock pin of the register nearest\
  that mean as -reference_pin, a pin that exists only in the block's own netlist\
  and an option that not every tool reads. Here each such clock has a virtual\
  copy, named with _reference, whose ideal latency is the mean arrival. The\
  budgets keep their committed numbers, and any STA tool reads them, against the\
  netlist or against the Liberty view."
puts $out "#"
paragraph $out "The mean differs by corner, and each corner has a file of its own.\
  This file sets the mean of the $active corner and suits only a session at\
  that corner. Sign-off times -max budgets from the reference register's late\
  arrival and -min budgets from its early one, given beside the mean, so that\
  against the mean the input paths read up to half that spread looser and the\
  output paths as much tighter than in sign-off. Arrivals are in ns, measured on\
  the routed database with sign-off's parasitics of that corner."
puts $out "#"
puts $out [format "#   %-10s %-16s %-8s %-8s %-8s %s" Clock Corner Mean Early Late "Reference register"]
foreach clock $references {
  dict for {name values} [dict get $arrivals $clock] {
    lassign $values mean early late pin
    puts $out [format "#   %-10s %-16s %-8s %-8s %-8s %s" $clock $name $mean $early $late $pin]
  }
}
puts $out ""

set clock_of {}
set body     {}
set index    0
foreach item $items {
  lassign $item kind text
  if {$kind eq "blank"} {
    lappend body ""
    incr index
    continue
  }
  if {$kind eq "comment"} {
    lappend body $text
    incr index
    continue
  }

  set all     [words $text]
  set verb    [lindex $all 0]
  set emitted ""

  if {$verb eq "source"} {
    if {[lindex $all 1] ne "/opt/signoff/sdc.tcl"} {
      error "$source sources [lindex $all 1], which a stand-alone file cannot carry"
    }
  } elseif {$verb eq "set"} {
    if {[regexp {^\[at_mean_arrival\s+(\w+)\]$} [lindex $all 2] -> clock]} {
      dict set clock_of [lindex $all 1] $clock
    }
  } elseif {$verb eq "if" && [string match "*clock_tree_built*" [lindex $all 1]]} {
    set real [lmap clock [all_clocks] { if {[$clock is_virtual]} continue; get_name $clock }]
    set emitted "set_propagated_clock \[get_clocks {[join $real]}\]"
  } elseif {$verb eq "if" && [string match {*partition_views*} [lindex $all 1]]} {
    # Every hand-off session of the top reads the partition's view, so the
    # view's early derate is written without its condition
    set emitted [string map [list {$partition_views} {[get_lib_cells */rake_cluster]}] [string trim [lindex $all 2] "{} \n"]]
  } elseif {$verb in {foreach if while for proc}} {
    if {[regexp {\m(set|create|remove|reset|group)_\w+} [lrange $all 1 end]]} {
      error "$source holds a $verb block that sets constraints, which is not written out: $text"
    }
  } else {
    set emitted $text
    foreach word $all {
      set replacement $word
      if {[regexp {^\{\*\}\$(\w+)$} $word -> name] && [dict exists $clock_of $name]} {
        set replacement "-clock [dict get $clock_of $name]_reference"
      } elseif {[regexp {^\$(\w+)$} $word -> name]} {
        set head [lindex [split [string range $emitted 0 [string first $word $emitted]-1] \n] end]
        set replacement [get_ports_text [port_list [set ::$name]] $head]
      } elseif {[string match {*$*} $word] || [string match {*at_mean_arrival*} $word]} {
        error "$source: cannot write '$word' as a number or a name in: $text"
      } elseif {$verb eq "set_clock_uncertainty" && [regexp {^\[get_clocks\s+\{?([^\]\}]*)\}?\]$} $word -> names]} {
        set names [concat $names]
        foreach clock $names {
          if {$clock in $references} {
            lappend names ${clock}_reference
          }
        }
        set replacement "\[get_clocks {[join $names]}\]"
      }
      if {$replacement ne $word} {
        set at [string first $word $emitted]
        set emitted [string replace $emitted $at [expr {$at + [string length $word] - 1}] $replacement]
      }
    }
  }
  lappend body [expr {$emitted eq "" ? "\0" : $emitted}]

  # The virtual copies follow the last real clock
  if {$index == $last_clock} {
    lappend body "" "# Each clock's copy at its mean register arrival, $active corner"
    set width [tcl::mathfunc::max {*}[lmap clock $references { string length ${clock}_reference }]]
    foreach clock $references {
      set real   [get_clocks $clock]
      set period [sta::time_sta_ui [$real period]]
      set edges  [lmap time [$real waveform] { number [sta::time_sta_ui $time] }]
      set shape  [expr {$edges eq [list 0 [number [expr {$period / 2}]]] ? "" : " -waveform {$edges}"}]
      lappend body [format "create_clock -name %-*s -period %s%s" $width ${clock}_reference [number $period] $shape]
    }
    foreach clock $references {
      lassign [dict get $arrivals $clock $active] mean early late
      lappend body [format "set_clock_latency %s \[get_clocks %s_reference\]" $mean $clock]
    }
  }
  incr index
}

# A comment over dropped commands stays with the next command, and blank
# lines come singly
set previous ""
set attached 0
foreach text $body {
  if {$text eq "\0"} {
    set attached [string match "#*" $previous]
    continue
  }
  if {$text eq ""} {
    if {$attached || $previous eq ""} {
      continue
    }
  }
  puts $out $text
  set previous $text
  set attached 0
}
close $out

puts "Stand-alone $mode constraints of $level written."
