# Pungwe-NNE top level revision B, scan shift mode
source constraints/pungwe_nne_shift.sdc

# revision B limits
# Revision B differs from revision A in two figures only, from the automotive stepping's aging guidance,
# so it reads revision A's constraints and sets those two again.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 110 [current_design]
