# Trials and their undo in every scene

source [file join [file dirname [info script]] controller.tcl]
set args $::env(HELPER_ARGS)
set config [ecofix::runfile::read [dict get $args runfile]]
load_layout $config
set block [ord::get_db_block]
ecofix::proc::start $config
puts "trial_undo: workers started"

# Split the far loads of the long net onto a new buffer
set net [$block findNet far_net]
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] - x y
  lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
}
set loads [lrange [lsort -integer -decreasing -index 1 $loads] 0 3]
set x [lindex $loads end 1]
set y [lindex $loads end 2]
lassign [free_origin BUFx4_ASAP7_75t_R $x $y] bx by orient
set pins {}
foreach load $loads {
  lappend pins [lindex $load 0]
}
set buffer [list eco::insert_buffer -net far_net -master BUFx4_ASAP7_75t_R -inst test_trial_buffer \
  -new_net test_trial_net -loads $pins -loc [list $bx $by] -orient $orient \
  -reason {violation slew scene func/slow object far_net before 279 limit 150 gain 100}]

# Swap a multiplier cell to a faster threshold voltage
set swap_inst ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "XOR2xp5_ASAP7_75t_R" $master] || [string match "NAND2xp5_ASAP7_75t_R" $master]} {
    set swap_inst [$inst getName]
    set swap_from $master
    break
  }
}
set swap [list eco::swap_vt -inst $swap_inst -from $swap_from -to [string map {_R _SL} $swap_from] \
  -reason {violation setup scene func/slow object p_out before -40 gain 5}]

# Open each trial in every worker, measure, undo and measure again
set result {}
set before [ecofix::proc::broadcast $slack_script]
foreach {name command} [list buffer $buffer swap $swap] {
  puts "trial_undo: trial $name: $command"
  ecofix::proc::broadcast ecofix::worker::trial_begin
  ecofix::proc::broadcast $command
  set during [ecofix::proc::broadcast $slack_script]
  ecofix::proc::broadcast ecofix::worker::trial_undo
  set after [ecofix::proc::broadcast $slack_script]
  dict set result $name [dict create changed [llength [slack_changes $before $during]] \
    left [slack_changes $before $after] command $command]
  puts "trial_undo: $name moved [llength [slack_changes $before $during]] slacks,\
    left [llength [slack_changes $before $after]] changed"
}
ecofix::proc::stop

set channel [open [dict get $args out] w]
puts $channel $result
close $channel
