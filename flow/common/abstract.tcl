read_db $::env(DB_FILE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]

proc um { value } {
  format %.3f [expr { double($value) / $::dbu }]
}

proc rect_text { box } {
  lassign $box x1 y1 x2 y2
  return "RECT [um $x1] [um $y1] [um $x2] [um $y2] ;"
}

# Parts of box a that lie outside box b.
proc subtract { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if { $bx1 >= $ax2 || $bx2 <= $ax1 || $by1 >= $ay2 || $by2 <= $ay1 } {
    return [list $a]
  }
  set parts {}
  if { $bx1 > $ax1 } { lappend parts [list $ax1 $ay1 $bx1 $ay2] }
  if { $bx2 < $ax2 } { lappend parts [list $bx2 $ay1 $ax2 $ay2] }
  set mx1 [expr { max($ax1, $bx1) }]
  set mx2 [expr { min($ax2, $bx2) }]
  if { $by1 > $ay1 } { lappend parts [list $mx1 $ay1 $mx2 $by1] }
  if { $by2 < $ay2 } { lappend parts [list $mx1 $by2 $mx2 $ay2] }
  return $parts
}

# END-TO-END SPACING
# The technology LEF's end-to-end spacing of each routing layer (ENDTOEND of
# its LEF58_SPACING end-of-line rule), read from the file, in database units.
proc end_to_end_spacings { lef_file } {
  set stream [open $lef_file]
  set text [read $stream]
  close $stream
  set spacings [dict create]
  foreach {all name body} [regexp -all -inline {\nLAYER (\S+)\n(.*?)\nEND \1\M} $text] {
    if { [regexp {ENDTOEND ([0-9.]+)} $body -> value] } {
      dict set spacings $name [ord::microns_to_dbu $value]
    }
  }
  return $spacings
}
set end_to_end [end_to_end_spacings $::env(TECH_LEF)]

# The level's other nets may end their wires on a pin's track just past the
# kit's end-to-end spacing from the pin's inner end, which is legal within
# the level. The level above sees a blockage only from the cutout's edge, as
# a long edge 2 x spacing past the pin end, and its router then let a wire
# or a via's enclosure on a pin overrun the pin end by up to 13 nm (121 M4
# and 22 M6 pins of top-m10), one of them 38 nm from the slice's via beyond
# (M4.S.2 asks 40 nm). A stub of the pin's width on the pin's track, from
# the end-to-end spacing past each inner pin end to the cutout's edge, is
# an end of line to the router and holds the level above's metal on that
# track to the pin end. The stubs stand for no metal, and in the abstract
# they would sit inside the pin's end-of-line keep-out (48 nm on M4), which
# the router check marks: they go into the list of metal that the level
# above adds before it routes, marked "stub", and not into the abstract.
proc end_stubs { layer box cut } {
  lassign $box x1 y1 x2 y2
  lassign $cut cx1 cy1 cx2 cy2
  if { ![dict exists $::end_to_end [$layer getName]] } {
    return {}
  }
  set space [dict get $::end_to_end [$layer getName]]
  set stubs {}
  if { [$layer getDirection] == "HORIZONTAL" } {
    if { $x1 > [$::die xMin] } { lappend stubs [list $cx1 $y1 [expr { $x1 - $space }] $y2] }
    if { $x2 < [$::die xMax] } { lappend stubs [list [expr { $x2 + $space }] $y1 $cx2 $y2] }
  } else {
    if { $y1 > [$::die yMin] } { lappend stubs [list $x1 $cy1 $x2 [expr { $y1 - $space }]] }
    if { $y2 < [$::die yMax] } { lappend stubs [list $x1 [expr { $y2 + $space }] $x2 $cy2] }
  }
  set kept {}
  foreach stub $stubs {
    lassign $stub sx1 sy1 sx2 sy2
    if { $sx1 >= $sx2 || $sy1 >= $sy2 } {
      utl::error FLW 925 "the [$layer getName] cutout round a pin at [rect_text $box] ends within the end-to-end spacing"
    }
    lappend kept $stub
  }
  return $kept
}

# PIN SHAPES
set pin_text ""
set cutouts [dict create]
set pin_cutouts [dict create]
set own_cutouts [dict create]
set end_stubs [dict create]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  set net [$bterm getNet]
  if { [llength $shapes] == 0 && $net != "NULL" && [$net isSpecial] } {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if { $layer == "NULL" || [$layer getName] != $::env(SUPPLY_PIN_LAYER) } {
          continue
        }
        lappend shapes [list $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  if { [llength $shapes] == 0 } {
    utl::warn FLW 921 "pin [$bterm getName] has no shape"
    continue
  }

  set direction [$bterm getIoType]
  set use [$bterm getSigType]
  append pin_text "  PIN [$bterm getName]\n"
  append pin_text "    DIRECTION $direction ;\n"
  append pin_text "    USE $use ;\n"
  if { $use == "POWER" || $use == "GROUND" } {
    append pin_text "    SHAPE ABUTMENT ;\n"
  }
  append pin_text "    PORT\n"
  foreach shape $shapes {
    lassign $shape layer box
    append pin_text "      LAYER [$layer getName] ;\n"
    append pin_text "        [rect_text $box]\n"
    set space [expr { 2 * [$layer getSpacing] }]
    lassign $box x1 y1 x2 y2
    set cut [list [expr { $x1 - $space }] [expr { $y1 - $space }] [expr { $x2 + $space }] [expr { $y2 + $space }]]
    dict lappend cutouts [$layer getName] $cut
    dict lappend pin_cutouts [$layer getName] [list $net $cut]
    dict lappend own_cutouts "$net,[$layer getName]" $cut
    if { $use != "POWER" && $use != "GROUND" } {
      foreach stub [end_stubs $layer $box $cut] {
        dict lappend end_stubs [$layer getName] $stub
      }
    }
  }
  append pin_text "    END\n"
  append pin_text "  END [$bterm getName]\n"
}

# STRIPS LEFT TO THE LEVEL ABOVE
set strips [dict create]
if { [info exists ::env(TOP_ROUTING_STRIPS)] } {
  foreach {edge width layer_name} $::env(TOP_ROUTING_STRIPS) {
    set depth [ord::microns_to_dbu $width]
    set strip [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    switch $edge {
      N { lset strip 1 [expr { [$die yMax] - $depth }] }
      S { lset strip 3 [expr { [$die yMin] + $depth }] }
      E { lset strip 0 [expr { [$die xMax] - $depth }] }
      W { lset strip 2 [expr { [$die xMin] + $depth }] }
    }
    dict lappend cutouts $layer_name $strip
    dict lappend strips $layer_name $strip
  }
}

# METAL IN THE PIN CUTOUTS
# A cutout leaves room for the level above to reach a pin, but the level's
# own wires and vias of other nets may run inside it: the top's router,
# seeing no blockage there, then laid a wire onto gather's metal, which the
# trace of the GDS found as shorts between top nets. Every shape of another
# net that meets a cutout goes into the abstract as it is drawn.
proc overlaps { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr { $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2 }
}

# The cutouts in bins of 2 um, so that each shape meets only those near it.
set bin_size [expr { 2 * $dbu }]
set cut_bins [dict create]
dict for {layer_name entries} $pin_cutouts {
  foreach entry $entries {
    lassign [lindex $entry 1] x1 y1 x2 y2
    for {set ix [expr { int($x1 / $bin_size) }]} {$ix <= int($x2 / $bin_size)} {incr ix} {
      for {set iy [expr { int($y1 / $bin_size) }]} {$iy <= int($y2 / $bin_size)} {incr iy} {
        dict lappend cut_bins "$layer_name,$ix,$iy" $entry
      }
    }
  }
}

# The parts of a box of one net that lie in the cutouts of other nets on
# its layer. Only those parts are blocked, and nothing inside the net's own
# cutout: on a dense edge a pin and the wire that leaves it inwards sit in
# their neighbours' cutouts, and that wire, blocked up to the pin's inner
# end, stood for another net abutting the pin. The router's end-of-line
# keep-out then marked each such pin end at the top (2,233 markers on
# gather's east edge in top-so5). The level above spaces its wires from the
# pin as before, and the wire inside the cutout is of the pin's own net.
proc cut_parts { layer_name net box } {
  lassign $box x1 y1 x2 y2
  set parts {}
  for {set ix [expr { int($x1 / $::bin_size) }]} {$ix <= int($x2 / $::bin_size)} {incr ix} {
    for {set iy [expr { int($y1 / $::bin_size) }]} {$iy <= int($y2 / $::bin_size)} {incr iy} {
      if { ![dict exists $::cut_bins "$layer_name,$ix,$iy"] } {
        continue
      }
      foreach entry [dict get $::cut_bins "$layer_name,$ix,$iy"] {
        lassign $entry owner cut
        if { $owner != $net && [overlaps $box $cut] } {
          lassign $cut cx1 cy1 cx2 cy2
          lappend parts [list [expr { max($x1, $cx1) }] [expr { max($y1, $cy1) }] \
            [expr { min($x2, $cx2) }] [expr { min($y2, $cy2) }]]
        }
      }
    }
  }
  # a net's own pin and the room round it stay open to the level above
  if { [dict exists $::own_cutouts "$net,$layer_name"] } {
    foreach pin [dict get $::own_cutouts "$net,$layer_name"] {
      set next {}
      foreach part $parts {
        lappend next {*}[subtract $part $pin]
      }
      set parts $next
    }
  }
  return [lsort -unique $parts]
}

# the boxes of a via placed at x y, by layer
proc via_boxes { via x y } {
  set boxes {}
  foreach via_box [$via getBoxes] {
    set layer [$via_box getTechLayer]
    if { $layer == "NULL" } {
      continue
    }
    lappend boxes [list [$layer getName] [list [expr { $x + [$via_box xMin] }] [expr { $y + [$via_box yMin] }] \
      [expr { $x + [$via_box xMax] }] [expr { $y + [$via_box yMax] }]]]
  }
  return $boxes
}

set cutout_metal [dict create]
set cutout_shapes 0
if { [dict size $cut_bins] > 0 } {
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set boxes {}
    set wire [$net getWire]
    if { $wire != "NULL" } {
      $iterator begin $wire
      while { [$iterator next $shape] } {
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          if { $via == "NULL" } {
            utl::error FLW 923 "a via of net [$net getName] has no definition"
          }
          lassign [$shape getViaXY] vx vy
          lappend boxes {*}[via_boxes $via $vx $vy]
        } else {
          lappend boxes [list [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach swire_box [$swire getWires] {
        if { [$swire_box isVia] } {
          set via [$swire_box getTechVia]
          if { $via == "NULL" } {
            set via [$swire_box getBlockVia]
          }
          if { $via == "NULL" } {
            utl::error FLW 923 "a via of net [$net getName] has no definition"
          }
          lassign [$swire_box getViaXY] vx vy
          lappend boxes {*}[via_boxes $via $vx $vy]
        } else {
          lappend boxes [list [[$swire_box getTechLayer] getName] \
            [list [$swire_box xMin] [$swire_box yMin] [$swire_box xMax] [$swire_box yMax]]]
        }
      }
    }
    foreach entry $boxes {
      lassign $entry layer_name box
      foreach part [cut_parts $layer_name $net $box] {
        dict lappend cutout_metal $layer_name $part
        incr cutout_shapes
      }
    }
  }
}
utl::info FLW 924 "$cutout_shapes shapes of other nets lie in pin cutouts and stay blocked"

# OBSTRUCTIONS
# Each layer up to the level's top one is blocked but for the pins, with a
# spacing around them, and the strips left to the level above.
set obstruction_text ""
foreach layer [$tech getLayers] {
  if { [$layer getType] != "ROUTING" } {
    continue
  }
  if { [$layer getRoutingLevel] > [$top_layer getRoutingLevel] } {
    break
  }
  set parts [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  if { [dict exists $cutouts [$layer getName]] } {
    foreach cut [dict get $cutouts [$layer getName]] {
      set next {}
      foreach part $parts {
        lappend next {*}[subtract $part $cut]
      }
      set parts $next
    }
  }
  # The blockage stands for no real shape, so the level above spaces its
  # wires from it as from a wire of least width. Spaced as wide metal, it
  # left the outermost pin of a group with no access point.
  append obstruction_text "    LAYER [$layer getName] DESIGNRULEWIDTH [um [$layer getWidth]] ;\n"
  foreach part $parts {
    append obstruction_text "      [rect_text $part]\n"
  }

  # A supply strap that crosses a strip stays in the level's own metal, so
  # the level above must see it. Pin shapes are already listed as pins.
  if { [dict exists $strips [$layer getName]] && [$layer getName] != $::env(SUPPLY_PIN_LAYER) } {
    append obstruction_text "    LAYER [$layer getName] ;\n"
    foreach net [$block getNets] {
      if { ![$net isSpecial] } {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { [$box getTechLayer] != $layer } {
            continue
          }
          set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          foreach strip [dict get $strips [$layer getName]] {
            if { [subtract $shape $strip] != [list $shape] } {
              append obstruction_text "      [rect_text $shape]\n"
              break
            }
          }
        }
      }
    }
  }
}

# The level's metal in the cutouts, by layer, for the abstract
set metal_text ""
dict for {layer_name boxes} $cutout_metal {
  append metal_text "    LAYER $layer_name ;\n"
  foreach box $boxes {
    append metal_text "      [rect_text $box]\n"
  }
}

# The list that the level above adds before it routes: the same metal, and
# after each layer's metal the stubs past that layer's pin ends.
set listed [dict create]
dict for {layer_name boxes} $cutout_metal {
  foreach box $boxes {
    dict lappend listed $layer_name [list $box ""]
  }
}
set stub_count 0
dict for {layer_name boxes} $end_stubs {
  foreach box $boxes {
    dict lappend listed $layer_name [list $box stub]
    incr stub_count
  }
}
set metal_list ""
dict for {layer_name entries} $listed {
  foreach entry $entries {
    lassign $entry box kind
    append metal_list [string trimright "$layer_name [lrange [rect_text $box] 1 4] $kind"]\n
  }
}
utl::info FLW 926 "$stub_count stubs past the pins' inner ends listed for the level above"

# WRITE
# The full abstract, and where asked a placement view without the metal in
# the cutouts, with that metal in a list of its own.
set name [$block getName]
proc write_abstract { file_name with_metal } {
  global name die pin_text obstruction_text
  set out [open $file_name w]
  puts $out "VERSION 5.8 ;"
  puts $out "BUSBITCHARS \"\[\]\" ;"
  puts $out "DIVIDERCHAR \"/\" ;"
  puts $out ""
  puts $out "MACRO $name"
  puts $out "  CLASS BLOCK ;"
  puts $out "  ORIGIN 0 0 ;"
  puts $out "  FOREIGN $name 0 0 ;"
  puts $out "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
  puts $out "  SYMMETRY X Y ;"
  puts -nonewline $out $pin_text
  puts $out "  OBS"
  puts -nonewline $out $obstruction_text
  if { $with_metal } {
    puts -nonewline $out $::metal_text
  }
  puts $out "  END"
  puts $out "END $name"
  puts $out ""
  puts $out "END LIBRARY"
  close $out
}

write_abstract $::env(LEF_FILE) 1
if { [info exists ::env(PLACE_LEF_FILE)] } {
  write_abstract $::env(PLACE_LEF_FILE) 0
  set out [open $::env(METAL_FILE) w]
  puts -nonewline $out $metal_list
  close $out
}
utl::info FLW 922 "abstract of $name written to $::env(LEF_FILE)"
