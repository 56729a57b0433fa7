# HAND-OFF VIEWS
# Timer settings that the router's sessions source before they write timing views. They are
# kept out of tools.mk, which every layout stage depends on, because no stage reads them.
PNR_VIEW_SETUP := tools/view_timer.tcl
