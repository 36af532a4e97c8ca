# plain SDC of one mode at one corner, in an openroad session that loads that corner alone as sign-off
# does, so that each port budget counts from the register sign-off picks at that corner

namespace eval ::views_sdc {
  variable calls {}
  variable queries {}
  variable lines
  array set lines {}

  # commands that stop or relax a check; each needs its reason written above it
  variable exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
    set_disable_timing set_case_analysis set_logic_zero set_logic_one set_logic_dc set_max_time_borrow
    set_data_check set_sense set_clock_sense}

  # commands written back; any other SDC command the constraints call is recorded as well
  variable recorded {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_case_analysis set_driving_cell set_input_transition set_load
    set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_clock_groups set_disable_timing set_logic_zero set_logic_one set_logic_dc
    set_max_transition set_max_capacitance set_max_fanout set_fanout_load set_max_time_borrow set_data_check
    set_sense set_clock_sense set_clock_gating_check set_min_pulse_width set_ideal_network set_ideal_latency
    set_ideal_transition group_path set_operating_conditions set_wire_load_model set_units set_resistance
    set_port_fanout_number set_disable_inferred_clock_gating}

  # queries written back as they were asked, since their result is long and any STA answers them alike
  variable kept_queries {all_registers all_inputs all_outputs all_clocks}

  proc fail {message} {
    error "views_sdc: $message"
  }

  proc env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      return $::env($name)
    }
    if {$default eq ""} {
      fail "$name is not set"
    }
    return $default
  }

  proc existing {path} {
    if {![file isfile $path]} {
      fail "$path does not exist"
    }
    return $path
  }

  # the comment block above a line of a constraints file: the nearest one in the same paragraph, or
  # the one above the enclosing proc when the paragraph opens with the proc
  proc comment_above {file line} {
    variable lines
    if {![info exists lines($file)]} {
      set stream [open $file r]
      set lines($file) [split [read $stream] \n]
      close $stream
    }
    set text $lines($file)
    for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
      set current [string trim [lindex $text $at]]
      if {$current eq ""} {
        return {}
      }
      if {[string match "#*" $current]} {
        return [block_ending $text $at]
      }
      if {[string match "proc *" $current]} {
        if {$at > 0 && [string match "#*" [string trim [lindex $text $at-1]]]} {
          return [block_ending $text [expr {$at - 1}]]
        }
        return {}
      }
    }
    return {}
  }

  proc block_ending {text last} {
    set first $last
    while {$first > 0 && [string match "#*" [string trim [lindex $text $first-1]]]} {
      incr first -1
    }
    return [lmap one [lrange $text $first $last] { string trim $one }]
  }

  # the comment of a call: the innermost line of the constraints in the call's stack that has one
  proc call_comment {} {
    variable folder
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] ne "source" || ![dict exists $frame file]} continue
      set file [file normalize [dict get $frame file]]
      if {[file dirname $file] ne $folder} continue
      set comment [comment_above $file [dict get $frame line]]
      if {[llength $comment]} {
        return $comment
      }
    }
    return {}
  }

  proc kind {object} {
    if {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> kind]} {
      return $kind
    }
    return ""
  }

  # ports by name, a whole bus as NAME[*]
  proc ports_text {ports} {
    variable buses
    set groups {}
    foreach port $ports {
      set name [get_full_name $port]
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        dict lappend groups "bus $base" $name
      } else {
        dict lappend groups "one $name" $name
      }
    }
    set words {}
    dict for {key names} $groups {
      lassign $key form base
      if {$form eq "bus" && [lsort -unique $names] eq [dict get $buses $base]} {
        lappend words "$base\[*\]"
      } else {
        lappend words {*}$names
      }
    }
    return "\[get_ports {[join $words]}\]"
  }

  proc objects_text {list} {
    variable queries
    if {[dict exists $queries $list]} {
      return [dict get $queries $list]
    }
    set kinds [lsort -unique [lmap object $list { kind $object }]]
    if {[llength $kinds] != 1} {
      fail "a list of objects of kinds {$kinds}"
    }
    switch [lindex $kinds 0] {
      Port { return [ports_text $list] }
      Clock { return "\[get_clocks {[lmap object $list { get_name $object }]}\]" }
      Pin { set query get_pins }
      Instance { set query get_cells }
      default { fail "objects of kind [lindex $kinds 0] have no plain query here" }
    }
    if {[llength $list] > 64} {
      fail "$query of [llength $list] objects would be written name by name; give it a query that is kept"
    }
    set names [lmap object $list { get_full_name $object }]
    if {[llength $names] == 1} {
      return "\[$query {[lindex $names 0]}\]"
    }
    return "\[$query {\n    [join $names "\n    "]\n  }\]"
  }

  proc word_text {word} {
    if {$word ne "" && [kind [lindex $word 0]] ne ""} {
      return [objects_text $word]
    }
    if {[regexp {^[-+\w.]+$} $word]} {
      return $word
    }
    if {[info complete "{$word}"] && ![string match {*\\*} $word]} {
      return "{$word}"
    }
    fail "cannot write the argument {$word}"
  }

  # the timer reads the first word of each frame's command as a list, so every command line of a wrapper
  # is one
  proc called {command real args} {
    variable calls
    variable exceptions
    set comment [call_comment]
    if {$command in $exceptions && ![llength $comment]} {
      fail "$command $args has no comment above it in the constraints"
    }
    set text [join [concat $command [lmap word $args { word_text $word }]]]
    set command_line [linsert $args 0 $real]
    set result [uplevel 1 $command_line]
    lappend calls [list $command $comment $text]
    return $result
  }

  proc asked {command real args} {
    variable queries
    set command_line [linsert $args 0 $real]
    set result [uplevel 1 $command_line]
    if {[llength $result]} {
      set words [lmap word $args { word_text $word }]
      dict set queries $result "\[[join [concat $command $words]]\]"
    }
    return $result
  }

  # sends a global command to a handler that is given the original's name first
  proc wrap {command handler} {
    if {[info commands ::$command] eq ""} return
    set origin [namespace origin ::$command]
    if {$origin ne "::$command"} {
      rename ::$command {}
    } else {
      set origin ::views_sdc::real_$command
      rename ::$command $origin
    }
    interp alias {} ::$command {} {*}$handler $origin
  }

  # scan flops' data pins by the masters of the flops found, held equal to the constraints' own search
  proc plain_scan_data_pins {real} {
    variable queries
    set found [$real]
    set masters [lsort -unique [lmap pin $found { get_property [get_cells -of_objects $pin] ref_name }]]
    set filter [join [lmap master $masters { string cat "ref_name == " $master }] " || "]
    set plain [get_pins -of_objects [get_cells -filter $filter *] -filter "lib_pin_name == D"]
    set names [lsort [lmap pin $found { get_full_name $pin }]]
    if {$names ne [lsort [lmap pin $plain { get_full_name $pin }]]} {
      fail "the D pins of cells of $masters are not the scan flops' data pins"
    }
    dict set queries $found "\[get_pins -of_objects \[get_cells -filter {$filter} *\] -filter {lib_pin_name == D}\]"
    return $found
  }

  # clock gates' enable pins by the gate's master, held equal to the constraints' own search; a search for one
  # clock is written so only where that clock reaches every gate, since the plain query cannot ask for the clock
  proc plain_gate_enable_pins {real args} {
    variable queries
    set found [$real {*}$args]
    if {![llength $found]} {
      return $found
    }
    set masters [lsort -unique [lmap pin $found { get_property [get_cells -of_objects $pin] ref_name }]]
    set filter [join [lmap master $masters { string cat "ref_name == " $master }] " || "]
    set plain [get_pins -of_objects [get_cells -filter $filter *] -filter "lib_pin_name == GATE"]
    set names [lsort [lmap pin $found { get_full_name $pin }]]
    if {$names ne [lsort [lmap pin $plain { get_full_name $pin }]]} {
      fail "gate_enable_pins $args: [llength $names] of the [llength $plain] GATE pins of $masters, which no plain query selects"
    }
    dict set queries $found "\[get_pins -of_objects \[get_cells -filter {$filter} *\] -filter {lib_pin_name == GATE}\]"
    return $found
  }

  proc sourced {real args} {
    set command_line [linsert $args 0 $real]
    set result [uplevel 1 $command_line]
    if {[info procs ::scan_data_pins] ne "" && [info procs ::views_sdc::real_scan_data_pins] eq ""} {
      rename ::scan_data_pins ::views_sdc::real_scan_data_pins
      proc ::scan_data_pins {} { ::views_sdc::plain_scan_data_pins ::views_sdc::real_scan_data_pins }
    }
    if {[info procs ::gate_enable_pins] ne "" && [info procs ::views_sdc::real_gate_enable_pins] eq ""} {
      rename ::gate_enable_pins ::views_sdc::real_gate_enable_pins
      proc ::gate_enable_pins {args} { ::views_sdc::plain_gate_enable_pins ::views_sdc::real_gate_enable_pins {*}$args }
    }
    return $result
  }

  proc ps {seconds} {
    format %+.3f [expr {$seconds * 1e12}]
  }

  # each clock's reference pin and its offset from the mean; at_mean_arrival must have taken the nearest
  proc references {} {
    set found {}
    foreach call $::views_sdc::calls {
      if {[regexp -- {-clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\]} [lindex $call 2] -> clock pin]} {
        dict set found $clock $pin
      }
    }
    set notes {}
    dict for {clock chosen} $found {
      lassign [::clock_arrival::measure $clock] name pins means
      if {[dict size $means] != 1} {
        fail "$clock has means at [dict size $means] corners, not one"
      }
      set mean [lindex $means 1]
      set rows {}
      dict for {pin _} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $rising $name]} {
          set offset [expr {[lindex [dict get $rising $name] 1] - $mean}]
          lappend rows [list [get_full_name $pin] $offset]
        }
      }
      set chosen_offset [lindex [lsearch -inline -exact -index 0 $rows $chosen] 1]
      if {$chosen_offset eq ""} {
        fail "$chosen is no upright register of $clock"
      }
      set nearest [lindex [lsort -real -index 1 [lmap row $rows { list [lindex $row 0] [expr {abs([lindex $row 1])}] }]] 0]
      if {abs($chosen_offset) > [lindex $nearest 1]} {
        fail "$chosen lies [ps $chosen_offset] ps from the mean of $clock, [lindex $nearest 0] nearer"
      }
      puts [format "views_sdc: %s %s mean %.3f ps, reference %s %s ps, %d registers" \
        $clock $::views_sdc::corner [expr {$mean * 1e12}] $chosen [ps $chosen_offset] [llength $rows]]
      lappend notes [list $clock $chosen [ps $chosen_offset]]
    }
    return $notes
  }

  proc write_sdc {path source notes} {
    variable calls
    variable exceptions
    variable corner
    variable extraction
    set out [open $path.part w]
    puts $out "# written by scripts/views_sdc.tcl from $source at the $corner corner ($extraction), do not edit"
    puts $out "#"
    puts $out "# Plain SDC of mode $::env(SDC_MODE) of the routed block, with every object by name or by a standard query."
    puts $out "# Sign-off times it on chip variation, with recovery, removal and clock gating checks on. This file holds"
    puts $out "# the port budgets of the $corner corner's mean clock arrival, so the chip reads the file of the corner it"
    puts $out "# analyses. Each budget counts from the register nearest the mean arrival of its clock's registers at"
    puts $out "# this corner, listed with its offset from that mean in ps:"
    foreach note $notes {
      puts $out "#   [join $note { }]"
    }
    puts $out ""
    puts $out "# the units of every value below, those of the cells' Liberty"
    puts $out "set_units -time ns -capacitance pF"
    puts $out "# sign-off times every mode on chip variation, which the early and late derates assume"
    puts $out "set_operating_conditions -analysis_type on_chip_variation"
    set last {}
    foreach call $calls {
      lassign $call command comment text
      if {[llength $comment] && ($comment ne $last || $command in $exceptions)} {
        puts $out ""
        puts $out [join $comment \n]
      } elseif {![llength $comment] && [llength $last]} {
        puts $out ""
      }
      set last $comment
      puts $out $text
    }
    close $out
    file rename -force $path.part $path
  }
}

set ::views_sdc::mode [::views_sdc::env SDC_MODE]
set ::views_sdc::constraints [file normalize [::views_sdc::env SDC_CONSTRAINTS constraints/$::views_sdc::mode.sdc]]
set ::views_sdc::folder [file dirname $::views_sdc::constraints]
set ::views_sdc::out [::views_sdc::env SDC_OUT]
::views_sdc::existing $::views_sdc::constraints

set ::views_sdc::corner [::views_sdc::env SDC_CORNER]
foreach library [::views_sdc::env SDC_LIBERTY] {
  read_liberty [::views_sdc::existing $library]
}
if {[info exists ::env(SDC_ODB)] && $::env(SDC_ODB) ne ""} {
  read_db [::views_sdc::existing $::env(SDC_ODB)]
} else {
  read_verilog [::views_sdc::existing [::views_sdc::env SDC_NETLIST]]
  link_design [::views_sdc::env SDC_TOP gnss_rre]
}
set spef [::views_sdc::existing [::views_sdc::env SDC_SPEF]]
set ::views_sdc::extraction [file rootname [file tail $spef]]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# every bit of each bus port, for writing a whole bus as NAME[*]
set ::views_sdc::buses {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[(\d+)\]$} [get_full_name $port] -> base index]} {
    dict lappend ::views_sdc::buses $base [get_full_name $port]
  }
}
dict for {base names} $::views_sdc::buses {
  dict set ::views_sdc::buses $base [lsort -unique $names]
}

foreach command $::views_sdc::recorded {
  ::views_sdc::wrap $command [list ::views_sdc::called $command]
}
foreach command $::views_sdc::kept_queries {
  ::views_sdc::wrap $command [list ::views_sdc::asked $command]
}
::views_sdc::wrap source ::views_sdc::sourced

# the constraints as sign-off reads them, from the project root with the clock tree built
set ::clock_tree_built 1
set ::views_sdc::here [pwd]
cd [file dirname $::views_sdc::folder]
if {[catch { source $::views_sdc::constraints } message]} {
  puts $::errorInfo
  ::views_sdc::fail "$::views_sdc::constraints: $message"
}
cd $::views_sdc::here

if {![llength $::views_sdc::calls]} {
  ::views_sdc::fail "$::views_sdc::constraints gave no SDC command"
}
set ::views_sdc::notes [::views_sdc::references]
::views_sdc::write_sdc $::views_sdc::out \
  [file join [file tail $::views_sdc::folder] [file tail $::views_sdc::constraints]] $::views_sdc::notes
puts "views_sdc: wrote $::views_sdc::out, [llength $::views_sdc::calls] commands"
