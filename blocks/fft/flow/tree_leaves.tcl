# Clock tree leaves

# Find the leaf nets of the tree below a clock net
proc fft_tree_leaves {net} {
  set leaves {}
  set buffers 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "NULL" || $cell eq "" || ![$cell is_buffer]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend leaves {*}[fft_tree_leaves [$out getNet]]
        incr buffers
      }
    }
  }
  if {$buffers == 0} {
    return [list $net]
  }
  return $leaves
}
