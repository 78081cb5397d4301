# Setup repair at placement

# repair_design builds the reset trees from single-drive buffers, and at
# 6.25 ns their far recovery checks miss by up to 0.5 ns while every
# register path meets. Repair the violating endpoints now, with no margin,
# so that placement is judged on what the tree and routing will keep.
repair_timing -setup -setup_margin 0 -skip_pin_swap -verbose
report_worst_slack -max
