# nprach_part constraints for the flow

# The flow repairs against the functional constraints with scan_en left free. The shift paths, from each
# scan flip-flop's Q to the next one's SCD, are then timed on the same clock tree and get hold repair in the
# flow. Sign-off times each mode from its own file: scan_en is 0 in func and 1 in shift. The flow copies
# this file into its results, so the functional file is found from the project's root.
source $::env(PROJECT_ROOT)/constraints/nprach_part.func.sdc
unset_case_analysis [get_ports scan_en]
