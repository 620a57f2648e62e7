# Partition power grid: Metal1 rails and TopMetal1 straps, which are its supply pins
source flow/setup.tcl
read_db $level_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top reaches these straps from its TopMetal2 straps, so TopMetal1 is the top layer
# here and carries the pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $level_dir/reports/3_grid_$net.rpt
}

write_db $level_dir/3_pdn.odb
