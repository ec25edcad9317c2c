# Transform partition revision B, scan shift mode
source constraints/pose_transform_shift.sdc

# revision B limits
# Revision B differs from revision A in two figures only, from the automotive stepping's aging guidance,
# so it reads revision A's constraints and sets those two again.
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 110 [current_design]
