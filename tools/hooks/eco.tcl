# Hold options of laypnr's own for the ECO. At any margin laypnr's hold repair
# also pads the ends that meet hold narrowly; -hold_missed_only leaves those
# alone, and -hold_beyond aims the ends that miss at the flow's ECO margin.
lappend eco_hold_options -hold_missed_only -hold_beyond $eco_hold_margin
