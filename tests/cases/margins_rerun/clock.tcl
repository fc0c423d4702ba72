# Clock tree settings of the rerun case

# Setup margin of the clock tree stage
# The propagated tree read 4 ps better than sign-off in the case's run.
set setup_margin 4
