# Every port budget counted from the clock's edge at its pin, which the hand-off's timing comparison must refuse
s/ -reference_pin \[get_pins {[^}]*}\]//
