# Power grid

source flow/common.tcl
read_db $build/floorplan.odb

# Join supply pins
# Each SRAM has a separate array supply, which joins the core supply here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the level's grid
source flow/pdn_$level.tcl
pdngen

# Check every supply net
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/pdn_$net.rpt
}

write_checkpoint pdn
