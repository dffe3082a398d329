# Input drivers, both levels and both modes

# Kept apart from the mode files because a timing view written with a driving
# cell on the clock port counts that cell into every arc. The views are written
# from the mode file alone, and everything else reads this file after it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
