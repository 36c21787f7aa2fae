# ==============================================================================
# 3_place.tcl   Placement of release 1.5: the 1.2 stage with the event FIFO region
# ==============================================================================

set place_regions flow/speed_eco/event_region.tcl
source flow/area/3_place.tcl
