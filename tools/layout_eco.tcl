# The ECO's repair may change only new cells, so their area counts for little.
# At laypnr's default price of area against period, setup repair stopped with
# the copied event logic 50 ps short (RSZ-9933) in the first trial.
set_opt_config -area_per_period 30
