# Port drivers
# Kept apart from the mode files, because timing views of a partition are written without them.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
