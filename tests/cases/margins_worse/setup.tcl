# Partition settings of the case of a pessimistic stage

# Setup margin of placement
# Placement is taken at face value.
set setup_margin 0
