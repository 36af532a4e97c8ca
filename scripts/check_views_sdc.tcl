# one hand-off SDC in a fresh OpenSTA session on the corner's Liberty, the hand-off netlist and the
# corner's extraction, for scripts/check_views_sdc.py

namespace eval ::views_check {
  proc fail {message} {
    puts "views_check: FAIL $message"
    exit 1
  }

  proc existing {path} {
    if {![file isfile $path]} {
      fail "$path does not exist"
    }
    return $path
  }

  proc inside {path} {
    variable folder
    set path [file normalize $path]
    if {[file dirname $path] ne $folder} {
      fail "the SDC reads $path, outside the views folder $folder"
    }
    return $path
  }

  proc refused {name args} {
    fail "the SDC calls $name of the sign-off tool"
  }

  proc ns {seconds} {
    format %.6f [expr {$seconds * 1e9}]
  }
}

foreach name {CHECK_VIEWS CHECK_FILE CHECK_LIBERTY CHECK_NETLIST CHECK_TOP CHECK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    ::views_check::fail "$name is not set"
  }
}
set ::views_check::folder [file normalize $::env(CHECK_VIEWS)]
set sdc [::views_check::existing [file join $::views_check::folder $::env(CHECK_FILE)]]

foreach library $::env(CHECK_LIBERTY) {
  read_liberty [::views_check::existing $library]
}
read_verilog [::views_check::existing $::env(CHECK_NETLIST)]
link_design $::env(CHECK_TOP)
set spef [::views_check::existing $::env(CHECK_SPEF)]

# the SDC is read with every way out of the views folder closed: source, read_sdc and include check
# the file, the sign-off tool's clock arrival procs stop the session, and proc is refused
rename ::source ::views_check::real_source
proc ::source {args} {
  set command [linsert [lrange $args 0 end-1] 0 ::views_check::real_source]
  lappend command [::views_check::inside [lindex $args end]]
  uplevel 1 $command
}
rename ::sta::include_file ::sta::views_check_real_include_file
proc ::sta::include_file {filename echo verbose} {
  set command [list ::sta::views_check_real_include_file [::views_check::inside $filename] $echo $verbose]
  uplevel 1 $command
}
foreach name {at_mean_arrival mean_clock_arrival} {
  catch { rename ::$name {} }
  interp alias {} ::$name {} ::views_check::refused $name
}
rename ::proc ::views_check::real_proc
::views_check::real_proc ::proc {name args} {
  ::views_check::fail "the SDC defines the proc $name"
}

set ::sta_continue_on_error 0
puts "views_check: reading SDC $sdc"
if {[catch { read_sdc $sdc } message]} {
  ::views_check::fail "read_sdc: $message"
}
puts "views_check: read SDC $sdc"
rename ::proc {}
rename ::views_check::real_proc ::proc

# the extraction after the SDC, and the checks that sign-off turns on beside the constraints
puts "views_check: reading extraction $spef"
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
puts "views_check: read extraction $spef"
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

foreach {side word} {max setup min hold} {
  set slack [sta::worst_slack_cmd $side]
  if {abs($slack) > 1e-3} {
    ::views_check::fail "no $word check is timed (worst slack [::views_check::ns $slack] ns)"
  }
  puts "views_check: $word [::views_check::ns $slack]"
}
puts "views_check: end"
