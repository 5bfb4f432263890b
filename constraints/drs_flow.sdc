# Functional constraints for placement and repair

# scan enable left free
# The sign-off modes hold scan_en at 0 or 1. The flow leaves it free so that placement and repair
# see the scan paths beside the functional ones, and hold is repaired on the chains too.
source constraints/drs_func.sdc
unset_case_analysis [get_ports scan_en]
