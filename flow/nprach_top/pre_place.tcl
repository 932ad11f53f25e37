# Before global placement

# Keep the repairs of timing-driven placement off the beam bus reset
# The bus reset synchronizer's output (net bus_rst_sync_n) drives the 261 registers of the first beam stage and
# the stages' release registers. On the top's RTL of commit 353477f the repairs inside timing-driven global
# placement stopped on it, at every try ([CRITICAL RSZ-2008] buffering pin u_rst_bus/_7_/Y: wire step options
# empty, run top-place-10). The net is held out of those repairs only; place.tcl frees it again, and the
# design-rule repair after global placement buffers it.
set_dont_touch [get_nets bus_rst_sync_n]
utl::info FLW 886 "bus_rst_sync_n held out of the repairs of global placement"
