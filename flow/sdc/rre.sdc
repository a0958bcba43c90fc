set sdc_mode flow
set sdc_folder [file dirname [file normalize [info script]]]
source [file join $sdc_folder clocks.sdc]

# The implementation flow leaves test_mode, scan_en and bist_mode free, so that one pass repairs the
# functional, march and shift paths, hold on the shift paths included. Sign-off holds them by case
# analysis in each of its modes.

source [file join $sdc_folder ports.sdc]
