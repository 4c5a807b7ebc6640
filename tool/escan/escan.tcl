# escan command and options

package require Tcl 8.6

namespace eval ::escan {
  variable version 0.1
  variable home [file dirname [file normalize [info script]]]

  # Option tables: option, kind, commands that take it, commands that need it
  variable option_table {
    -spec          file   {stitch reorder check}  {stitch reorder check}
    -slow_liberty  files  {stitch reorder check}  {stitch reorder}
    -fast_liberty  files  {stitch reorder check}  {stitch reorder}
    -out           dir    {stitch reorder check}  {stitch reorder}
    -scandef       file   {reorder check}         {reorder check}
    -previous      file   {stitch}                {}
    -func_sdc      file   {reorder check}         {}
    -shift_sdc     file   {reorder check}         {}
    -hold_margin   ns     {reorder}               {}
    -hold_margin_stage ns {reorder}               {}
    -inner_order   switch {reorder}               {}
    -seed          count  {stitch reorder}        {}
  }
  variable option_defaults {
    -hold_margin 0.05
    -hold_margin_stage 0
    -inner_order on
    -seed 1
  }
}

proc ::escan::fail {class message} {
  error "escan: $message" {} [list ESCAN INPUT $class]
}

proc ::escan::log {message} {
  puts "\[escan\] $message"
  flush stdout
}

proc ::escan::now {} {
  return [clock microseconds]
}

proc ::escan::seconds_since {start} {
  return [expr {([clock microseconds] - $start) / 1.0e6}]
}

proc ::escan::parse_options {command words} {
  variable option_table
  variable option_defaults

  # Collect option values
  set known {}
  set result {}
  foreach {option kind takers needers} $option_table {
    if {$command in $takers} {
      dict set known $option $kind
    }
  }
  set count [llength $words]
  for {set i 0} {$i < $count} {incr i} {
    set option [lindex $words $i]
    if {![dict exists $known $option]} {
      fail option "unknown option '$option' for $command"
    }
    if {$i + 1 >= $count} {
      fail option "option $option of $command needs a value"
    }
    if {[dict exists $result $option]} {
      fail option "option $option is given twice"
    }
    dict set result $option [lindex $words [incr i]]
  }

  # Check required options and values
  foreach {option kind takers needers} $option_table {
    if {$command in $needers && ![dict exists $result $option]} {
      fail option "$command needs $option"
    }
    if {![dict exists $result $option]} {
      if {$command in $takers && [dict exists $option_defaults $option]} {
        dict set result $option [dict get $option_defaults $option]
      }
      continue
    }
    set value [dict get $result $option]
    switch -- $kind {
      count {
        if {![string is entier -strict $value] || $value < 0} {
          fail option "$option must be a non-negative integer, not '$value'"
        }
      }
      ns {
        if {![string is double -strict $value] || !($value >= 0 && $value < Inf)} {
          fail option "$option must be a non-negative number of ns, not '$value'"
        }
      }
      files {
        if {[catch {llength $value}]} {
          fail option "$option must be a list of files"
        }
      }
      switch {
        if {$value ni {on off}} {
          fail option "$option must be on or off, not '$value'"
        }
      }
      default {
        if {$value eq ""} {
          fail option "$option needs a non-empty value"
        }
      }
    }
  }

  # Check that input files exist
  foreach {option kind takers needers} $option_table {
    if {![dict exists $result $option]} {
      continue
    }
    switch -- $kind {
      file {
        readable_file [dict get $result $option] $option
      }
      files {
        foreach path [dict get $result $option] {
          readable_file $path $option
        }
      }
    }
  }
  return $result
}

proc ::escan::readable_file {path option} {
  if {![file isfile $path]} {
    fail file "$option file '$path' does not exist"
  }
  if {![file readable $path]} {
    fail file "$option file '$path' cannot be read"
  }
}

proc ::escan::read_text {path option} {
  readable_file $path $option
  if {[catch {
    set channel [open $path r]
    fconfigure $channel -translation auto
    set text [read $channel]
    close $channel
  } message]} {
    fail file "$option file '$path' cannot be read: $message"
  }
  return $text
}

proc ::escan::make_out_dir {path} {
  if {[catch {file mkdir $path} message]} {
    fail file "cannot create the -out folder '$path': $message"
  }
  if {![file writable $path]} {
    fail file "the -out folder '$path' is not writable"
  }
}

# Write the results of a command whose edits are applied. A failure undoes
# every edit and removes the result files written so far, so that neither
# the database nor the folder holds edits that were undone.
proc ::escan::write_results {command out files script} {
  if {![catch {uplevel 1 $script} message details]} {
    ::escan::journal::forget
    return
  }
  set undone [::escan::journal::rollback]
  foreach path [dict values $files] {
    if {[file isfile $path]} {
      catch {file delete -force $path}
    }
  }
  set code [dict get $details -errorcode]
  set note "$undone edits were undone, so the design is as it began"
  if {[lindex $code 0] eq "POSIX"} {
    fail file "$command could not write its results in the -out folder '$out' ($message). $note"
  }
  regsub {^escan: } $message {} message
  error "escan: $command failed while writing its results in '$out': $message. $note" \
    [dict get $details -errorinfo] [expr {[lindex $code 0] eq "ESCAN" ? $code : {ESCAN INTERNAL}}]
}

proc ::escan::block {} {
  if {[catch {ord::get_db_block} block] || $block eq "NULL" || $block eq ""} {
    fail state "no design is loaded"
  }
  return $block
}

proc ::escan::replay_command {args} {
  if {[llength $args] != 1} {
    fail option "replay takes exactly one change list, as in 'escan replay FILE'"
  }
  set path [lindex $args 0]
  readable_file $path "change list"
  if {[info commands ::escan::replay::run] eq ""} {
    error "escan: replay is not loaded"
  }
  return [::escan::replay::run $path]
}

proc ::escan::unknown_command {ensemble command args} {
  fail option "unknown command 'escan $command'; use stitch, reorder, check or replay"
}

namespace eval ::escan {
  namespace ensemble create -command ::escan -prefixes 0 \
    -unknown ::escan::unknown_command \
    -map {
      stitch  ::escan::stitch::run
      reorder ::escan::reorder::run
      check   ::escan::check::run
      replay  ::escan::replay_command
    }
}

# Load every part of the package
foreach ::escan::part [lsort [glob -nocomplain -directory $::escan::home *.tcl]] {
  if {[file tail $::escan::part] ni {escan.tcl pkgIndex.tcl}} {
    source $::escan::part
  }
}
unset ::escan::part

package provide escan $::escan::version
