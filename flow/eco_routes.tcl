# ============================================================================
# eco_routes.tcl : repair round with the global routes loaded
# ============================================================================

# S's third repair round crashed OpenROAD at the sizer's first cell swap
# (signal 11 in grt::GlobalRouter::addDirtyNet) while the routed database's
# global routes were not yet loaded into the router. Loading them right
# after the database is read avoids it; load_design in eco.tcl then keeps
# the design already read.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_in.odb 5_4_eco_in.sdc
grt::have_routes

source [file join [file dirname [info script]] eco.tcl]
