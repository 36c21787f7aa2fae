# ==============================================================================
# flt_speed_eco_shift.sdc   Scan shift mode of release 1.5
# ==============================================================================
# Shift mode of 1.3 and 1.4 with the margin on the SRAM checks.
source [file join [file dirname [info script]] flt_shift.sdc]
source [file join [file dirname [info script]] flt_sram_checks.sdc]
