# Partition settings of the case of an early sign-off report

# Setup margin of placement
# Placement read 10 ps better than sign-off in the case's run.
set setup_margin 10
