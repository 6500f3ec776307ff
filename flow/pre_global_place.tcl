# ----------------------------------------------------------------------
# pre_global_place.tcl   Link registers fixed beside clk_d2d
# ----------------------------------------------------------------------

# Set here rather than after the floorplan, because the macro placer
# stops on a fixed standard cell (MPL-0050)
source [file join [file dirname [info script]] link_anchors.tcl]
