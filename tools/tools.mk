# PROGRAMS BY STAGE
# The layout stages pass databases to each other, so they must all name the same program:
# the router's database cannot be read by OpenROAD and the other way round (pass DEF instead).
SYNTH_RUN      = gatesyn
FLOORPLAN_RUN  = laypnr -exit
PDN_RUN        = laypnr -exit
BUMPS_RUN      = laypnr -exit
PLACE_RUN      = laypnr -exit
REPORT_RUN     = laypnr -exit
CTS_RUN        = laypnr -exit
GROUTE_RUN     = laypnr -exit
ROUTE_RUN      = laypnr -exit
ECO_RUN        = laypnr -exit
FINAL_RUN      = laypnr -exit
VIEWS_RUN      = laypnr -exit
CHECK_RUN      = laypnr -exit
GDS_RUN        = tclsh
PICTURE_RUN    = QT_QPA_PLATFORM=offscreen openroad -exit
SIGNOFF_RUN    = signoff

# CHECKS
export SIM_RUN = tools/simulate.sh
EQUIV_RUN      = tools/eqcheck.sh
XPROP_RUN      = tools/xprop.sh
FLAT_RUN       = laypnr -exit
CLOCK_RUN      = laypnr -exit
CLASS_RUN      = laypnr -exit

# HOOKS
export CTS_HOOK = tools/hooks/cts_options.tcl
export REPAIR_HOOK = tools/hooks/repair_options.tcl

# HAND-OFF
HANDOFF_RUN    = laypnr -exit
