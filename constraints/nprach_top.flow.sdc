# nprach_top constraints for the flow

# The flow repairs against the functional constraints with scan_en left free, so that the shift paths of
# the top's own chains get hold repair on the functional tree. Sign-off times each mode from its own file.
# The flow copies this file into its results, so the functional file is found from the project's root.
source $::env(PROJECT_ROOT)/constraints/nprach_top.func.sdc
unset_case_analysis [get_ports scan_en]
