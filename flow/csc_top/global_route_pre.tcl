# Before global routing: the top's routing capacity
# The database keeps the global-route settings of the floorplan stage, so they are set again here.
source $::env(FASTROUTE_TCL)
