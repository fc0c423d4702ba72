# Partition settings of the case of a stage better than sign-off

# Setup margin of placement
# Placement is taken at face value.
set setup_margin 0
