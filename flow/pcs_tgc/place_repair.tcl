# SETUP REPAIR
# The margin covers the clock tree that placement does not see yet.
repair_setup_legal -setup_margin 30 -repair_tns 100
