# Connection-to-write latency of kx_core
# Reads KX_ODB, KX_SDC (func) and KX_WORK; prints one row per bank pair, then PASS or FAIL
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set odb $::env(KX_ODB)
set work $::env(KX_WORK)
proc fail {message} {
  puts "latency_note: FAIL: $message"
  exit 1
}
if {![file exists $odb]} { fail "no database $odb" }
if {![file exists $::env(KX_SDC)]} { fail "no constraints $::env(KX_SDC)" }
puts "latency_note: $odb, slow_1p08V_125C, [file tail $::env(KX_SDC)]"

# Read the slow corner and the routed partition
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_db $odb
read_sdc $::env(KX_SDC)
set_propagated_clock [all_clocks]

# Read the run's parasitics, or extract them with the kit's rules, with the capacitance scaled by 1.12 as
# for every routed slow-corner figure of the project
file mkdir $work
set run_spef [file rootname $odb].spef
set spef $work/latency_slow.spef
if {[file exists $run_spef]} {
  set source_spef $run_spef
  puts "latency_note: parasitics from $run_spef"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set source_spef $work/latency_raw.spef
  write_spef $source_spef
  puts "latency_note: parasitics extracted with IHP_rcx_patterns.rules"
}
set in [open $source_spef r]
set text [read $in]
close $in
if {![regsub {\*C_UNIT 1 PF} $text {*C_UNIT 1.12 PF} text]} { fail "no C_UNIT 1 PF in $source_spef" }
set out [open $spef w]
puts -nonewline $out $text
close $out
unset text
read_spef $spef

# Pipeline modules of bank pair k
proc in_pipeline {name k} {
  foreach prefix [list u_conn_bank_$k/ u_conn_ctrl_$k/ u_ingress_bank_$k/ u_ingress_ctrl_$k/ u_fabric/ \
                    u_egress_ctrl_$k/ u_egress_bank_$k/] {
    if {[string first $prefix $name] == 0} { return 1 }
  }
  return 0
}

# A register bus, or one macro, is one stage
proc stage_of {cell} {
  set name [get_full_name $cell]
  regsub {\$_.*$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

# Data pins of a stage: D of a flop, the access pins of an SRAM
proc is_data_pin {pin} {
  set name [get_property $pin lib_pin_name]
  return [expr {$name eq "D" || [regexp {^A_(ADDR|DIN|BM|MEN|WEN|REN)} $name]}]
}
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [is_data_pin $pin]} { lappend pins $pin }
    }
  }
  return $pins
}
proc output_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output"} { lappend pins $pin }
    }
  }
  return $pins
}

# Find the stage cells between two macros: forward from the read, backward from the writes
proc forward_cells {start k} {
  set seen [dict create]
  set frontier $start
  for {set level 0} {$level < 12 && [llength $frontier]} {incr level} {
    set next {}
    foreach pin [get_fanout -from [output_pins $frontier] -flat -endpoints_only] {
      if {![is_data_pin $pin]} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[in_pipeline $name $k] && ![dict exists $seen $name]} {
        dict set seen $name $cell
        lappend next $cell
      }
    }
    set frontier $next
  }
  return $seen
}
proc backward_cells {end k} {
  set seen [dict create]
  set frontier $end
  for {set level 0} {$level < 12 && [llength $frontier]} {incr level} {
    set next {}
    foreach cell [get_fanin -to [data_pins $frontier] -flat -only_cells -startpoints_only] {
      set name [get_full_name $cell]
      if {[in_pipeline $name $k] && ![dict exists $seen $name]} {
        dict set seen $name $cell
        lappend next $cell
      }
    }
    set frontier $next
  }
  return $seen
}

# Set the slot phase counter, or release it
set phase_bits {}
foreach cell [get_cells u_timing/phase*] {
  if {[regexp {^u_timing/phase\[([0-9]+)\]} [get_full_name $cell] -> bit]} {
    lappend phase_bits $bit [get_pins -of_objects $cell -filter "lib_pin_name == Q"]
  }
}
if {[llength $phase_bits] != 4} { fail "no two-bit phase counter in u_timing" }
proc set_phase {phase} {
  foreach {bit pin} $::phase_bits {
    if {$phase eq "none"} {
      unset_case_analysis $pin
    } else {
      set_case_analysis [expr {($phase >> $bit) & 1}] $pin
    }
  }
}

# Capture edge of a stage loaded in the given phases from a value launched at edge launch. The cycle
# that ends at edge T (the read of the connection banks) is phase 0, the fabric read of the access schedule.
proc capture_edge {launch phases} {
  for {set edge $launch} {$edge < $launch + 3} {incr edge} {
    if {[expr {($edge + 1) % 3}] in $phases} { return [expr {$edge + 1}] }
  }
  return ""
}

# Walk every stage path from the read to the egress bank
proc walk {stage edge path} {
  global graph live paths egress_stage
  if {$stage eq $egress_stage} {
    lappend paths [list $edge $path]
    return
  }
  if {[llength $path] > 12} return
  foreach next [dict get $graph $stage] {
    if {$next eq $stage || [lsearch -exact -index 0 $path $next] >= 0} continue
    set phases [dict get $live $stage,$next]
    set capture [capture_edge $edge $phases]
    if {$capture eq ""} continue
    walk $next $capture [concat $path [list [list $next $capture $stage]]]
  }
}

set results {}
for {set k 0} {$k < 4} {incr k} {
  puts "latency_note: tracing bank pair $k"
  set read_macro [get_cells u_conn_bank_$k/u_macro]
  set write_macro [get_cells u_egress_bank_$k/u_macro]
  if {[llength $read_macro] != 1 || [llength $write_macro] != 1} { fail "bank pair $k has no macros" }

  # Keep the cells on some path from the read to the write
  set forward [forward_cells $read_macro $k]
  set backward [backward_cells $write_macro $k]
  set stages [dict create]
  dict set stages [stage_of $read_macro] $read_macro
  dict for {name cell} $forward {
    if {[dict exists $backward $name] || $cell eq $write_macro} { dict lappend stages [stage_of $cell] $cell }
  }
  set egress_stage [stage_of $write_macro]
  if {![dict exists $stages $egress_stage]} { fail "bank pair $k: no path from the read to the egress bank" }

  # Connect the stages
  set graph [dict create]
  set cell_stage [dict create]
  dict for {stage cells} $stages {
    foreach cell $cells { dict set cell_stage [get_full_name $cell] $stage }
    dict set graph $stage {}
  }
  dict for {stage cells} $stages {
    set targets {}
    foreach pin [get_fanout -from [output_pins $cells] -flat -endpoints_only] {
      if {![is_data_pin $pin]} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $cell_stage $name]} { lappend targets [dict get $cell_stage $name] }
    }
    dict set graph $stage [lsort -unique $targets]
  }

  # Find the phases in which each stage loads from each source
  set live [dict create]
  dict for {stage targets} $graph {
    foreach next $targets { dict set live $stage,$next {} }
  }
  foreach phase {0 1 2} {
    set_phase $phase
    dict for {next cells} $stages {
      if {$next eq [stage_of $read_macro]} continue
      set sources {}
      foreach cell [get_fanin -to [data_pins $cells] -flat -only_cells -startpoints_only -trace_arcs enabled] {
        set name [get_full_name $cell]
        if {[dict exists $cell_stage $name]} { lappend sources [dict get $cell_stage $name] }
      }
      foreach stage [lsort -unique $sources] {
        if {[dict exists $live $stage,$next]} { dict lappend live $stage,$next $phase }
      }
    }
  }
  set_phase none

  # Sort the paths into writes (address and enables) and data
  set paths {}
  walk [stage_of $read_macro] 0 {}
  set write_edges {}
  set data_edges {}
  set write_paths {}
  set data_paths {}
  foreach entry $paths {
    lassign $entry edge path
    set last [lindex $path end 2]
    set hop_pins [get_fanout -from [output_pins [dict get $stages $last]] -flat -endpoints_only]
    set kinds {}
    foreach pin $hop_pins {
      if {[get_full_name [get_cells -of_objects $pin]] ne [get_full_name $write_macro]} continue
      set name [get_property $pin lib_pin_name]
      if {[string match A_DIN* $name]} { lappend kinds data } elseif {[is_data_pin $pin]} { lappend kinds write }
    }
    if {"write" in $kinds} { lappend write_edges $edge; lappend write_paths $path }
    if {"data" in $kinds} { lappend data_edges $edge; lappend data_paths $path }
  }
  if {![llength $write_edges] || ![llength $data_edges]} { fail "bank pair $k: no write or no data path" }
  set write_edges [lsort -integer -unique $write_edges]
  set data_edge [lindex [lsort -integer $data_edges] 0]
  set latency [lindex $write_edges end]

  # Check that the data stays at the bank through every write: its register reloads at the next edge of
  # its own load phases
  set data_hold ""
  foreach path $data_paths {
    lassign [lindex $path end-1] stage edge
    if {$edge != $data_edge - 1} continue
    set phases {}
    dict for {key value} $live {
      if {[string match *,$stage $key] && ![string match $stage,* $key]} { lappend phases {*}$value }
    }
    set reload [capture_edge $edge [lsort -unique $phases]]
    if {$reload ne "" && ($data_hold eq "" || $reload < $data_hold)} { set data_hold $reload }
  }

  # Take the worst setup slack of every hop, by the edge that captures it
  set kept $write_paths
  foreach path $data_paths {
    if {[lindex $path end 1] == $data_edge} { lappend kept $path }
  }
  set hops [dict create]
  foreach path $kept {
    foreach hop $path {
      lassign $hop next edge stage
      dict set hops [list $stage $next $edge] 1
    }
  }
  set slack [dict create]
  set hop_lines {}
  foreach hop [dict keys $hops] {
    lassign $hop stage next edge
    set to_pins {}
    foreach pin [get_fanout -from [output_pins [dict get $stages $stage]] -flat -endpoints_only] {
      if {[is_data_pin $pin] && [dict exists $cell_stage [get_full_name [get_cells -of_objects $pin]]]
          && [dict get $cell_stage [get_full_name [get_cells -of_objects $pin]]] eq $next} {
        lappend to_pins $pin
      }
    }
    set worst ""
    foreach path [find_timing_paths -from [dict get $stages $stage] -to $to_pins -path_delay max \
                    -group_path_count 1 -endpoint_path_count 1] {
      set value [get_property $path slack]
      if {$worst eq "" || $value < $worst} { set worst $value }
    }
    if {$worst eq ""} { fail "bank pair $k: no timed path from $stage to $next" }
    lappend hop_lines [format "latency_note: pair %d  T+%d  %-38s -> %-38s %7.3f" $k $edge $stage $next $worst]
    if {![dict exists $slack $edge] || $worst < [dict get $slack $edge]} { dict set slack $edge $worst }
  }
  foreach line [lsort -index 4 $hop_lines] { puts $line }
  dict set results $k [list $latency $write_edges $data_edge $data_hold $slack]
}

# Print the table
puts ""
set header [format "%-5s %-8s %-8s %-6s %-8s" pair latency writes data held]
foreach edge {1 2 3 4 5 6 7} { append header [format " %7s" T+$edge] }
append header [format " %7s" worst]
puts "latency_note: $header"
set failures {}
set latencies {}
dict for {k result} $results {
  lassign $result latency write_edges data_edge data_hold slack
  set worst ""
  set line [format "%-5d %-8d %-8s %-6s %-8s" $k $latency T+[join $write_edges ,T+] T+$data_edge \
              [expr {$data_hold eq "" ? "none" : "T+$data_hold"}]]
  foreach edge {1 2 3 4 5 6 7} {
    if {[dict exists $slack $edge]} {
      set value [dict get $slack $edge]
      append line [format " %7.3f" $value]
      if {$worst eq "" || $value < $worst} { set worst $value }
    } else {
      append line [format " %7s" -]
    }
  }
  dict for {edge value} $slack {
    if {$edge > 7} { lappend failures "pair $k has a hop at T+$edge" }
  }
  append line [format " %7.3f" $worst]
  puts "latency_note: $line"
  lappend latencies $latency
  if {$latency > 7} { lappend failures "pair $k writes $latency cycles after the read" }
  if {$worst < 0} { lappend failures "pair $k has negative slack ([format %.3f $worst] ns)" }
  if {$data_hold eq "" || [lindex $write_edges 0] < $data_edge || [lindex $write_edges end] > $data_hold} {
    lappend failures "pair $k writes outside the data window"
  }
}
if {[llength [lsort -unique $latencies]] != 1} { lappend failures "latencies differ ([join $latencies {, }])" }

# Count the clk endpoints that keep less setup slack than a metal fix at the edge of the spares' reach
# takes with the base's margin (doc/floorplan.rst, Spare cells)
set fix_slack 0.9
set endpoints 0
set short {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set clock [get_property $path_end endpoint_clock]
  if {$clock eq "NULL" || $clock eq "" || [get_name $clock] ne "clk"} continue
  incr endpoints
  set slack [get_property $path_end slack]
  if {$slack < $fix_slack} { lappend short [format "%s %.3f" [get_full_name [get_property $path_end endpoint]] $slack] }
}
if {$endpoints == 0} { lappend failures "no clk endpoint timed" }
puts "latency_note: $endpoints clk endpoints, [llength $short] with less than $fix_slack ns of setup slack"
foreach entry $short { puts "latency_note:   $entry" }

if {[llength $failures]} { fail [join $failures {; }] }
puts "latency_note: PASS: every bank pair writes [lindex $latencies 0] cycles after the read, worst slack\
 [format %.3f [lindex [lsort -real [lmap r [dict values $results] {lindex [lsort -real [dict values [lindex $r 4]]] 0}]] 0]] ns"
