# Routed database ahead of the antenna check

# The kit has no antenna rules and no diode cell, and the stock step's
# check_antennas ran single-threaded for over 70 minutes at this size before
# writing anything. The routed database is written here and the step ends.
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
exit
