# ==============================================================================
# flt_speed_eco_flow.sdc   Flow constraints of release 1.5
# ==============================================================================
# Those of the 770 ps grade with the margin on the SRAM checks.
source [file join [file dirname [info script]] flt_speed_flow.sdc]
source [file join [file dirname [info script]] flt_sram_checks.sdc]
