# Row density of a placed block
#
# Usage: openroad -exit -no_init scripts/row_density.tcl with ODB set in the
# environment

read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set square [expr {double($units) * $units}]

# Sum the rows
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $square}]
}

# Sum cells by kind
set macro_area 0.0
set cell_area 0.0
set tap_area 0.0
set fill_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $square}]
    switch -glob -- [$master getType] {
        BLOCK* { set macro_area [expr {$macro_area + $area}]; incr macros }
        CORE_SPACER { set fill_area [expr {$fill_area + $area}] }
        CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
        default {
            if {[string match TAPCELL* [$master getName]]} {
                set tap_area [expr {$tap_area + $area}]
            } else {
                set cell_area [expr {$cell_area + $area}]
            }
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $square}]

puts [format "rows: core %.1f um2, macros %d of %.1f um2, standard cells %.1f um2, taps %.1f um2, fill %.1f um2" \
    $core_area $macros $macro_area $cell_area $tap_area $fill_area]
puts [format "rows: utilisation with macros %.1f%%, row area %.1f um2, row density %.1f%% (cells and taps over the rows)" \
    [expr {100.0 * ($macro_area + $cell_area + $tap_area) / $core_area}] $row_area \
    [expr {100.0 * ($cell_area + $tap_area) / $row_area}]]
