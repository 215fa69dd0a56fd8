# Setup options of laypnr's own for the ECO. Its repair prices area against
# period, and on a routed layout with a few ends left it stopped at -9.0 ps
# (RSZ-9933: further steps gained less than they cost). Cell area counts for
# little at this stage, so a percent of period is worth 20 percent of area.
set_opt_config -area_per_period 20
