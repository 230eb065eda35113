# CAPTURE: SHIFT's clocks, ports, resets and derates, with the scan flops taking functional data
source [file join [file dirname [info script]] hillerod_sdm_shift.sdc]

# mode
# Only the scan flops' select pins change from SHIFT. The clock gates' test
# enables stay free as in SHIFT, so scan_en is still timed at them. Note that
# the kit's scan flops keep a check on D and on SI that no select value
# removes, so SHIFT times the D paths as well, and this value adds only the
# checks that the Liberty conditions on a low select.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"] ;# scan flops capture
