set sdc_mode shift
set sdc_folder [file dirname [file normalize [info script]]]
source [file join $sdc_folder clocks.sdc]

# The gate is held open and the macro bypass registers feed the read data. scan_en stays free,
# so shift paths and the capture paths out of the bypass registers are timed together.
set_case_analysis 1 [get_ports test_mode]

# memory bist held off
set_case_analysis 0 [get_ports bist_mode]

source [file join $sdc_folder ports.sdc]
