# Extraction and reload as a round runs them

source [file join [file dirname [info script]] controller.tcl]
set args $::env(HELPER_ARGS)
set config [ecofix::runfile::read [dict get $args runfile]]
read_db [dict get $config design db]
file mkdir [dict get $config output]/log
set db [dict get $config design db]
set spef_dir [dict get $args spef_dir]
file mkdir $spef_dir

# Extract while this session holds the database, then write what it holds
ecofix::extract::spef $config $db $spef_dir
write_db [dict get $args written]

set spefs {}
dict for {corner data} [dict get $config corners] {
  dict set spefs $corner $spef_dir/$corner.spef
}
set channel [open [dict get $args out] w]
puts $channel [list spefs $spefs]
close $channel
puts "extract_reload: extracted into $spef_dir"
