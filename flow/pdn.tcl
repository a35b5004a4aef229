# Power grid: rails, straps, macro supply pins and the level's supply pins
source flow/load.tcl
read_db $build/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach strap $straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connect $grid_connects {
    set options [lassign $connect lower upper]
    add_pdn_connect -grid core -layers [list $lower $upper] {*}$options
}

# Macros
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_cells -halo [lrepeat 4 $macro_halo]
foreach connect $macro_connects {
    set options [lassign $connect lower upper]
    add_pdn_connect -grid macros -layers [list $lower $upper] {*}$options
}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/pdn_$net.txt
}

write_db $build/pdn.odb
write_def $build/pdn.def
