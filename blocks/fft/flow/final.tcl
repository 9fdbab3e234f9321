# Dont-touch instances restored

# Connect their supply pins first, since global_connect passes over
# dont-touch instances and the grid was built while they were marked
global_connect

set block [ord::get_db_block]
set property [odb::dbStringProperty_find $block fft_dont_touch]
if {$property eq "NULL"} {
  error "fft: the database holds no list of dont-touch instances"
}
set count 0
foreach name [$property getValue] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "fft: dont-touch instance $name is gone"
  }
  $inst setDoNotTouch 1
  incr count
}
puts "fft: $count dont-touch instances restored"
