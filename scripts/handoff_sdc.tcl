#!/bin/sh
# openroad hands no arguments to a script, so the shell passes them on in
# HANDOFF_SDC_ARGS \
exec env HANDOFF_SDC_ARGS="$*" openroad -exit -no_init -no_splash "$0"

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}

# OPTIONS
set options [dict create \
  --level "" \
  --sdc "" \
  --layout "" \
  --partition {} \
  --corners {slow fast} \
  --out ""]
set words $::env(HANDOFF_SDC_ARGS)
while {[llength $words]} {
  set words [lassign $words word value]
  if {$word eq "--partition"} {
    dict lappend options $word $value
  } elseif {[dict exists $options $word]} {
    dict set options $word $value
  } else {
    puts "FAIL  hand-off SDC: unknown option $word"
    exit 2
  }
}
dict with options {}
set level ${--level}
set sdc [file normalize ${--sdc}]
set layout ${--layout}
set out ${--out}

proc fail {text} {
  puts "FAIL  hand-off SDC: $text"
  exit 2
}

# LAYOUT
# The final DEF and the parasitics that the hand-off ships, with the netlist
# that the chip team times them with.
set def $layout/final.def
set spef $layout/results/6_final.spef
foreach file [list $sdc $def $spef $layout/final.v] {
  if {![file readable $file]} {
    fail "no $file"
  }
}
if {$out eq ""} {
  fail "no --out"
}

# LIBRARIES
# The same cell groups and thresholds as synthesis; the SRAMs have one view
# and serve every corner, and a partition has one view a corner.
suppress_msg 1212 1111 1140
define_corners {*}${--corners}
foreach corner ${--corners} {
  set kit [dict get {slow SS typical TT fast FF} $corner]
  foreach flavour {L R SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $kit]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x34 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  foreach partition ${--partition} {
    if {![file readable ${partition}_$corner.lib]} {
      fail "no timing view ${partition}_$corner.lib"
    }
    read_liberty -corner $corner ${partition}_$corner.lib
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
foreach partition ${--partition} {
  if {![file readable $partition.lef]} {
    fail "no abstract $partition.lef"
  }
  read_lef $partition.lef
}
read_def $def
if {[[ord::get_db_block] getName] ne $level} {
  fail "$def holds [[ord::get_db_block] getName], not $level"
}
foreach corner ${--corners} {
  read_spef -corner $corner $spef
}

# TRACE OF THE CONSTRAINTS
# The level's SDC is read as sign-off reads it, with the tree built and
# neither the flow's port margin nor the timing views' driver switch set.
# Every constraint that it applies is recorded with its arguments as
# evaluated, and the object lists are written back as the queries that made
# them. Helper calls are resolved to what they returned.
set plumbing {set if expr source info file list lindex llength lrange concat join foreach puts string format}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
             all_inputs all_outputs all_clocks all_registers}
set helper_calls {at_mean_arrival mean_clock_arrival}
set constraints {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                 set_clock_groups set_propagated_clock set_case_analysis set_timing_derate set_driving_cell
                 set_drive set_input_transition set_load set_input_delay set_output_delay set_max_delay
                 set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
                 set_max_capacitance set_max_fanout set_sense group_path}

set constraint_dir [file dirname $sdc]
set query_text [dict create]
set entries {}
set references {}
set failure ""
set last_step ""

# openroad reports every step twice, so a step that repeats the last one
# exactly is left out.
proc step {command code result op} {
  global constraint_dir plumbing queries helper_calls constraints query_text entries references failure last_step
  if {[info level] != 1 || $code != 0 || [file dirname [file normalize [info script]]] ne $constraint_dir} {
    return
  }
  set file [file normalize [info script]]
  set line 0
  for {set depth 1} {$depth < [info frame]} {incr depth} {
    set frame [info frame $depth]
    if {[dict get $frame type] eq "source" && [dict exists $frame file] && [dict get $frame file] eq $file} {
      set line [dict get $frame line]
    }
  }
  if {[list $command $result $file $line] eq $last_step} {
    return
  }
  set last_step [list $command $result $file $line]
  set name [lindex $command 0]
  if {$name in $queries} {
    if {$result ne ""} {
      dict set query_text $result $command
    }
  } elseif {$name eq "at_mean_arrival"} {
    if {[dict size $result] != 2 || ![dict exists $result -reference_pin]} {
      set failure "at_mean_arrival [lindex $command 1] gave '$result', without a reference pin"
      return
    }
    lappend references [lindex $command 1] [dict get $result -reference_pin]
    lappend entries [list reference $file $line [lindex $command 1] [dict get $result -reference_pin]]
  } elseif {$name in $constraints} {
    lappend entries [list constraint $file $line $command]
  } elseif {$name ni $plumbing && $name ni $helper_calls && ![string match ::tcl::* $name] && $failure eq ""} {
    set failure "$file line $line: '$name' is no constraint that the hand-off can write"
  }
}

unset -nocomplain ::env(FHS_PORT_MARGIN) ::env(FHS_TIMING_VIEW)
set ::clock_tree_built 1
trace add execution source leavestep step
set code [catch {source $sdc} message]
trace remove execution source leavestep step
if {$code} {
  fail "$sdc stopped: $message"
}
if {$failure ne ""} {
  fail $failure
}
if {![llength $references]} {
  fail "$sdc gives no port budget a clock reference"
}

# WRITING
# An object list is written as the query that made it, or else by its names.
proc object_query {value} {
  global query_text
  if {[dict exists $query_text $value]} {
    lassign [dict get $query_text $value] name
    set words [lmap word [lrange [dict get $query_text $value] 1 end] { argument $word }]
    return "\[[join [concat $name $words]]\]"
  }
  set kinds [lsort -unique [lmap object $value { regexp -inline {_p_\w+$} $object }]]
  set query [dict get {_p_Pin get_pins _p_Port get_ports _p_Clock get_clocks _p_Instance get_cells
                       _p_Net get_nets _p_LibertyCell get_lib_cells} [lindex $kinds 0]]
  if {[llength $kinds] != 1} {
    error "a list of mixed objects: $value"
  }
  set names [lmap object $value {
    expr {$query eq "get_lib_cells" ? "[$object liberty_library]/[get_name $object]" : [get_full_name $object]}
  }]
  return "\[$query [list [join [lsort -unique $names]]]\]"
}

proc argument {word} {
  if {[regexp {^(_[0-9a-f]+_p_(Pin|Port|Clock|Instance|Net|LibertyCell)\s*)+$} $word]} {
    return [object_query $word]
  }
  if {[regexp {_[0-9a-f]+_p_\w+} $word object]} {
    error "an object that the hand-off can't name: $object in '$word'"
  }
  return [list $word]
}

# Comments of the source: the last section label above a constraint, and the
# comment block nearest above it. A comment on a condition is left out with
# the condition, which the trace has resolved.
proc source_lines {file} {
  global source_text
  if {![info exists source_text($file)]} {
    set stream [open $file]
    set source_text($file) [split [read $stream] "\n"]
    close $stream
  }
  return $source_text($file)
}

proc comments_above {file line} {
  global written_to
  set lines [source_lines $file]
  set from [expr {[info exists written_to($file)] ? $written_to($file) : 0}]
  set written_to($file) $line
  set label ""
  set block {}
  set last -1
  for {set index $from} {$index < $line - 1} {incr index} {
    set text [lindex $lines $index]
    if {[regexp {^# [^a-z]+$} $text]} {
      set label $text
    }
    if {[string match "#*" $text]} {
      if {$last != $index - 1} {
        set block {}
      }
      lappend block $text
      set last $index
    } elseif {[regexp {^\s*if\M} $text]} {
      set block {}
    }
  }
  if {$label ne "" && [lindex $block 0] ne $label} {
    set block [linsert $block 0 $label]
  }
  if {[llength $block]} {
    set block [linsert $block 0 ""]
  }
  return $block
}

# Latency of a clock at a register clock pin, midway between early and late
proc pin_latency {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin] at the $corner corner"
  }
  set rise [lindex [[sta::find_clock $clock] waveform] 0]
  return [expr {($early + $late) / 2 - [sta::time_sta_ui $rise]}]
}

set lines {}
set code [catch {
  set propagated 0
  foreach entry $entries {
    lassign $entry kind file line
    lappend lines {*}[comments_above $file $line]
    if {$kind eq "reference"} {
      lassign $entry -> -> -> clock pin
      if {!$propagated} {
        lappend lines "" "# CLOCK REFERENCE" \
          "# Port budgets count from the mean clock arrival at the block's registers," \
          "# taken at the register clock pin nearest that mean at every corner, so the" \
          "# clocks are propagated." \
          "set_propagated_clock \[all_clocks\]"
        set propagated 1
      }
      set means [lmap corner ${--corners} { format "%.1f ps %s" [mean_clock_arrival $clock $corner] $corner }]
      set own [lmap corner ${--corners} { format "%.1f ps %s" [pin_latency $clock $pin $corner] $corner }]
      lappend lines "# $clock mean register latency [join $means {, }]" \
        "# $clock at the reference pin [join $own {, }]"
      continue
    }
    set command [lindex $entry 3]
    set words [list [lindex $command 0]]
    foreach word [lrange $command 1 end] {
      lappend words [argument $word]
    }
    lappend lines [join $words]
  }
} message]
if {$code} {
  fail "$sdc: $message"
}

set relative [string map [list $root/ ""] $sdc]
set header [list \
  "# Generated by scripts/handoff_sdc.tcl from $relative" \
  "# and the final layout of $level ([file tail $def], [file tail $spef])," \
  "# with the sign-off helper's calls resolved. Edits here are lost." \
  "" \
  "# UNITS" \
  "set_units -time ps -capacitance fF"]
file mkdir [file dirname $out]
set stream [open $out.new w]
puts $stream [join [concat $header $lines] "\n"]
close $stream
file rename -force $out.new $out
puts "hand-off SDC of $level from $relative in $out"
foreach {clock pin} $references {
  puts "  $clock from [get_full_name $pin]"
}
exit 0
