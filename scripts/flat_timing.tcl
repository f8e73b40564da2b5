proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set out_dir [setting FLAT_DIR build/flat_timing]
file mkdir $out_dir

# SESSIONS
# Every mode and corner is timed in a session of its own. With several
# corners loaded the fast corner got slow delays, and OpenSTA 3.1 holds
# parasitics for each scene, so a second mode in one session needs every
# SPEF read again and its SDC read before them.
if {![info exists ::env(FLAT_MODE)]} {
  set limit [setting FLAT_SESSION_SECONDS 3600]
  set rows {}
  set failed 0
  foreach corner {slow fast} {
    foreach mode {func shift} {
      set name ${mode}_$corner
      file delete $out_dir/$name.result
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set start [clock seconds]
      catch {exec timeout $limit [info nameofexecutable] -no_init -exit [info script] >& $out_dir/$name.log}
      set seconds [expr {[clock seconds] - $start}]
      if {[file exists $out_dir/$name.result]} {
        set result [open $out_dir/$name.result]
        set lines [split [string trimright [read $result]] "\n"]
        close $result
      } elseif {$seconds >= $limit} {
        set lines [list "FAIL $mode $corner: stopped after $limit s, see $name.log"]
      } else {
        set lines [list "FAIL $mode $corner: session ended without a result, see $name.log"]
      }
      if {[string match FAIL* [lindex $lines 0]]} {
        incr failed
      }
      lappend rows [lindex $lines 0] "  $seconds s, report $name.rpt, log $name.log" {*}[lrange $lines 1 end] ""
      puts [lindex $lines 0]
    }
  }
  unset ::env(FLAT_MODE) ::env(FLAT_CORNER)
  lappend rows "[expr {$failed ? "FAIL" : "PASS"}] flat timing of sampler, $failed of 4 sessions failed"
  set summary [open $out_dir/summary.txt w]
  puts $summary [join $rows "\n"]
  close $summary
  puts [lindex $rows end]
  exit [expr {$failed ? 1 : 0}]
}

# ONE SESSION
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set name ${mode}_$corner
set problems {}
set notes {}

# A session that stops on an error still leaves a failing result.
proc give_up {reason} {
  global out_dir name mode corner
  set result [open $out_dir/$name.result w]
  puts $result "FAIL $mode $corner: $reason"
  close $result
  puts "FAIL $mode $corner: $reason"
  exit 1
}

proc spef_for {level default} {
  global corner
  return [setting FLAT_[string toupper "${level}_SPEF_$corner"] [setting FLAT_[string toupper $level]_SPEF $default]]
}

set top_results build/sampler/results/asap7/sampler/base
set part_results build/filter_part/results/asap7/filter_part/base
set top_netlist [setting FLAT_TOP_NETLIST $top_results/6_final.v]
set part_netlist [setting FLAT_PART_NETLIST $part_results/6_final.v]
set top_spef [spef_for top $top_results/6_final.spef]
set part_spef [spef_for part $part_results/6_final.spef]
set sdc [setting FLAT_SDC flow/sampler/$mode.sdc]
set platform [setting FLAT_PLATFORM build/platform/asap7]
set clocks [setting FLAT_CLOCKS propagated]
set unannotated_max [setting FLAT_UNANNOTATED_MAX 10]

# INPUTS
set libraries [setting FLAT_LIBS_[string toupper $corner] ""]
if {$libraries eq ""} {
  give_up "no Liberty files given for the $corner corner (FLAT_LIBS_[string toupper $corner])"
}
lappend libraries $platform/lib/NLDM/fakeram7_128x64.lib $platform/lib/NLDM/fakeram_256x64.lib
foreach file [list {*}$libraries $top_netlist $part_netlist $top_spef $part_spef $sdc] {
  if {![file readable $file]} {
    give_up "$file not found"
  }
}

# CLOCK GATES
# The kit's ICG cells give the rising CLK to GCLK delay only on an arc
# without a condition, and OpenSTA disables that arc once the condition of a
# falling arc holds. In shift, scan_mode holds SE at 1, which makes
# (ENA) + (!ENA * SE) true, so the gated registers would get no rising edge.
# The session reads copies of the Liberty files in which that falling arc
# has no condition.
set liberty_dir $out_dir/liberty/$corner
file mkdir $liberty_dir
set open_condition {when : "(ENA) + (!ENA * SE)";}
set opened_arcs 0
set session_libraries {}
foreach file $libraries {
  set channel [open $file r]
  fconfigure $channel -translation binary
  set text [read $channel]
  close $channel
  if {[file extension $file] eq ".gz"} {
    set text [zlib gunzip $text]
  }
  if {[string first $open_condition $text] < 0} {
    lappend session_libraries $file
    continue
  }

  set kept {}
  set previous ""
  foreach line [split $text "\n"] {
    set trimmed [string trim $line]
    if {$trimmed eq $open_condition && $previous eq "timing_type : combinational_fall;"} {
      incr opened_arcs
      continue
    }
    lappend kept $line
    if {$trimmed ne ""} {
      set previous $trimmed
    }
  }
  set copy $liberty_dir/[file tail [regsub {\.gz$} $file ""]]
  set channel [open $copy w]
  fconfigure $channel -translation binary
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  lappend session_libraries $copy
}

# LIBRARIES AND NETLISTS
# The partition's own netlist defines filter_part, so its abstract stays out.
if {[catch {
  foreach file $session_libraries {
    read_liberty $file
  }
  read_verilog $top_netlist
  read_verilog $part_netlist
  link_design -no_black_boxes sampler
} error]} {
  give_up "libraries or netlists not linked, $error"
}
set copies {}
foreach cell [get_cells * -filter "ref_name == filter_part"] {
  lappend copies [get_full_name $cell]
}
set copies [lsort $copies]
if {$copies ne {u_part0 u_part1 u_part2 u_part3}} {
  give_up "the top holds filter_part copies '$copies', not u_part0 to u_part3"
}
foreach copy $copies {
  if {[llength [get_cells $copy/*]] == 0} {
    give_up "$copy is empty, so $part_netlist does not define filter_part"
  }
}

# PARASITICS
if {[catch {
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path $copy $part_spef
  }
} error]} {
  give_up "parasitics not read, $error"
}

# CONSTRAINTS
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $sdc} error]} {
  give_up "$sdc not read, $error"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The top's SDC derates only its guide macros. The tap macros inside the
# partitions have a typical view alone as well, so they get the 10% that the
# partition's own SDC gives them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

set report [open $out_dir/$name.rpt w]
puts $report "flat timing of sampler, mode $mode, corner $corner, $clocks clocks"
puts $report "top $top_netlist with $top_spef"
puts $report "partition $part_netlist with $part_spef, read for $copies"
puts $report "constraints $sdc"
set gates [llength [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]]
puts $report "clock gates: $gates ICG cells, $opened_arcs falling arc conditions removed in $liberty_dir"

# The mean clock arrival counts the partitions' registers here, so the
# reference register of the port budgets can differ from the one of the
# top's own sign-off, which times the partitions as macros.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin_name
  set line "port budgets of $clock count from $pin_name"
  if {[regexp {^(u_part\d+)/} $pin_name -> copy]} {
    append line ", a register of $copy"
    lappend notes $line
  }
  puts $report $line
}

# ANNOTATION
# A driver without loads needs no parasitics, such as an unused bit of a
# partition port.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> drivers partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    set found($section) $drivers
    continue
  }
  set pin_name [string trim $line]
  if {$pin_name eq ""} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" && [get_ports -quiet $pin_name] ne ""} {
    set pin [sta::get_port_pin [get_ports $pin_name]]
  }
  if {$pin eq ""} {
    lappend problems "annotation line not understood: $line"
    continue
  }
  set loads 0
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr loads
    }
  }
  $edges finish
  if {$loads} {
    lappend missing "$section $pin_name"
  }
}
if {![info exists found(unannotated)] || ![info exists found(partial)]} {
  lappend problems "report_parasitic_annotation gave no counts"
  array set found {unannotated ? partial ?}
}
set unannotated [llength $missing]
if {$unannotated > $unannotated_max} {
  lappend problems "$unannotated drivers with loads lack parasitics, at most $unannotated_max allowed"
}
puts $report "\nannotation: $found(unannotated) unannotated and $found(partial) partially annotated drivers,\
  $unannotated of them with loads"
foreach entry [lrange $missing 0 19] {
  puts $report "  $entry"
}

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
if {[string trim $text] eq ""} {
  set unconstrained 0
} elseif {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained]} {
  lappend problems "check_setup output not understood"
  set unconstrained ?
} else {
  lappend problems "$unconstrained [expr {$unconstrained == 1 ? "endpoint" : "endpoints"}] unconstrained, none allowed"
}
puts $report "unconstrained endpoints: $unconstrained"
foreach line [lrange [split [string trim $text] "\n"] 1 20] {
  puts $report $line
}

# PATH CLASSES
set classes {partition "top to partition" "partition to top" "partition to partition" top ports crossings}

proc owner {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[regexp {^(u_part\d+)/} [get_full_name $pin] -> copy]} {
    return $copy
  }
  return top
}

proc clock_name {clock} {
  return [expr {$clock in {"" NULL} ? "" : [get_name $clock]}]
}

proc class_of {path_end} {
  set from_clock [clock_name [get_property $path_end startpoint_clock]]
  set to_clock [clock_name [get_property $path_end endpoint_clock]]
  if {$from_clock ne "" && $to_clock ne "" && $from_clock ne $to_clock} {
    return crossings
  }
  set from [owner [get_property $path_end startpoint]]
  set to [owner [get_property $path_end endpoint]]
  if {$from eq "port" || $to eq "port"} {
    return ports
  }
  if {$from eq "top" && $to eq "top"} {
    return top
  }
  if {$from eq "top"} {
    return "top to partition"
  }
  if {$to eq "top"} {
    return "partition to top"
  }
  return [expr {$from eq $to ? "partition" : "partition to partition"}]
}

# SLACK
# Each worst path is kept as its slack and its two pins, because the next
# find_timing_paths frees the path ends of the last one.
foreach side {setup hold} delay {max min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
  set endpoints($side) [llength $ends]
  set total($side) 0.0
  set fails($side) 0
  set worst($side) ""
  foreach class $classes {
    set count($side,$class) 0
    set class_total($side,$class) 0.0
    set class_fails($side,$class) 0
    set class_worst($side,$class) ""
  }
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set class [class_of $path_end]
    set path [list $slack [get_property $path_end startpoint] [get_property $path_end endpoint]]
    incr count($side,$class)
    if {$slack < 0} {
      set total($side) [expr {$total($side) + $slack}]
      set class_total($side,$class) [expr {$class_total($side,$class) + $slack}]
      incr fails($side)
      incr class_fails($side,$class)
    }
    if {$worst($side) eq "" || $slack < [lindex $worst($side) 0]} {
      set worst($side) $path
    }
    if {$class_worst($side,$class) eq "" || $slack < [lindex $class_worst($side,$class) 0]} {
      set class_worst($side,$class) $path
    }
  }
  if {$endpoints($side) == 0} {
    lappend problems "no $side checks found"
  }
}

proc slack_of {path} {
  if {$path eq ""} {
    return -
  }
  return [format %+.1f [lindex $path 0]]
}

set row_format "%-24s %9s %10s %10s %6s %10s %10s %6s"
puts $report "\n[format $row_format class endpoints "setup WNS" "setup TNS" fails "hold WNS" "hold TNS" fails]"
foreach class $classes {
  set cells [list $class $count(setup,$class)]
  foreach side {setup hold} {
    lappend cells [slack_of $class_worst($side,$class)] [format %.1f $class_total($side,$class)] \
      $class_fails($side,$class)
  }
  puts $report [format $row_format {*}$cells]
}

# WORST PATH OF EACH CLASS
foreach side {setup hold} {
  foreach class $classes {
    set path $class_worst($side,$class)
    if {$path ne ""} {
      puts $report "\n$side, $class: [slack_of $path] ps,\
        [get_full_name [lindex $path 1]] -> [get_full_name [lindex $path 2]]"
    }
  }
}
close $report
foreach side {setup hold} delay {max min} {
  foreach class $classes {
    set path $class_worst($side,$class)
    if {$path ne ""} {
      report_checks -path_delay $delay -from [lindex $path 1] -to [lindex $path 2] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out_dir/$name.rpt
    }
  }
}

# RESULT
foreach side {setup hold} {
  if {$worst($side) ne "" && [lindex $worst($side) 0] < 0} {
    lappend problems "$side WNS [slack_of $worst($side)] ps"
  }
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
set summary [format "%s %s %s: setup WNS %s ps, TNS %.1f ps, %d failing of %d; hold WNS %s ps, TNS %.1f ps,\
  %d failing; %s unconstrained endpoints; %d unannotated drivers with loads" $verdict $mode $corner \
  [slack_of $worst(setup)] $total(setup) $fails(setup) $endpoints(setup) [slack_of $worst(hold)] \
  $total(hold) $fails(hold) $unconstrained $unannotated]
set result [open $out_dir/$name.result w]
puts $result $summary
foreach problem $problems {
  puts $result "  $problem"
}
foreach note $notes {
  puts $result "  note: $note"
}
foreach class $classes {
  puts $result [format "  %-24s setup %8s  hold %8s  endpoints %d" $class \
    [slack_of $class_worst(setup,$class)] [slack_of $class_worst(hold,$class)] $count(setup,$class)]
}
close $result

# A session started on its own prints its verdict too.
puts $summary
foreach problem $problems {
  puts "  $problem"
}
exit [expr {[llength $problems] ? 1 : 0}]
