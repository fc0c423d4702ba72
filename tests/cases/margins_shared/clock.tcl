# Clock tree settings of the case of shared margins

# Hold margin of the clock tree stage
set hold_margin 6
