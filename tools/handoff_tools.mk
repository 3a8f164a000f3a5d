# warnings that a hand-off readback session may print: the netlist is linked
# without LEF, and at the top the mode's case analysis on scan_en reaches the
# quadrants' timing models
HANDOFF_ALLOWED_WARNINGS = LPN-0068 STA-3793
