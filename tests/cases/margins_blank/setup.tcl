# Partition settings of the good margin case

# Setup margin of placement
# Placement read 10 ps better than sign-off in the case's run.
set setup_margin 10
