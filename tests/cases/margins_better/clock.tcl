# Clock tree settings of the case of a stage better than sign-off

# Setup margin of the clock tree stage
# The propagated tree read 18 ps better than sign-off in the case's run.
set setup_margin 20
