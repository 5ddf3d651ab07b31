# Board timing at the package pins, one corner and mode
# Sourced by scripts/flat_timing.tcl after its checks, with the design linked, annotated and constrained.
# Writes board.tsv: for every pin group and check, the worst path's slack and the figures it rests on.

set board(rows) {}
set board(file) $flat(reports)/board.tsv

proc scan_ports {direction} {
  set ports {}
  for {set k 0} {$k < 31} {incr k} { lappend ports "${direction}_data\[$k\]" }
  return $ports
}

# Pin groups of each mode: name, from or to, ports
if {$flat(mode) eq "func"} {
  set board(groups) [list \
    line_in from {in_data[*] in_fp} \
    line_out to {out_data[*] out_fp} \
    spi_in from {spi_mosi spi_cs_n} \
    spi_out to {spi_miso} \
    reset from {rst_n} \
    interrupt to {irq_n}]
} else {
  set board(groups) [list scan_in from [scan_ports in] scan_out to [scan_ports out]]
}

# Return the fields of one reported path, or an error naming the line it could not read
proc path_fields {text} {
  set fields [dict create launch_edge - launch_time - capture_edge - capture_time - external - bound -]
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      dict set fields start $name
    } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
      dict set fields end $name
    } elseif {[regexp {^Path Type: (max|min)} $line -> side]} {
      dict set fields side $side
    } elseif {[regexp {(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)$} $line -> time clock edge]} {
      set key [expr {[dict get $fields launch_edge] eq "-" ? "launch" : "capture"}]
      dict set fields ${key}_edge "$clock/$edge"
      dict set fields ${key}_time $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) [v^] input external delay$} $line -> delay]} {
      dict set fields external $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+output external delay$} $line -> delay]} {
      dict set fields external $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+max_delay$} $line -> delay]} {
      dict set fields bound $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) [v^] (\S+) \(} $line -> delay time pin] && ![dict exists $fields first_pin]} {
      dict set fields first_pin $pin
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time$} $line -> time] && ![dict exists $fields arrival]} {
      dict set fields arrival $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
      dict set fields slack $slack
    }
  }
  foreach key {start end side first_pin arrival slack} {
    if {![dict exists $fields $key]} { error "board timing: no $key in the path\n$text" }
  }
  return $fields
}

# Return the worst of the reported paths, one for each path group
proc worst_path {direction ports side} {
  foreach pattern $ports {
    if {![llength [get_ports -quiet $pattern]]} { error "board timing: no port $pattern" }
  }
  set objects [get_ports $ports]
  set text [captured {
    report_checks -$direction $objects -path_delay $side -format full -digits 4 -group_path_count 1
  }]
  set blocks [lrange [split [string map [list Startpoint: \x01Startpoint:] $text] \x01] 1 end]
  if {![llength $blocks]} { error "board timing: no $side path $direction $ports" }
  set worst {}
  foreach block $blocks {
    set fields [path_fields $block]
    if {$worst eq "" || [dict get $fields slack] < [dict get $worst slack]} { set worst $fields }
  }
  return $worst
}

# Return the late arrival of a clock edge at a register's clock pin
proc clock_arrival {pin_name edge} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  $paths finish
  if {$latest eq ""} { error "board timing: no clock arrival at $pin_name" }
  return [sta::time_sta_ui $latest]
}

# Return the fields of the path from spi_cs_n through the pad's enable to spi_miso, with its delay
# from pin to pin, or an error when the path is missing or leaves the pad by another arc
proc release_path {from_edge to_edge side role} {
  set text [captured {
    report_checks -${from_edge}_from [get_ports spi_cs_n] -through [get_pins $::board(enable)] \
      -${to_edge}_to [get_ports spi_miso] -path_delay $side -format full -fields {input_pins} -digits 4
  }]
  if {![string match *Startpoint:* $text]} {
    error "board timing: no $side path from spi_cs_n $from_edge through $::board(enable) to spi_miso $to_edge"
  }
  set fields [path_fields $text]
  set points {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) ([v^]) (\S+) \((\S+)\)$} $line -> delay time edge pin cell]} {
      lappend points [list $pin $edge $time $cell]
    }
  }
  lassign [lindex $points 0] first first_edge first_time
  lassign [lindex $points end] last last_edge last_time
  set edges {rise ^ fall v}
  if {$first ne "spi_cs_n" || $first_edge ne [dict get $edges $from_edge]
      || $last ne "spi_miso" || $last_edge ne [dict get $edges $to_edge]} {
    error "board timing: $side path runs from $first $first_edge to $last $last_edge\n$text"
  }

  # Hold the path to the pad's Liberty arc out of its enable
  set at [lsearch -index 0 -exact $points $::board(enable)]
  set next [lindex $points [expr {$at + 1}] 0]
  set enable_edge [lindex $points $at 1]
  set roles {}
  set key "[file tail $::board(enable)] $enable_edge"
  if {[dict exists $::board(arcs) $key]} { set roles [lsort -unique [dict get $::board(arcs) $key]] }
  if {$at < 0 || $next ne "$::board(pad)/$::board(pad_pin)" || $roles ne [list $role]} {
    error "board timing: $side path leaves $::board(enable) $enable_edge to $next by '$roles', not by a $role arc\n$text"
  }
  dict set fields delay [format %.4f [expr {$last_time - $first_time}]]
  dict set fields report $text
  set cells {}
  foreach point [lrange $points 1 end-1] {
    dict set cells [file dirname [lindex $point 0]] [lindex $point 3]
  }
  dict set fields cells [dict values $cells]
  return $fields
}

proc add_row {group check fields {latency -} {delay -}} {
  set row [list $::flat(mode) $::flat(corner) $group $check]
  foreach key {slack arrival external bound launch_edge launch_time capture_edge capture_time start end} {
    lappend row [dict get $fields $key]
  }
  lappend row $latency $delay
  lappend ::board(rows) [join $row \t]
  note [format "board %s %s slack %+.4f ns, %s to %s" $group $check [dict get $fields slack] \
    [dict get $fields start] [dict get $fields end]]
}

# Time every group both ways
foreach {group direction ports} $board(groups) {
  foreach {side check} {max setup min hold} {
    if {$group in {reset interrupt} && $side eq "min"} continue
    set fields [worst_path $direction $ports $side]
    set latency -
    if {$group eq "interrupt"} {
      # The bound on irq_n starts at its register's clock pin, so add the clock's own arrival at that pin
      # to give the delay from the clk pin
      set latency [clock_arrival [dict get $fields first_pin] rise]
    }
    add_row $group $check $fields $latency
  }
}

# Static test pins in shift
# test_mode and scan_en are held by case analysis while the chains shift. Lift it one pin at a time and
# give the pin the tester's window on a virtual clock of the shift period, which the tester's edge drives
# like every chip clock. The crossing bounds from clk would otherwise count the input delay into 8.5 ns.
if {$flat(mode) eq "shift"} {
  create_clock -name tester -period 50.0
  set_clock_uncertainty -setup 0.26 [get_clocks tester]
  set_clock_uncertainty -hold 0.05 [get_clocks tester]
  foreach pin {scan_en test_mode} {
    unset_case_analysis [get_ports $pin]
    set_input_delay -clock tester -max 10.0 [get_ports $pin]
    set_input_delay -clock tester -min 4.0 [get_ports $pin]
    foreach {side check} {max setup min hold} {
      add_row $pin $check [worst_path from $pin $side]
    }
    set_case_analysis 1 [get_ports $pin]
  }
}

# Release of spi_miso
# The enable of the spi_miso pad follows spi_cs_n through logic without a register, so its disable and
# enable times are pin-to-pin delays through the pad's three-state arcs. No clocked check singles them out.
# Time them from spi_cs_n at its pin, from a driven 1 and a driven 0, and keep the extreme of the two.
if {$flat(mode) eq "func"} {

  # Find the pad that drives spi_miso and its three-state arcs
  set drivers [get_pins -quiet -of_objects [get_nets -quiet spi_miso] -filter {direction == tristate}]
  if {[llength $drivers] != 1} { error "board timing: spi_miso has [llength $drivers] three-state drivers, not one" }
  set pad_pin [lindex $drivers 0]
  set pad [$pad_pin instance]
  set board(pad) [get_full_name $pad]
  set board(pad_pin) [get_property $pad_pin lib_pin_name]
  set board(pad_cell) [get_property $pad ref_name]
  set board(arcs) {}
  set enables {}
  foreach arcset [[$pad liberty_cell] timing_arc_sets] {
    if {[[$arcset to] name] ne $board(pad_pin)} continue
    set from [[$arcset from] name]
    foreach arc [$arcset timing_arcs] {
      dict lappend board(arcs) "$from [$arc from_edge]" [$arcset role]
    }
    if {[$arcset role] eq "tristate disable"} { lappend enables $from }
  }
  set enables [lsort -unique $enables]
  if {[llength $enables] != 1} {
    error "board timing: $board(pad) ($board(pad_cell)) has [llength $enables] pins with a three-state disable arc to $board(pad_pin), not one"
  }
  set board(enable) $board(pad)/[lindex $enables 0]
  note "board spi_miso pad $board(pad) ($board(pad_cell)), enable $board(enable)"

  # Time both ways, longest and shortest
  set board(release_report) {}
  foreach {check from_edge role} {disable rise {tristate disable} enable fall {tristate enable}} {
    foreach side {max min} {
      set chosen {}
      foreach to_edge {rise fall} {
        set fields [release_path $from_edge $to_edge $side $role]
        append board(release_report) [dict get $fields report]
        set delay [dict get $fields delay]
        if {$chosen eq "" || ($side eq "max" ? $delay > [dict get $chosen delay] : $delay < [dict get $chosen delay])} {
          set chosen $fields
        }
      }
      add_row spi_release ${check}_$side $chosen - [dict get $chosen delay]
      set counts {}
      foreach cell [dict get $chosen cells] { dict incr counts $cell }
      note [format "board spi_release %s %s %.4f ns pin to pin through %s (%s), cells: %s" $check $side \
        [dict get $chosen delay] $board(enable) $role $counts]
    }
  }
  set report [open $flat(reports)/spi_release.rpt w]
  puts $report $board(release_report)
  close $report
}

set out [open $board(file) w]
puts $out "mode\tcorner\tgroup\tcheck\tslack\tarrival\texternal\tbound\tlaunch_edge\tlaunch_time\tcapture_edge\tcapture_time\tstart\tend\tlatency\tdelay"
puts $out [join $board(rows) \n]
close $out
note "board [llength $board(rows)] rows in $board(file)"
