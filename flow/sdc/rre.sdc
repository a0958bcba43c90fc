set sdc_mode flow
set sdc_folder [file dirname [file normalize [info script]]]
source [file join $sdc_folder clocks.sdc]

# The flow repairs the functional paths: test_mode and bist_mode are held at 0, since a free
# test_mode puts its 588 ps budget on every macro read path through the bypass mux. scan_en stays
# free so that the shift paths get hold repair; its setup is signed off at the 10 ns shift clock.
set_case_analysis 0 [get_ports {test_mode bist_mode}]

source [file join $sdc_folder ports.sdc]

# flow only: scan_en switches at the shift clock, never at speed
set_false_path -setup -from [get_ports scan_en]
