# Placement estimates of laypnr's own. With the kit's extraction rules read,
# they foretell the extraction of the routed wires, layers and vias
# included, in place of one resistance and capacitance per length. -flow keeps
# the rules in force over the platform's setRC.tcl.
set_extraction_rules_file -flow $platform/rcx_patterns.rules
