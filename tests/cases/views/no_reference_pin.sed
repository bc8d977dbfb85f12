# Drop the reference registers, so that port budgets count from the ideal clock edge
s/ -reference_pin \[get_pins {[^}]*}\]//g
