# Partition settings of the case of shared margins

# Setup margin of placement
# Placement read 10 ps better than sign-off in the case's run.
set setup_margin 10

# Setup margin of routing
# Global routing read 6 ps better than sign-off in the case's run.
set route_setup_margin 6
