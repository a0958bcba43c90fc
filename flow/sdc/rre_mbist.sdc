set sdc_mode mbist
set sdc_folder [file dirname [file normalize [info script]]]
source [file join $sdc_folder clocks.sdc]

# scan held off for the march
set_case_analysis 0 [get_ports {test_mode scan_en}]

# the collars drive the macros at speed
set_case_analysis 1 [get_ports bist_mode]

source [file join $sdc_folder ports.sdc]
