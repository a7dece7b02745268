foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

report_units
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
