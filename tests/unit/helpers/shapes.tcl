# Wire shapes

package require sha1

set wire_opcode_mask 0x1f
set wire_x 4
set wire_y 5
set wire_rect 14

proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# List the path iterator's segments and vias as {KIND OBJECT X0 Y0 X1 Y1},
# where KIND is segment with the layer name or via with the via
proc path_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}$box]
      } else {
        lappend shapes [list segment [[$shape getTechLayer] getName] {*}$box]
      }
    }
  }
  return $shapes
}

# List the router's patches as {X0 Y0 X1 Y1} from the raw stream. The path
# iterator skips them, so they are decoded here relative to the last point.
proc wire_patches {wire} {
  set patches {}
  set x 0
  set y 0
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    set opcode [expr {[$wire getOpcode $i] & $::wire_opcode_mask}]
    if {$opcode == $::wire_x} {
      set x [$wire getData $i]
    } elseif {$opcode == $::wire_y} {
      set y [$wire getData $i]
    } elseif {$opcode == $::wire_rect && $i + 3 < $length} {
      set deltas {}
      for {set k 0} {$k < 4} {incr k} {
        lappend deltas [$wire getData [expr {$i + $k}]]
      }
      lassign $deltas dx0 dy0 dx1 dy1
      lappend patches [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      incr i 3
    }
  }
  return $patches
}

# List every shape of a wire as {NAME X0 Y0 X1 Y1 LAYERS}, where a patch is
# named patch and has no layers, because the raw stream does not give them
proc wire_shape_list {wire} {
  set shapes {}
  foreach shape [path_shapes $wire] {
    lassign $shape kind object x0 y0 x1 y1
    if {$kind eq "via"} {
      lappend shapes [list [$object getName] $x0 $y0 $x1 $y1 [via_layers $object]]
    } else {
      lappend shapes [list $object $x0 $y0 $x1 $y1 [list $object]]
    }
  }
  foreach patch [wire_patches $wire] {
    lappend shapes [list patch {*}$patch {}]
  }
  return $shapes
}

# Hash a wire's shapes in an order that the encoding does not change
proc wire_shape_digest {shapes} {
  set lines {}
  foreach shape $shapes {
    lappend lines [lrange $shape 0 4]
  }
  return [sha1::sha1 -hex [join [lsort $lines] \n]]
}

proc net_kind {net} {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    return supply
  }
  if {$type eq "CLOCK"} {
    return clock
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return clock
    }
  }
  return signal
}

# List a wire's shapes by layer as {LAYER X0 Y0 X1 Y1}: segments with their
# extensions, every box of every via, and patches
proc wire_pieces {wire} {
  set pieces {}
  foreach shape [path_shapes $wire] {
    lassign $shape kind object x0 y0 x1 y1
    if {$kind eq "segment"} {
      lappend pieces [list $object $x0 $y0 $x1 $y1]
      continue
    }
    set bounds [$object getBBox]
    set dx [expr {$x0 - [$bounds xMin]}]
    set dy [expr {$y0 - [$bounds yMin]}]
    foreach box [$object getBoxes] {
      lappend pieces [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] \
        [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }

  # Take each patch's layer from the decoder, which cannot give its box
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_RECT} {
      lappend layers [[$decoder getLayer] getName]
    }
  }
  set patches [wire_patches $wire]
  if {[llength $patches] != [llength $layers]} {
    error "wire_pieces: [llength $patches] patches against [llength $layers] patch layers"
  }
  foreach patch $patches layer $layers {
    lappend pieces [list $layer {*}$patch]
  }
  return $pieces
}
