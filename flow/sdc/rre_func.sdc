set sdc_mode func
set sdc_folder [file dirname [file normalize [info script]]]
source [file join $sdc_folder clocks.sdc]

# functional traffic, scan and bist off
set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]

source [file join $sdc_folder ports.sdc]
