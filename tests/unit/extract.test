# Extraction and reload

source [file join [file dirname [info script]] common.tcl]

proc extracted {} {
  if {![info exists ::extracted]} {
    set dir [scratch extract]
    set config [copy_inputs [case_config modes] $dir]
    file copy [dict get $config design db] $dir/start.odb
    dict set config design db $dir/start.odb
    dict set config output $dir/eco
    set runfile [write_runfile $dir/run.tcl $config]
    set hash [file_hashes [list $dir/start.odb]]
    set result [helper extract_reload.tcl [dict create runfile $runfile spef_dir $dir/spef \
      written $dir/written.odb]]
    set ::extracted [dict create dir $dir result $result hash $hash \
      changed [expr {[file_hashes [list $dir/start.odb]] ne $hash}]]
  }
  return $::extracted
}

test extract-1 {extraction leaves the database file unchanged} -body {
  dict get [extracted] changed
} -result 0

test extract-2 {the controller's database keeps the router's markers across extraction} -body {
  set dir [dict get [extracted] dir]
  set before [dict get [helper markers.tcl [dict create db $dir/start.odb]] markers]
  set after [dict get [helper markers.tcl [dict create db $dir/written.odb]] markers]
  list $before $after [expr {$before == $after}]
} -match glob -result {* * 1}

test extract-3 {each corner's SPEF covers every routed signal net} -body {
  set dir [dict get [extracted] dir]
  set facts [db_facts $dir/start.odb]
  set faults {}
  dict for {corner spef} [dict get [extracted] result spefs] {
    if {![file exists $spef]} {
      lappend faults "no $spef"
      continue
    }
    set names {}
    set map {}
    foreach line [split [read_text $spef] \n] {
      if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        dict set map *$index $name
      } elseif {[regexp {^\*D_NET (\S+) } $line -> name]} {
        if {[dict exists $map $name]} {
          set name [dict get $map $name]
        }
        lappend names [string map {\\ {}} $name]
      }
    }
    dict for {name net} [dict get $facts nets] {
      if {![dict get $net special] && [dict get $net routed] && [string map {\\ {}} $name] ni $names} {
        lappend faults "$corner.spef lacks $name"
      }
    }
  }
  lrange $faults 0 9
} -result {}

finish
