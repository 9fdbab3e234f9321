# Dont-touch instances freed for repair

# The flow's repair_design stops (RSZ-3006) on a net that needs buffers and
# has a load on a dont-touch instance, as the synchronized resets do. Clear
# the instance flags while the flow repairs, and keep their names in the
# database, so that the final hook can set them again.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held [$inst getName]
    $inst setDoNotTouch 0
  }
}
if {[llength $held]} {
  set property [odb::dbStringProperty_find $block fft_dont_touch]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block fft_dont_touch $held
  } else {
    $property setValue $held
  }
}
puts "fft: [llength $held] dont-touch instances freed for repair"
