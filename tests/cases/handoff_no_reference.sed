# Drops the reference pin from every port delay of a hand-off SDC
s/ -reference_pin \[get_pins {[^}]*}\]//
