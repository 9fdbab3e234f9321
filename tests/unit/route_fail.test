# Failed route

source [file join [file dirname [info script]] common.tcl]

# Route on M2 alone, where no net that needs a second layer can be finished
test route-fail-1 {a route that leaves nets unrouted is not kept} -body {
  set dir [scratch run]
  set config [copy_inputs [case_config modes] $dir]
  set route [dict get $config route]
  dict set route -min_layer M2
  dict set route -max_layer M2
  dict set route -clock_min_layer M2
  dict set config route $route
  dict set config options rounds 1
  dict set config options route_retries 1
  dict set config output $dir/eco
  set result [ecofix run [write_runfile $dir/run.tcl $config]]
  if {[dict get $result status] ni {0 1} || ![file exists $dir/eco/final.odb]} {
    error "ecofix run exited with status [dict get $result status]:\n[string range [dict get $result output] end-1500 end]"
  }
  set start [db_facts [dict get $config design db]]
  set final [db_facts $dir/eco/final.odb]
  set faults {}
  dict for {name net} [dict get $final nets] {
    if {[dict get $net special] || [llength [dict get $net pins]] < 2} {
      continue
    }
    if {![dict get $net routed]} {
      lappend faults "$name is unrouted"
    } elseif {[dict exists $start nets $name] && [dict get $start nets $name wire] ne [dict get $net wire]} {
      lappend faults "$name was rerouted"
    }
  }
  set faults
} -result {}

finish
