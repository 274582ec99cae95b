# Repair settings of laypnr

# Let setup repair spend more area
# At its default price laypnr took back every step of the engineering change's setup repair on
# the joint-step netlist (rows marked cx, RSZ-9933) and left 0.32 ns of setup open, although half
# the rows were free.
set_opt_config -area_per_period 20
