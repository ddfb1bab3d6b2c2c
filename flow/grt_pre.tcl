# Before global routing: clock wire estimate, as in the tree step
set_wire_rc -clock -layer M5
