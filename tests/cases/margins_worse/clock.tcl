# Clock tree settings of the case of a pessimistic stage
set hold_margin 6
set setup_margin 5
