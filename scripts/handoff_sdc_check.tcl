#!/bin/sh
# sta hands no arguments to a script, so the shell passes them on in
# HANDOFF_CHECK_ARGS \
exec env HANDOFF_CHECK_ARGS="$*" sta -exit -no_init -no_splash "$0"

set script [file normalize [info script]]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}

# OPTIONS
set options [dict create \
  --level "" \
  --netlist "" \
  --def "" \
  --spef "" \
  --sdc "" \
  --flow-sdc "" \
  --partition {} \
  --corners {slow fast} \
  --out "" \
  --session ""]
set words $::env(HANDOFF_CHECK_ARGS)
while {[llength $words]} {
  set words [lassign $words word value]
  if {$word eq "--partition"} {
    dict lappend options $word $value
  } elseif {[dict exists $options $word]} {
    dict set options $word $value
  } else {
    puts "FAIL  hand-off SDC check: unknown option $word"
    exit 2
  }
}
dict with options {}
set level ${--level}
set out ${--out}

proc fail {text} {
  puts "FAIL  hand-off SDC check: $text"
  puts "HANDOFF SDC FAIL"
  exit 2
}

# ONE SESSION
# The hand-off SDC is read alone in sta, with the block's netlist, Liberty
# and parasitics, as the chip team reads it. The flow's SDC is sourced with
# the helper that it names, in openroad on the final DEF as sign-off reads
# it, since the helper leaves out the macros only where it has the database.
if {${--session} ne ""} {
  set sdc [expr {${--session} eq "handoff" ? ${--sdc} : ${--flow-sdc}}]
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
      read_liberty -corner $corner ${partition}_$corner.lib
    }
  }
  if {${--session} eq "handoff"} {
    read_verilog ${--netlist}
    link_design $level
  } else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_256x34 fakeram_256x64} {
      read_lef $platform/lef/$macro.lef
    }
    foreach partition ${--partition} {
      read_lef $partition.lef
    }
    read_def ${--def}
  }
  foreach corner ${--corners} {
    read_spef -corner $corner ${--spef}
  }

  if {${--session} eq "handoff"} {
    read_sdc $sdc
    if {[info commands at_mean_arrival] ne ""} {
      fail "$sdc brought in the sign-off helper"
    }
  } else {
    set ::clock_tree_built 1
    source $sdc
  }

  # Worst setup and hold slack through each port, over the corners. A port
  # that connects to nothing has no paths, but its slack property still reads
  # a stale figure, so it is written as unconnected.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set stream [open $out w]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {${--session} eq "flow"} {
      set net [[[ord::get_db_block] findBTerm $name] getNet]
      set connected [expr {$net ne "NULL" && [llength [$net getITerms]]}]
    } else {
      set net [get_nets -quiet $name]
      set connected [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]]}]
    }
    if {!$connected} {
      puts $stream [list $name unconnected unconnected port]
    } else {
      puts $stream [list $name [get_property $port slack_max] [get_property $port slack_min] \
        [expr {$name in $clock_ports ? "clock" : "port"}]]
    }
  }
  close $stream
  exit 0
}

# BOTH SESSIONS
foreach file [list ${--netlist} ${--def} ${--spef} ${--sdc} ${--flow-sdc}] {
  if {![file readable $file]} {
    fail "no $file"
  }
}
set stream [open ${--sdc}]
set text [read $stream]
close $stream
foreach {pattern reason} {
  {(?n)^\s*source\M} "sources a file"
  {::env|\$env\(} "reads the environment"
  {at_mean_arrival|mean_clock_arrival} "calls the sign-off helper"
  {-reference_pin} ""
} {
  set found [regexp $pattern $text]
  if {$reason ne "" && $found} {
    fail "${--sdc} $reason"
  }
  if {$reason eq "" && !$found} {
    fail "${--sdc} gives no reference pin"
  }
}

file mkdir $out
set arguments [list --level $level --netlist ${--netlist} --def ${--def} --spef ${--spef} --sdc ${--sdc} --flow-sdc ${--flow-sdc} \
  --corners ${--corners}]
foreach partition ${--partition} {
  lappend arguments --partition $partition
}
set pipes {}
foreach session {handoff flow} timer {sta openroad} {
  file delete $out/$session.slack
  set pipe [open |[list env -u FHS_PORT_MARGIN -u FHS_TIMING_VIEW HANDOFF_CHECK_ARGS=[concat $arguments \
    --session $session --out $out/$session.slack] $timer -exit -no_init -no_splash $script > $out/$session.log 2>@1] w]
  lappend pipes $session $pipe
}
set slack {}
foreach {session pipe} $pipes {
  if {[catch {close $pipe}] || ![file readable $out/$session.slack]} {
    fail "the $session session stopped, see $out/$session.log"
  }
  set stream [open $out/$session.slack]
  foreach line [split [string trim [read $stream]] "\n"] {
    dict set slack $session [lindex $line 0] [lrange $line 1 3]
  }
  close $stream
}

# COMPARISON
# Every port's setup and hold slack must be the same in both sessions.
set differ {}
set worst {setup {} hold {}}
dict for {port values} [dict get $slack flow] {
  set other [expr {[dict exists $slack handoff $port] ? [dict get $slack handoff $port] : {none none}}]
  foreach side {setup hold} flow_value [lrange $values 0 1] handoff_value [lrange $other 0 1] {
    if {$flow_value eq $handoff_value} {
      set same 1
    } elseif {![string is double -strict $flow_value] || ![string is double -strict $handoff_value]
              || [string match -nocase *inf* $flow_value$handoff_value]} {
      set same 0
    } else {
      set same [expr {abs($flow_value - $handoff_value) < 0.05}]
    }
    if {[string is double -strict $flow_value] && ![string match -nocase *inf* $flow_value]
        && [lindex $values 2] eq "port" && $flow_value != 0} {
      dict lappend worst $side [list $flow_value $handoff_value $port]
    }
    if {!$same} {
      lappend differ "$port $side $flow_value $handoff_value"
    }
  }
}
puts "$level, port slack with the flow's SDC and with [file tail ${--sdc}] (ps, worst over ${--corners}):"
foreach side {setup hold} {
  foreach entry [lrange [lsort -real -index 0 [dict get $worst $side]] 0 2] {
    lassign $entry flow_value handoff_value port
    puts [format "  %-5s %-24s %9.2f %9.2f" $side $port $flow_value $handoff_value]
  }
}
set unconnected [llength [lsearch -all -index 0 [dict values [dict get $slack flow]] unconnected]]
puts "  [dict size [dict get $slack flow]] ports compared ($unconnected unconnected), [llength $differ] differ"
# A few ports of a block may be left unconnected, never most of them.
if {$unconnected * 20 > [dict size [dict get $slack flow]]} {
  lappend differ "more than 5% of the ports read as unconnected"
}
foreach line [lrange $differ 0 9] {
  puts "  differs: $line"
}
if {[llength $differ]} {
  puts "HANDOFF SDC FAIL"
  exit 1
}
puts "HANDOFF SDC PASS"
exit 0
