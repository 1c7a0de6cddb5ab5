set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band [ord::microns_to_dbu $::env(SCAN_BAND)]
set core [$block getCoreArea]

# ORDER
# The core is cut into square tiles of SCAN_BAND, taken row by row in a
# serpentine. Inside a tile the flops are grouped by the net at their clock
# pin, so that a chain steps between clock gates about once a tile: such a
# step lies across the skew between two branches of the tree, which the
# shift path pays for in hold buffers.
set flops {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge] } {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr { ($y - [$core yMin]) / $band }]
  set column [expr { ($x - [$core xMin]) / $band }]
  if { $row % 2 } {
    set column [expr { -$column }]
    set x [expr { -$x }]
  }
  set clock [[$inst findITerm CLK] getNet]
  set clock_name [expr { $clock == "NULL" ? "" : [$clock getName] }]
  lappend flops [list $row $column $clock_name $x $edge $inst]
}
set flops [lsort -integer -index 3 $flops]
set flops [lsort -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flops [lmap flop $flops { lrange $flop 4 5 }]
set count [llength $flops]

# CHAINS
# Equal lengths, falling-edge flops last
set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
set wire_length 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { $chain * $count / $chains }]
  set last [expr { ($chain + 1) * $count / $chains - 1 }]
  set members [lrange $flops $first $last]
  set rising [lmap member [lsearch -all -inline -index 0 $members H] { lindex $member 1 }]
  set falling [lmap member [lsearch -all -inline -index 0 $members L] { lindex $member 1 }]

  # The chain starts at its rising-edge flop nearest its scan input pin and
  # runs round its stretch of the serpentine from there, so that the scan
  # input's path inside the level is short: from the stretch's own first
  # flop, slice 0's chain 0 began 102 um from its pin, and the level above
  # met that input's budget with nothing to spare.
  set input [$block findBTerm "scan_in\[$chain\]"]
  if { $input == "NULL" } {
    utl::error FLW 943 "no port scan_in\[$chain\]"
  }
  lassign [$input getFirstPinLocation] placed pin_x pin_y
  if { !$placed } {
    utl::error FLW 944 "port scan_in\[$chain\] has no place yet"
  }
  set nearest 0
  set best -1
  set index 0
  foreach inst $rising {
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best < 0 || $distance < $best } {
      set best $distance
      set nearest $index
    }
    incr index
  }
  set rising [concat [lrange $rising $nearest end] [lrange $rising 0 [expr { $nearest - 1 }]]]
  set members [concat $rising $falling]

  # The first stage of a synchronizer must not feed a scan output.
  set tail [lindex $members end]
  if { [string match $::env(SCAN_NOT_LAST) [$tail getName]] && [llength $members] > 1 } {
    set members [lreplace $members end-1 end $tail [lindex $members end-1]]
  }

  # SCAN INPUT
  set net [$input getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }

  # FLOP TO FLOP
  set previous {}
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
    if { $previous != {} } {
      lassign [$previous getLocation] px py
      lassign [$inst getLocation] ix iy
      set wire_length [expr { $wire_length + abs($px - $ix) + abs($py - $iy) }]
    }
    set previous $inst
  }

  # SCAN OUTPUT
  # The RTL ties the scan outputs low; the tie cell goes with its net. The
  # port takes a buffer of its own beside the last flop, as every other port
  # got one before the chains existed.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old [$output getNet]
  $output disconnect
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block scan_out_net_$chain]
  [$buffer findITerm Y] connect $port_net
  $output connect $port_net
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED
  if { $old != "NULL" && [llength [$old getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$old getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
          if { [$other getNet] != "NULL" && [[$other getMTerm] getSigType] == "SIGNAL" } {
            incr used
          }
        }
        if { $used == 0 } {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
  utl::info FLW 941 "scan chain $chain: [llength $members] flops"
}

# Supplies of the port buffers
global_connect

utl::info FLW 942 [format "scan chains: %d flops in %d chains, %.0f um of flop-to-flop distance" \
  $count $chains [expr { $wire_length / double([ord::microns_to_dbu 1]) }]]
