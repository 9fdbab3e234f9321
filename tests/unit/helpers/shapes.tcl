# Wire shapes

package require sha1

set wire_opcode_mask 0x1f
set wire_x 4
set wire_y 5
set wire_rect 14

proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# List every shape of a wire as {NAME X0 Y0 X1 Y1 LAYERS}, segments and vias
# from the path iterator, and the router's patches from the raw stream.
# The path iterator skips patches, so they are decoded here relative to the
# last point, and their layer is not known.
proc wire_shape_list {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name [$via getName]
        set layers [via_layers $via]
      } else {
        set name [[$shape getTechLayer] getName]
        set layers [list $name]
      }
      lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $layers]
    }
  }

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
      lappend shapes [list patch [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] \
        [expr {$y + $dy1}] {}]
      incr i 3
    }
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
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend pieces [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bounds [$via getBBox]
      set dx [expr {[$shape xMin] - [$bounds xMin]}]
      set dy [expr {[$shape yMin] - [$bounds yMin]}]
      foreach box [$via getBoxes] {
        lappend pieces [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] \
          [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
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
  set patches [lsearch -all -inline -index 0 [wire_shape_list $wire] patch]
  if {[llength $patches] != [llength $layers]} {
    error "wire_pieces: [llength $patches] patches against [llength $layers] patch layers"
  }
  foreach patch $patches layer $layers {
    lappend pieces [list $layer {*}[lrange $patch 1 4]]
  }
  return $pieces
}
